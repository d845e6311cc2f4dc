# B stepping ECO on the routed A database, included at the end of the top Makefile

ECO_BUILD := $(BUILD)/eco
ECO_START ?= $(FLOW_BUILD)/7_finish.odb
ECO_FUNC_SDC := constraints/$(DESIGN)_b_func.sdc
ECO_SHIFT_SDC := constraints/$(DESIGN)_b_shift.sdc
ECO_THREADS ?= 4
ECO_OUTPUT := $(ECO_BUILD)/$(DESIGN)_b
ECO_INPUTS := eco/eco_b.tcl eco/slew_check.tcl flow/antenna_check.tcl $(FLOW_COMMON) $(ECO_START) \
  $(MACRO_LIBS) $(MACRO_LEFS) $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC) $(FUNC_SDC) constraints/$(DESIGN)_shift.sdc \
  constraints/$(DESIGN)_common.sdc

.PHONY: eco eco-equiv eco-hold-buffers eco-clock-report

eco: $(ECO_OUTPUT).odb $(ECO_OUTPUT).gds

$(ECO_OUTPUT).odb $(ECO_OUTPUT).def $(ECO_OUTPUT).v &: $(ECO_INPUTS)
	@mkdir -p $(ECO_BUILD)/logs
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) ECO_START=$(abspath $(ECO_START)) ECO_BUILD=$(abspath $(ECO_BUILD)) \
	  ECO_FUNC_SDC=$(abspath $(ECO_FUNC_SDC)) ECO_SHIFT_SDC=$(abspath $(ECO_SHIFT_SDC)) ECO_THREADS=$(ECO_THREADS) \
	  $(LAYOUT_TOOL) -exit eco/eco_b.tcl > $(ECO_BUILD)/logs/eco_b.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/logs/eco_b.log; exit 1; }
	@if grep -E '$(LAYOUT_LOG_FAILURES)' $(ECO_BUILD)/logs/eco_b.log; then \
	  echo "eco_b: a constraint matches nothing"; exit 1; fi
	@cat $(ECO_BUILD)/reports/eco_summary.txt

# GDS merge with the A flow's script
$(ECO_OUTPUT).gds: $(ECO_OUTPUT).def flow/gds.py $(MACRO_LEFS)
	@mkdir -p $(ECO_BUILD)/logs
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ -rd map_file=$(LAYER_MAP) \
	  -rd "lefs=$(abspath $(GDS_LEFS))" -rd "gds_files=$(GDS_FILES)" > $(ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }

# The B netlist against the RTL, with the equivalence rule of synthesis
eco-equiv: $(ECO_OUTPUT).v
	$(MAKE) equiv EQUIV_NETLIST=$(ECO_OUTPUT).v EQUIV_DIR=$(ECO_BUILD)/equiv

# layout checks of the B database
eco-hold-buffers: $(ECO_OUTPUT).odb
	$(MAKE) hold-buffers CHECK_DB=$(ECO_OUTPUT).odb CHECKS_BUILD=$(ECO_BUILD)/checks

eco-clock-report: $(ECO_OUTPUT).odb
	CLOCK_SDC=$(abspath $(ECO_FUNC_SDC)) $(MAKE) clock-report CHECK_DB=$(ECO_OUTPUT).odb \
	  CHECK_SPEF=$(ECO_OUTPUT).spef CHECKS_BUILD=$(ECO_BUILD)/checks
