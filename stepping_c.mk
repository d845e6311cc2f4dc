# C stepping: a new clock tree, spare cells and routing on the A stepping's placement,
# included at the end of the top Makefile

C_BUILD := $(BUILD)/flow_c
C_FUNC_SDC := constraints/$(DESIGN)_b_func.sdc
C_SDC_FILES := $(C_FUNC_SDC) constraints/$(DESIGN)_b_shift.sdc $(SDC_FILES)
C_START := $(FLOW_BUILD)/4_place.odb
C_COMMON := $(FLOW_COMMON) flow/settings_c.tcl flow/settings_spares.tcl
C_ENV := FLOW_SDC=$(abspath $(C_FUNC_SDC)) FLOW_START=$(abspath $(C_START)) \
  FLOW_STEPPING_SETTINGS=$(abspath flow/settings_c.tcl)

STAGE_INPUTS_C_5_cts := flow/cts_c.tcl flow/clock_tree.tcl flow/spare_cells.tcl $(LAYOUT_HOOKS) $(C_COMMON) $(C_SDC_FILES) \
  $(MACRO_LIBS) $(MACRO_LEFS) $(C_START)
STAGE_INPUTS_C_6_route := flow/route.tcl flow/antenna_check.tcl $(LAYOUT_HOOKS) $(C_COMMON) $(C_SDC_FILES) $(C_BUILD)/5_cts.odb
STAGE_INPUTS_C_7_finish := flow/finish.tcl $(C_COMMON) $(C_BUILD)/6_route.odb
STAGE_INPUTS_C_8_ir := flow/ir.tcl $(C_COMMON) $(C_SDC_FILES) $(C_BUILD)/7_finish.odb

$(C_BUILD)/%.key: FORCE
	@mkdir -p $(@D)
	@{ echo "$(NETLIST) $(C_FUNC_SDC)"; sha256sum $(STAGE_INPUTS_C_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(C_BUILD)/5_cts.key: $(STAGE_INPUTS_C_5_cts)
$(C_BUILD)/6_route.key: $(STAGE_INPUTS_C_6_route)
$(C_BUILD)/7_finish.key: $(STAGE_INPUTS_C_7_finish)
$(C_BUILD)/8_ir.key: $(STAGE_INPUTS_C_8_ir)

# the macro views of the A build
$(C_BUILD)/lib: $(MACRO_LIBS) $(MACRO_LEFS)
	@mkdir -p $(C_BUILD)
	ln -sfn $(abspath $(FLOW_BUILD)/lib) $@

$(C_BUILD)/5_cts.odb: $(C_BUILD)/5_cts.key | $(C_BUILD)/lib
	$(call layout_stage_in,flow/cts_c.tcl,5_cts,$(C_BUILD),$(C_ENV))
$(C_BUILD)/6_route.odb: $(C_BUILD)/6_route.key
	$(call layout_stage_in,flow/route.tcl,6_route,$(C_BUILD),$(C_ENV))
$(C_BUILD)/7_finish.odb $(C_BUILD)/$(DESIGN).def $(C_BUILD)/$(DESIGN).v &: $(C_BUILD)/7_finish.key
	$(call layout_stage_in,flow/finish.tcl,7_finish,$(C_BUILD),$(C_ENV))
$(C_BUILD)/reports/8_ir.txt: $(C_BUILD)/8_ir.key
	$(call layout_stage_in,flow/ir.tcl,8_ir,$(C_BUILD),$(C_ENV))

$(C_BUILD)/$(DESIGN).gds: $(C_BUILD)/$(DESIGN).def flow/gds.py $(MACRO_LEFS)
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ -rd map_file=$(LAYER_MAP) \
	  -rd "lefs=$(abspath $(GDS_LEFS))" -rd "gds_files=$(GDS_FILES)" > $(C_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(C_BUILD)/logs/gds.log; exit 1; }

$(C_BUILD)/$(DESIGN).png: $(C_BUILD)/$(DESIGN).def scripts/floorplan_picture.py $(MACRO_LEFS)
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $< --png $@ \
	  $(addprefix --lef ,$(PDK_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(MACRO_LEFS)) \
	  > $(C_BUILD)/logs/$(DESIGN)_picture.log 2>&1 || { tail -20 $(C_BUILD)/logs/$(DESIGN)_picture.log; exit 1; }

.PHONY: cts-c route-c finish-c layout-c
cts-c: $(C_BUILD)/5_cts.odb
route-c: $(C_BUILD)/6_route.odb
finish-c: $(C_BUILD)/7_finish.odb
layout-c: $(C_BUILD)/$(DESIGN).gds $(C_BUILD)/reports/8_ir.txt $(C_BUILD)/$(DESIGN).png

# own checks of the C database
C_CHECKS := $(C_BUILD)/checks
C_CLOCK_BOUNDS := CLOCK_BOUNDED=clk CLOCK_MAX_INSERTION="ss_100C_1v60 3.5" CLOCK_MAX_LEVELS=10

.PHONY: clock-report-c hold-buffers-c scan-sim-c equiv-c abstract-check-c own-checks-c
clock-report-c: $(C_BUILD)/7_finish.odb
	CLOCK_SDC=$(abspath $(C_FUNC_SDC)) $(C_CLOCK_BOUNDS) $(MAKE) clock-report CHECK_DB=$(C_BUILD)/7_finish.odb \
	  CHECKS_BUILD=$(C_CHECKS)

hold-buffers-c: $(C_BUILD)/7_finish.odb
	HOLD_MAX_COUNT=2000 $(MAKE) hold-buffers CHECK_DB=$(C_BUILD)/7_finish.odb CHECKS_BUILD=$(C_CHECKS)

scan-sim-c: $(C_BUILD)/7_finish.odb
	$(MAKE) scan-sim SCAN_DB=$(C_BUILD)/7_finish.odb SCAN_DIR=$(BUILD)/checks/scan_c

equiv-c: $(C_BUILD)/$(DESIGN).v
	$(MAKE) equiv EQUIV_NETLIST=$(C_BUILD)/$(DESIGN).v EQUIV_DIR=$(C_BUILD)/equiv

# macros and power grid against the A stepping's layout
abstract-check-c: $(C_BUILD)/$(DESIGN).def $(FLOW_BUILD)/$(DESIGN).def
	@mkdir -p $(C_CHECKS)
	python3 scripts/abstract_check.py --reference $(FLOW_BUILD)/$(DESIGN).def --layout $(C_BUILD)/$(DESIGN).def \
	  --report $(C_CHECKS)/abstract.txt

own-checks-c: abstract-check-c clock-report-c hold-buffers-c scan-sim-c equiv-c
