# Simulation with Poppy: the four-state reset check and the scan shift test

BUILD ?= build
DESIGN ?= neckar_ciu
FLOW_BUILD ?= $(BUILD)/flow
CHECKS_BUILD ?= $(BUILD)/checks

SIMULATOR ?= poppy
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 900
SIM := timeout $(SIM_TIMEOUT) $(SIMULATOR) sim --threads $(SIM_THREADS)

# models
CELL_MODEL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS := $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v
MACRO_MODELS := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
RTL_MODELS := $(sort $(wildcard tb/models/*.sv))
SIM_RTL := $(sort $(wildcard rtl/*.sv))

# The kit's models delay only their flip-flops and latches by UNIT_DELAY. A tenth of a
# nanosecond keeps a flop from taking its neighbour's new value where the gated clock tree
# adds zero-delay stages in front of it.
NETLIST_SIM_FLAGS := -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#0.1 $(CELL_MODELS) $(MACRO_MODELS)

# $(1): log, $(2): check name. Passes only on exit 0 with the PASS line in the log.
define sim_verdict
status=$$?; grep -E '^$(2):' $(1) | tail -n 12; \
if [ $$status -ne 0 ] || ! grep -q '^$(2): PASS$$' $(1); then echo "$(2): FAIL (exit $$status), see $(1)"; exit 1; fi
endef

.PHONY: xcheck scan-sim

# four-state reset check, on the RTL and the synthesized netlist
XCHECK_DIR ?= $(CHECKS_BUILD)/xcheck
XCHECK_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
XCHECK_ARGS ?=

xcheck: $(XCHECK_NETLIST) scripts/xcheck_tb.sv
	@mkdir -p $(XCHECK_DIR)
	@echo "xcheck: RTL"
	@$(SIM) --top xcheck_tb $(RTL_MODELS) $(SIM_RTL) scripts/xcheck_tb.sv $(XCHECK_ARGS) \
	  > $(XCHECK_DIR)/rtl.log 2>&1; $(call sim_verdict,$(XCHECK_DIR)/rtl.log,xcheck)
	@echo "xcheck: netlist $(XCHECK_NETLIST)"
	@$(SIM) --top xcheck_tb $(NETLIST_SIM_FLAGS) $(XCHECK_NETLIST) scripts/xcheck_tb.sv $(XCHECK_ARGS) \
	  > $(XCHECK_DIR)/netlist.log 2>&1; $(call sim_verdict,$(XCHECK_DIR)/netlist.log,xcheck)

# scan shift test on the stitched netlist
# The chain lengths come from tracing the database. The check never starts a layout stage, so a
# missing database fails it.
SCAN_DB ?= $(FLOW_BUILD)/4_place.odb
SCAN_DIR ?= $(CHECKS_BUILD)/scan

scan-sim: scripts/scan_netlist.tcl scripts/scan_shift_tb.sv
	@if [ ! -f $(SCAN_DB) ]; then echo "scan: FAIL, $(SCAN_DB) is missing (make place)"; exit 1; fi
	@mkdir -p $(SCAN_DIR)
	@if [ ! -f $(SCAN_DIR)/chains.svh ] || [ $(SCAN_DB) -nt $(SCAN_DIR)/chains.svh ] \
	    || [ scripts/scan_netlist.tcl -nt $(SCAN_DIR)/chains.svh ]; then \
	  rm -f $(SCAN_DIR)/chains.svh; \
	  SCAN_DB=$(abspath $(SCAN_DB)) SCAN_OUT_DIR=$(abspath $(SCAN_DIR)) $(LAYOUT_TOOL) -exit scripts/scan_netlist.tcl \
	    > $(SCAN_DIR)/netlist.log 2>&1 && [ -f $(SCAN_DIR)/chains.svh ] \
	    || { tail -n 5 $(SCAN_DIR)/netlist.log; echo "scan: FAIL, chains not traced"; rm -f $(SCAN_DIR)/chains.svh; exit 1; }; \
	fi
	@cat $(SCAN_DIR)/chains.txt
	@$(SIM) --top scan_shift_tb +incdir+$(SCAN_DIR) $(NETLIST_SIM_FLAGS) $(SCAN_DIR)/$(DESIGN).v scripts/scan_shift_tb.sv \
	  > $(SCAN_DIR)/sim.log 2>&1; $(call sim_verdict,$(SCAN_DIR)/sim.log,scan)
