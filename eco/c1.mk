# C1 stepping: the OUTPUT_STALL status bit as a metal-only change on the C database,
# included at the end of the top Makefile

C1_BUILD := $(BUILD)/c1
C1_SOURCE := $(C1_BUILD)/source
C1_PATCHES := $(sort $(wildcard eco/c1/*.patch))

# patched RTL and testbench
# The frozen sources stay as they are. The copy gets the patches and a design description
# whose files point into it.
$(C1_SOURCE)/design.json: $(C1_PATCHES) $(SIM_RTL) tb/neckar_ciu_tb.sv design.json
	rm -rf $(C1_SOURCE)
	mkdir -p $(C1_SOURCE)
	cp -r rtl tb $(C1_SOURCE)/
	for patch in $(C1_PATCHES); do patch -s -p1 -d $(C1_SOURCE) < $$patch || exit 1; done
	sed -e 's|"rtl/|"$(C1_SOURCE)/rtl/|' -e 's|"tb/neckar_ciu_tb.sv"|"$(C1_SOURCE)/tb/neckar_ciu_tb.sv"|' \
	  design.json > $@.new
	mv $@.new $@

.PHONY: c1-source
c1-source: $(C1_SOURCE)/design.json

# metal-only patch on the routed C database
C1_START := $(C_BUILD)/7_finish.odb
C1_THREADS ?= 8
C1_OUTPUT := $(C1_BUILD)/$(DESIGN)_c1
C1_INPUTS := eco/eco_c1.tcl flow/antenna_check.tcl flow/views.tcl $(C_COMMON) $(C1_START) $(MACRO_LIBS) $(MACRO_LEFS) \
  $(C_SDC_FILES)

.PHONY: eco-c1
eco-c1: $(C1_OUTPUT).odb $(C1_OUTPUT).gds $(C1_OUTPUT).png

$(C1_OUTPUT).odb $(C1_OUTPUT).def $(C1_OUTPUT).v &: $(C1_INPUTS)
	@mkdir -p $(C1_BUILD)/logs
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) ECO_START=$(abspath $(C1_START)) ECO_BUILD=$(abspath $(C1_BUILD)) \
	  ECO_FUNC_SDC=$(abspath $(C_FUNC_SDC)) ECO_SHIFT_SDC=$(abspath constraints/$(DESIGN)_b_shift.sdc) \
	  ECO_THREADS=$(C1_THREADS) FLOW_STEPPING_SETTINGS=$(abspath flow/settings_c.tcl) FLOW_START=$(abspath $(C_START)) \
	  $(LAYOUT_TOOL) -exit eco/eco_c1.tcl > $(C1_BUILD)/logs/eco_c1.log 2>&1 \
	  || { tail -30 $(C1_BUILD)/logs/eco_c1.log; exit 1; }
	@if grep -E '$(LAYOUT_LOG_FAILURES)' $(C1_BUILD)/logs/eco_c1.log; then \
	  echo "eco_c1: a constraint matches nothing"; exit 1; fi
	@cat $(C1_BUILD)/reports/c1_summary.txt

$(C1_OUTPUT).gds: $(C1_OUTPUT).def flow/gds.py $(MACRO_LEFS)
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ -rd map_file=$(LAYER_MAP) \
	  -rd "lefs=$(abspath $(GDS_LEFS))" -rd "gds_files=$(GDS_FILES)" > $(C1_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(C1_BUILD)/logs/gds.log; exit 1; }

# the patched RTL, synthesized with the frozen script, is the reference of sign-off's equivalence
C1_RTL = $(addprefix $(C1_SOURCE)/,$(SIM_RTL))
C1_SYNTH := $(C1_BUILD)/synth/$(DESIGN).v

.PHONY: synth-c1
synth-c1: $(C1_SOURCE)/design.json
	$(MAKE) synth SYNTH_DIR=$(C1_BUILD)/synth SYNTH_RTL="$(C1_RTL)"

# own checks of the C1 database
C1_CHECKS := $(C1_BUILD)/checks

.PHONY: clock-report-c1 hold-buffers-c1 scan-sim-c1 equiv-c1 xcheck-c1 abstract-check-c1 mask-list-c1 own-checks-c1
clock-report-c1: $(C1_OUTPUT).odb
	CLOCK_SDC=$(abspath $(C_FUNC_SDC)) $(C_CLOCK_BOUNDS) $(MAKE) clock-report CHECK_DB=$(C1_OUTPUT).odb \
	  CHECKS_BUILD=$(C1_CHECKS)

hold-buffers-c1: $(C1_OUTPUT).odb
	HOLD_MAX_COUNT=2000 $(MAKE) hold-buffers CHECK_DB=$(C1_OUTPUT).odb CHECKS_BUILD=$(C1_CHECKS)

scan-sim-c1: $(C1_OUTPUT).odb
	$(MAKE) scan-sim SCAN_DB=$(C1_OUTPUT).odb SCAN_DIR=$(BUILD)/checks/scan_c1

# the routed C1 netlist against the patched RTL
equiv-c1: $(C1_OUTPUT).v $(C1_SOURCE)/design.json
	$(MAKE) equiv EQUIV_NETLIST=$(C1_OUTPUT).v EQUIV_DIR=$(C1_BUILD)/equiv EQUIV_RTL="$(C1_RTL)"

# reset X check of the patched RTL and of the routed C1 netlist
xcheck-c1: $(C1_OUTPUT).v $(C1_SOURCE)/design.json
	$(MAKE) xcheck SIM_RTL="$(C1_RTL)" XCHECK_NETLIST=$(C1_OUTPUT).v XCHECK_DIR=$(C1_CHECKS)/xcheck

# macros and power grid against the A stepping's layout, as for C
abstract-check-c1: $(C1_OUTPUT).def $(FLOW_BUILD)/$(DESIGN).def
	@mkdir -p $(C1_CHECKS)
	python3 scripts/abstract_check.py --reference $(FLOW_BUILD)/$(DESIGN).def --layout $(C1_OUTPUT).def \
	  --report $(C1_CHECKS)/abstract.txt

# GDS layers that differ between C and C1, which are the masks to make anew
mask-list-c1: $(C1_OUTPUT).gds $(C_BUILD)/$(DESIGN).gds scripts/mask_list.py
	@mkdir -p $(C1_CHECKS)
	$(PYTHON_EXE) scripts/mask_list.py --before $(C_BUILD)/$(DESIGN).gds --after $(C1_OUTPUT).gds \
	  --report $(C1_CHECKS)/mask_list.txt

own-checks-c1: abstract-check-c1 clock-report-c1 hold-buffers-c1 scan-sim-c1 equiv-c1 xcheck-c1 mask-list-c1

# picture of C1 with the spares that the patch uses ringed
C1_USED_SPARES = $(shell sed -n 's/^  \(spare_[0-9]*_[0-9]*\) .*/\1/p' $(C1_BUILD)/reports/c1_summary.txt)

$(C1_OUTPUT).png: $(C1_OUTPUT).def scripts/floorplan_picture.py $(MACRO_LEFS)
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $< --png $@ $(addprefix --mark ,$(C1_USED_SPARES)) \
	  $(addprefix --lef ,$(PDK_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(MACRO_LEFS)) \
	  > $(C1_BUILD)/logs/$(DESIGN)_c1_picture.log 2>&1 || { tail -20 $(C1_BUILD)/logs/$(DESIGN)_c1_picture.log; exit 1; }
