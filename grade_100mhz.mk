# 100 MHz grade: the function and footprint of the 90 MHz part, closed at a 10.0 ns clock,
# included at the end of the top Makefile

GRADE := $(DESIGN)_100mhz
GRADE_BUILD ?= $(BUILD)/grade
GRADE_SOURCE := $(GRADE_BUILD)/source
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_FUNC_SDC := constraints/$(GRADE)_func.sdc
GRADE_SHIFT_SDC := constraints/$(GRADE)_shift.sdc
GRADE_SDC_FILES := $(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC) $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC) $(SDC_FILES)
GRADE_PERIOD := 10.0

# grade RTL and design description
# The frozen sources stay as they are. The copy gets the grade's patches and a design description
# whose files point into it and whose core clock is the grade's.
$(GRADE_SOURCE)/design.json: $(GRADE_PATCHES) $(SIM_RTL) tb/neckar_ciu_tb.sv design.json scripts/grade_design.py
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cp -r rtl tb $(GRADE_SOURCE)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SOURCE) < $$patch || exit 1; done
	python3 scripts/grade_design.py --design design.json --source $(GRADE_SOURCE) --clock clk \
	  --period $(GRADE_PERIOD) --sdc $(GRADE_FUNC_SDC) --out $@

.PHONY: grade-source synth-grade
grade-source: $(GRADE_SOURCE)/design.json

GRADE_RTL = $(addprefix $(GRADE_SOURCE)/,$(SIM_RTL))
GRADE_SYNTH := $(GRADE_BUILD)/synth/$(DESIGN).v

synth-grade: $(GRADE_SYNTH)

# The synthesis run below names the same file as its own target, so this rule stands only outside it.
ifneq ($(SYNTH_DIR),$(GRADE_BUILD)/synth)
$(GRADE_SYNTH): $(GRADE_SOURCE)/design.json $(GRADE_SDC_FILES) tools/synth.tcl tools/synthesis.mk
	$(MAKE) synth SYNTH_DIR=$(GRADE_BUILD)/synth SYNTH_RTL="$(GRADE_RTL)" SYNTH_SDC=$(GRADE_FUNC_SDC) \
	  SYNTH_SDC_FILES="$(GRADE_SDC_FILES)"
endif

# layout
# The A stepping's scripts, with A's pins and C's spare cells. The netlist may be named on the
# command line, so that the frozen netlist can be placed under the grade's constraints.
GRADE_NETLIST ?= $(GRADE_SYNTH)
# A's pins are placed at its floorplan and kept by every later stage, so its placed DEF holds them.
GRADE_PIN_DEF := $(FLOW_BUILD)/4_place.def
GRADE_COMMON := $(FLOW_COMMON) flow/settings_spares.tcl flow/settings_100mhz.tcl
GRADE_ENV := FLOW_NETLIST=$(abspath $(GRADE_NETLIST)) FLOW_SDC=$(abspath $(GRADE_FUNC_SDC)) \
  FLOW_PIN_DEF=$(abspath $(GRADE_PIN_DEF)) \
  FLOW_STEPPING_SETTINGS=$(abspath flow/settings_100mhz.tcl)

STAGE_INPUTS_GRADE_1_floorplan := flow/floorplan.tcl $(GRADE_COMMON) $(GRADE_NETLIST) $(GRADE_PIN_DEF) $(MACRO_LIBS) \
  $(MACRO_LEFS)
STAGE_INPUTS_GRADE_2_scan := flow/scan_replace.tcl $(GRADE_COMMON) $(GRADE_BUILD)/1_floorplan.odb
STAGE_INPUTS_GRADE_3_grid := flow/grid.tcl $(GRADE_COMMON) $(GRADE_BUILD)/2_scan.odb
STAGE_INPUTS_GRADE_4_place := flow/place.tcl flow/scan_stitch.tcl $(GRADE_COMMON) $(GRADE_SDC_FILES) \
  $(GRADE_BUILD)/3_grid.odb
STAGE_INPUTS_GRADE_5_cts := flow/cts.tcl flow/spare_cells.tcl $(GRADE_COMMON) \
  $(GRADE_SDC_FILES) $(GRADE_BUILD)/4_place.odb
STAGE_INPUTS_GRADE_6_route := flow/route.tcl flow/antenna_check.tcl $(LAYOUT_HOOKS) $(GRADE_COMMON) $(GRADE_SDC_FILES) \
  $(GRADE_BUILD)/5_cts.odb
STAGE_INPUTS_GRADE_7_finish := flow/finish.tcl $(GRADE_COMMON) $(GRADE_BUILD)/6_route.odb
STAGE_INPUTS_GRADE_8_ir := flow/ir.tcl $(GRADE_COMMON) $(GRADE_SDC_FILES) $(GRADE_BUILD)/7_finish.odb

$(GRADE_BUILD)/%.key: FORCE
	@mkdir -p $(@D)
	@{ echo "$(GRADE_NETLIST) $(GRADE_FUNC_SDC)"; sha256sum $(STAGE_INPUTS_GRADE_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

GRADE_STAGES := 1_floorplan 2_scan 3_grid 4_place 5_cts 6_route 7_finish 8_ir
$(foreach stage,$(GRADE_STAGES),$(eval $(GRADE_BUILD)/$(stage).key: $(STAGE_INPUTS_GRADE_$(stage))))

# the macro views of the A build
$(GRADE_BUILD)/lib: $(MACRO_LIBS) $(MACRO_LEFS)
	@mkdir -p $(GRADE_BUILD)
	ln -sfn $(abspath $(FLOW_BUILD)/lib) $@

$(GRADE_BUILD)/1_floorplan.odb: $(GRADE_BUILD)/1_floorplan.key | $(GRADE_BUILD)/lib
	$(call layout_stage_in,flow/floorplan.tcl,1_floorplan,$(GRADE_BUILD),$(GRADE_ENV))
$(GRADE_BUILD)/2_scan.odb: $(GRADE_BUILD)/2_scan.key
	$(call layout_stage_in,flow/scan_replace.tcl,2_scan,$(GRADE_BUILD),$(GRADE_ENV))
$(GRADE_BUILD)/3_grid.odb: $(GRADE_BUILD)/3_grid.key
	$(call layout_stage_in,flow/grid.tcl,3_grid,$(GRADE_BUILD),$(GRADE_ENV))
$(GRADE_BUILD)/4_place.odb $(GRADE_BUILD)/4_place.def &: $(GRADE_BUILD)/4_place.key
	$(call layout_stage_in,flow/place.tcl,4_place,$(GRADE_BUILD),$(GRADE_ENV))
$(GRADE_BUILD)/5_cts.odb: $(GRADE_BUILD)/5_cts.key
	$(call layout_stage_in,flow/cts.tcl,5_cts,$(GRADE_BUILD),$(GRADE_ENV))
$(GRADE_BUILD)/6_route.odb: $(GRADE_BUILD)/6_route.key
	$(call layout_stage_in,flow/route.tcl,6_route,$(GRADE_BUILD),$(GRADE_ENV))
$(GRADE_BUILD)/7_finish.odb $(GRADE_BUILD)/$(DESIGN).def $(GRADE_BUILD)/$(DESIGN).v &: $(GRADE_BUILD)/7_finish.key
	$(call layout_stage_in,flow/finish.tcl,7_finish,$(GRADE_BUILD),$(GRADE_ENV))
$(GRADE_BUILD)/reports/8_ir.txt: $(GRADE_BUILD)/8_ir.key
	$(call layout_stage_in,flow/ir.tcl,8_ir,$(GRADE_BUILD),$(GRADE_ENV))

# last repair on the routed database
# The B stepping's ECO script repairs what the flow leaves at 1.0 ns and 60 ps, such as the
# transition of the test enable nets, which the constraints hold constant in both modes.
GRADE_ECO := $(GRADE_BUILD)/eco
GRADE_OUTPUT := $(GRADE_ECO)/$(DESIGN)
STAGE_INPUTS_GRADE_9_eco := eco/eco_b.tcl eco/slew_check.tcl flow/antenna_check.tcl $(GRADE_COMMON) $(GRADE_SDC_FILES) \
  $(MACRO_LIBS) $(MACRO_LEFS) $(GRADE_BUILD)/7_finish.odb
$(GRADE_BUILD)/9_eco.key: $(STAGE_INPUTS_GRADE_9_eco)

$(GRADE_OUTPUT).odb $(GRADE_OUTPUT).def $(GRADE_OUTPUT).v &: $(GRADE_BUILD)/9_eco.key
	@mkdir -p $(GRADE_ECO)/logs
	FLOW_BUILD=$(abspath $(GRADE_BUILD)) ECO_START=$(abspath $(GRADE_BUILD)/7_finish.odb) ECO_BUILD=$(abspath $(GRADE_ECO)) \
	  ECO_FUNC_SDC=$(abspath $(GRADE_FUNC_SDC)) ECO_SHIFT_SDC=$(abspath $(GRADE_SHIFT_SDC)) ECO_THREADS=8 \
	  ECO_NAME=$(DESIGN) $(GRADE_SETTINGS_ENV) \
	  $(LAYOUT_TOOL) -exit eco/eco_b.tcl > $(GRADE_ECO)/logs/eco.log 2>&1 \
	  || { tail -30 $(GRADE_ECO)/logs/eco.log; exit 1; }
	@if grep -E '$(LAYOUT_LOG_FAILURES)' $(GRADE_ECO)/logs/eco.log; then \
	  echo "grade eco: a constraint matches nothing"; exit 1; fi
	@cat $(GRADE_ECO)/reports/eco_summary.txt

$(GRADE_OUTPUT).gds: $(GRADE_OUTPUT).def flow/gds.py $(MACRO_LEFS)
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ -rd map_file=$(LAYER_MAP) \
	  -rd "lefs=$(abspath $(GDS_LEFS))" -rd "gds_files=$(GDS_FILES)" > $(GRADE_ECO)/logs/gds.log 2>&1 \
	  || { tail -20 $(GRADE_ECO)/logs/gds.log; exit 1; }

$(GRADE_OUTPUT).png: $(GRADE_OUTPUT).def scripts/floorplan_picture.py $(MACRO_LEFS)
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $< --png $@ \
	  $(addprefix --lef ,$(PDK_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(MACRO_LEFS)) \
	  > $(GRADE_ECO)/logs/$(DESIGN)_picture.log 2>&1 || { tail -20 $(GRADE_ECO)/logs/$(DESIGN)_picture.log; exit 1; }

.PHONY: place-grade cts-grade route-grade eco-grade layout-grade
place-grade: $(GRADE_BUILD)/4_place.odb
cts-grade: $(GRADE_BUILD)/5_cts.odb
route-grade: $(GRADE_BUILD)/6_route.odb
eco-grade: $(GRADE_OUTPUT).odb
layout-grade: $(GRADE_OUTPUT).gds $(GRADE_BUILD)/reports/8_ir.txt $(GRADE_OUTPUT).png

# own checks of the grade
GRADE_CHECKS := $(GRADE_BUILD)/checks
GRADE_SETTINGS_ENV := FLOW_STEPPING_SETTINGS=$(abspath flow/settings_100mhz.tcl) FLOW_PIN_DEF=$(abspath $(GRADE_PIN_DEF))

.PHONY: check-floorplan-grade clock-report-grade hold-buffers-grade scan-sim-grade equiv-grade xcheck-grade \
  abstract-check-grade own-checks-grade
check-floorplan-grade: $(GRADE_BUILD)/4_place.def
	$(GRADE_SETTINGS_ENV) FLOW_BUILD=$(abspath $(GRADE_BUILD)) CHECK_DEF=$< $(OPENROAD) -no_splash -exit \
	  scripts/check_floorplan.tcl

clock-report-grade: $(GRADE_OUTPUT).odb
	CLOCK_SDC=$(abspath $(GRADE_FUNC_SDC)) $(MAKE) clock-report CHECK_DB=$(GRADE_OUTPUT).odb \
	  CHECKS_BUILD=$(GRADE_CHECKS)

hold-buffers-grade: $(GRADE_OUTPUT).odb
	$(MAKE) hold-buffers CHECK_DB=$(GRADE_OUTPUT).odb CHECKS_BUILD=$(GRADE_CHECKS)

scan-sim-grade: $(GRADE_OUTPUT).odb
	$(MAKE) scan-sim SCAN_DB=$(GRADE_OUTPUT).odb SCAN_DIR=$(GRADE_CHECKS)/scan

# the routed grade netlist against the grade's RTL
equiv-grade: $(GRADE_OUTPUT).v $(GRADE_SOURCE)/design.json
	$(MAKE) equiv EQUIV_NETLIST=$(GRADE_OUTPUT).v EQUIV_DIR=$(GRADE_BUILD)/equiv EQUIV_RTL="$(GRADE_RTL)" \
	  EQUIV_HINTS=$(GRADE_BUILD)/synth/stages

# reset X check of the grade's RTL and of its routed netlist
xcheck-grade: $(GRADE_OUTPUT).v $(GRADE_SOURCE)/design.json
	$(MAKE) xcheck SIM_RTL="$(GRADE_RTL)" XCHECK_NETLIST=$(GRADE_OUTPUT).v XCHECK_DIR=$(GRADE_CHECKS)/xcheck

# macros, power grid and supply pins against the 90 MHz part's A layout
abstract-check-grade: $(GRADE_OUTPUT).def $(FLOW_BUILD)/$(DESIGN).def
	@mkdir -p $(GRADE_CHECKS)
	python3 scripts/abstract_check.py --reference $(FLOW_BUILD)/$(DESIGN).def --layout $(GRADE_OUTPUT).def \
	  --report $(GRADE_CHECKS)/abstract.txt

own-checks-grade: check-floorplan-grade abstract-check-grade clock-report-grade hold-buffers-grade scan-sim-grade \
  equiv-grade xcheck-grade
