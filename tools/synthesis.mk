# Synthesis with gatesyn and equivalence with eqcheck, included by the top Makefile

PDK_ROOT ?= /opt/pdk
SYNTH_TOP := neckar_ciu
SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 8
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v

# kit
SYNTH_PDK_REF := $(PDK_ROOT)/sky130A/libs.ref
SYNTH_CELL_LIB := $(SYNTH_PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SYNTH_BANK_LIB := $(SYNTH_PDK_REF)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SYNTH_TABLE_LIB := $(SYNTH_PDK_REF)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SYNTH_MACRO_LIBS := $(SYNTH_BANK_LIB) $(SYNTH_TABLE_LIB)
SYNTH_TECH_LEF := $(SYNTH_PDK_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
SYNTH_CELL_LEF := $(SYNTH_PDK_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SYNTH_MACRO_LEFS := $(SYNTH_PDK_REF)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $(SYNTH_PDK_REF)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Scan flops are put in by the layout's scan step, and the enable flops' scan twin is slower
# than a flop behind a multiplexer. Latches, delay cells, three-state drivers and flops with
# both set and clear or a falling edge have no use here. No clock gate is inferred, and the
# gates that the RTL instantiates stay. The nitride cut of and2_0 comes too close to some
# neighbours (npc.2), so that cell is left out as well.
SYNTH_DONT_USE := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dfbb* \
  sky130_fd_sc_hd__dfrtn_* sky130_fd_sc_hd__dl* sky130_fd_sc_hd__sdlclkp_* \
  sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__einv* sky130_fd_sc_hd__ebufn_* \
  sky130_fd_sc_hd__and2_0

# design
SYNTH_RTL ?= $(sort $(wildcard rtl/*.sv))
SYNTH_SDC ?= constraints/$(SYNTH_TOP)_func.sdc
SYNTH_SDC_FILES := $(SYNTH_SDC) constraints/$(SYNTH_TOP)_common.sdc
SYNTH_SIGNOFF_DIR ?= /opt/signoff

export SYNTH_DIR SYNTH_THREADS SYNTH_CELL_LIB SYNTH_MACRO_LIBS SYNTH_TECH_LEF SYNTH_CELL_LEF
export SYNTH_MACRO_LEFS SYNTH_DONT_USE SYNTH_RTL SYNTH_SDC SYNTH_SIGNOFF_DIR

.PHONY: synth synth-units equiv

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl tools/synthesis.mk $(SYNTH_RTL) $(SYNTH_SDC_FILES)
	rm -rf $(SYNTH_NETLIST) $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log || true

synth-units: $(SYNTH_DIR)/reports/unit_cells.txt

$(SYNTH_DIR)/reports/unit_cells.txt: tools/synth_units.tcl tools/synthesis.mk $(SYNTH_RTL)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth_units.tcl > $(SYNTH_DIR)/synth_units.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth_units.log; exit 1; }

# equivalence
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with the reference and the netlist one level below. The scan outputs are taken off
# both sides, and the job holds scan_en low.
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 3600
# the RTL that the netlist must equal; a patched stepping names its own copy here
EQUIV_RTL ?= $(SYNTH_RTL)

equiv: $(EQUIV_NETLIST) tools/equiv.yaml.in
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/reference $(EQUIV_DIR)/netlist
	gatesyn ref --top $(SYNTH_TOP) --lib $(SYNTH_CELL_LIB) --lib $(SYNTH_BANK_LIB) --lib $(SYNTH_TABLE_LIB) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/reference/findings.txt \
	  -o $(EQUIV_DIR)/reference/$(SYNTH_TOP).v $(EQUIV_RTL) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -n 40 $(EQUIV_DIR)/reference.log; exit 1; }
	perl -0pe 's/(module\s+$(SYNTH_TOP)\s*\([^;]*?)(?:\bscan_out\s*,\s*|,\s*scan_out\s*(?=\)))/$$1/s; s/\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;/wire $$1scan_out;/' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/netlist/$(SYNTH_TOP).v
	sed -e 's|@TOP@|$(SYNTH_TOP)|g' -e 's|@CELL_LIB@|$(SYNTH_CELL_LIB)|' \
	  -e 's|@BANK_LIB@|$(SYNTH_BANK_LIB)|' -e 's|@TABLE_LIB@|$(SYNTH_TABLE_LIB)|' \
	  -e "s|@HINTS@|$$(realpath $(EQUIV_HINTS))|" -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  -e 's|@WALL@|$(EQUIV_WALL)|' tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml
	folder=$$(realpath $(EQUIV_DIR)); cd $$folder && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -n 1 $$folder/eqcheck.out; exit $$status
