# neckar_ciu build

DESIGN := neckar_ciu
BUILD := build
FLOW_BUILD := $(BUILD)/flow
PDK_REF := $(PDK_ROOT)/sky130A/libs.ref

.PHONY: all FORCE
.DELETE_ON_ERROR:
all: place

include $(sort $(wildcard tools/*.mk))
include project.mk

NETLIST ?= $(BUILD)/synth/$(DESIGN).v
FUNC_SDC ?= constraints/$(DESIGN)_func.sdc
# A's own constraints; every revision and grade lists its own files, so that an edit of one
# level's constraints reruns none of the others' stages.
SDC_FILES := $(FUNC_SDC) constraints/$(DESIGN)_shift.sdc constraints/$(DESIGN)_common.sdc

# layout inputs
FLOW_COMMON := flow/settings.tcl flow/common.tcl
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LIBS := $(foreach macro,$(SRAM_MACROS),$(FLOW_BUILD)/lib/$(macro)_TT_1p8V_25C.lib)
MACRO_LEFS := $(foreach macro,$(SRAM_MACROS),$(FLOW_BUILD)/lib/$(macro).lef)

# The SRAM views limit address and mask pins to 0.04 ns, which no cell meets and which stops repair.
# The run-time copies drop that limit, and the SDC holds those pins to the block's own.
$(FLOW_BUILD)/lib/%_TT_1p8V_25C.lib: $(PDK_REF)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# The SRAM LEFs carry no antenna values, so the router would never protect their inputs.
# The run-time copies give every input pin a gate area.
$(FLOW_BUILD)/lib/%.lef: $(PDK_REF)/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	awk '/^ *PIN /{pin=1} pin && /DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; next} /^ *END /{pin=0} {print}' $< > $@

# Each stage reruns when the content of its inputs changes. A key file holds their digest and is
# rewritten only when that digest changes.
STAGE_INPUTS_1_floorplan := flow/floorplan.tcl $(FLOW_COMMON) $(NETLIST) $(MACRO_LIBS) $(MACRO_LEFS)
STAGE_INPUTS_2_scan := flow/scan_replace.tcl $(FLOW_COMMON) $(FLOW_BUILD)/1_floorplan.odb
STAGE_INPUTS_3_grid := flow/grid.tcl $(FLOW_COMMON) $(FLOW_BUILD)/2_scan.odb
STAGE_INPUTS_4_place := flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/3_grid.odb
STAGE_INPUTS_5_cts := flow/cts.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/4_place.odb
STAGE_INPUTS_6_route := flow/route.tcl flow/antenna_check.tcl $(LAYOUT_HOOKS) $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/5_cts.odb
STAGE_INPUTS_7_finish := flow/finish.tcl $(FLOW_COMMON) $(FLOW_BUILD)/6_route.odb
STAGE_INPUTS_8_ir := flow/ir.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/7_finish.odb

$(FLOW_BUILD)/%.key: FORCE
	@mkdir -p $(@D)
	@{ echo "$(NETLIST) $(FUNC_SDC)"; sha256sum $(STAGE_INPUTS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/1_floorplan.key: $(STAGE_INPUTS_1_floorplan)
$(FLOW_BUILD)/2_scan.key: $(STAGE_INPUTS_2_scan)
$(FLOW_BUILD)/3_grid.key: $(STAGE_INPUTS_3_grid)
$(FLOW_BUILD)/4_place.key: $(STAGE_INPUTS_4_place)
$(FLOW_BUILD)/5_cts.key: $(STAGE_INPUTS_5_cts)
$(FLOW_BUILD)/6_route.key: $(STAGE_INPUTS_6_route)
$(FLOW_BUILD)/7_finish.key: $(STAGE_INPUTS_7_finish)
$(FLOW_BUILD)/8_ir.key: $(STAGE_INPUTS_8_ir)

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/1_floorplan.key
	$(call layout_stage,flow/floorplan.tcl,1_floorplan)
$(FLOW_BUILD)/2_scan.odb: $(FLOW_BUILD)/2_scan.key
	$(call layout_stage,flow/scan_replace.tcl,2_scan)
$(FLOW_BUILD)/3_grid.odb: $(FLOW_BUILD)/3_grid.key
	$(call layout_stage,flow/grid.tcl,3_grid)
$(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/4_place.def &: $(FLOW_BUILD)/4_place.key
	$(call layout_stage,flow/place.tcl,4_place)
$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/5_cts.key
	$(call layout_stage,flow/cts.tcl,5_cts)
$(FLOW_BUILD)/6_route.odb: $(FLOW_BUILD)/6_route.key
	$(call layout_stage,flow/route.tcl,6_route)
$(FLOW_BUILD)/7_finish.odb $(FLOW_BUILD)/$(DESIGN).def &: $(FLOW_BUILD)/7_finish.key
	$(call layout_stage,flow/finish.tcl,7_finish)
$(FLOW_BUILD)/reports/8_ir.txt: $(FLOW_BUILD)/8_ir.key
	$(call layout_stage,flow/ir.tcl,8_ir)

# GDS merge, with the open layout viewer
KLAYOUT ?= klayout
LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
GDS_FILES := $(PDK_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(foreach macro,$(SRAM_MACROS),$(PDK_REF)/sky130_sram_macros/gds/$(macro).gds)
GDS_LEFS := $(PDK_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(PDK_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $(MACRO_LEFS)

$(FLOW_BUILD)/$(DESIGN).gds: $(FLOW_BUILD)/$(DESIGN).def flow/gds.py $(MACRO_LEFS)
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ -rd map_file=$(LAYER_MAP) \
	  -rd "lefs=$(abspath $(GDS_LEFS))" -rd "gds_files=$(GDS_FILES)" > $(FLOW_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1; }

.PHONY: floorplan scan grid place cts route finish gds ir layout picture check-floorplan
floorplan: $(FLOW_BUILD)/1_floorplan.odb
scan: $(FLOW_BUILD)/2_scan.odb
grid: $(FLOW_BUILD)/3_grid.odb
place: $(FLOW_BUILD)/4_place.odb
cts: $(FLOW_BUILD)/5_cts.odb
route: $(FLOW_BUILD)/6_route.odb
finish: $(FLOW_BUILD)/7_finish.odb
gds: $(FLOW_BUILD)/$(DESIGN).gds
ir: $(FLOW_BUILD)/reports/8_ir.txt
layout: gds ir $(FLOW_BUILD)/$(DESIGN).png

# open tools for pictures and checks
OPENROAD ?= openroad
export OPENROAD

picture: $(FLOW_BUILD)/4_place.png
# floorplan picture of the routed block: macros, cells by unit and pin groups
PYTHON_EXE ?= python3
$(FLOW_BUILD)/$(DESIGN).png: $(FLOW_BUILD)/$(DESIGN).def scripts/floorplan_picture.py $(MACRO_LEFS)
	@mkdir -p $(FLOW_BUILD)/logs
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $< --png $@ \
	  $(addprefix --lef ,$(PDK_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(MACRO_LEFS)) \
	  > $(FLOW_BUILD)/logs/$(DESIGN)_picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$(DESIGN)_picture.log; exit 1; }

$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.def scripts/picture.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) $(OPENROAD) -no_splash -exit scripts/picture.tcl \
	  > $(FLOW_BUILD)/logs/$*_picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$*_picture.log; exit 1; }

check-floorplan: $(FLOW_BUILD)/4_place.def
	CHECK_DEF=$< $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# layout checks: clock tree and hold buffers
CHECKS_BUILD ?= $(BUILD)/checks
CHECK_DB ?= $(FLOW_BUILD)/7_finish.odb
CHECK_SPEF ?= $(FLOW_BUILD)/$(DESIGN).spef

.PHONY: clock-report hold-buffers
# one session for each corner; report.txt holds the three reports in turn
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
clock-report: scripts/clock_report.tcl
	@mkdir -p $(CHECKS_BUILD)/clock
	@rm -f $(CHECKS_BUILD)/clock/report*.txt
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DB=$(CHECK_DB) CLOCK_CORNER=$$corner CLOCK_REPORT=$(CHECKS_BUILD)/clock/report_$$corner.txt $(LAYOUT_TOOL) -exit \
	    scripts/clock_report.tcl > $(CHECKS_BUILD)/clock/report_$$corner.log 2>&1; status=$$?; \
	  if [ -f $(CHECKS_BUILD)/clock/report_$$corner.txt ]; then cat $(CHECKS_BUILD)/clock/report_$$corner.txt >> $(CHECKS_BUILD)/clock/report.txt; \
	  else grep -E '^Error' $(CHECKS_BUILD)/clock/report_$$corner.log; fi; \
	  if [ $$status -ne 0 ] || ! grep -q '^clock-report: PASS' $(CHECKS_BUILD)/clock/report_$$corner.txt 2>/dev/null; then \
	    echo "clock-report: FAIL at $$corner (exit $$status)"; failed=1; fi; \
	done; cat $(CHECKS_BUILD)/clock/report.txt; exit $$failed

hold-buffers: scripts/hold_buffers.tcl
	@mkdir -p $(CHECKS_BUILD)/hold
	@rm -f $(CHECKS_BUILD)/hold/report.txt
	@HOLD_DB=$(CHECK_DB) HOLD_REPORT=$(CHECKS_BUILD)/hold/report.txt $(LAYOUT_TOOL) -exit \
	  scripts/hold_buffers.tcl > $(CHECKS_BUILD)/hold/report.log 2>&1; status=$$?; \
	  if [ -f $(CHECKS_BUILD)/hold/report.txt ]; then cat $(CHECKS_BUILD)/hold/report.txt; else grep -E '^Error' $(CHECKS_BUILD)/hold/report.log; fi; \
	  if [ $$status -ne 0 ] || ! grep -q '^hold-buffers: PASS' $(CHECKS_BUILD)/hold/report.txt; then echo "hold-buffers: FAIL (exit $$status)"; exit 1; fi

# Instances that the B stepping's repair would touch on this database
.PHONY: eco-estimate
eco-estimate: scripts/eco_estimate.tcl
	@mkdir -p $(CHECKS_BUILD)/eco
	@ECO_DB=$(CHECK_DB) ECO_SPEF_SLOW=$(CHECK_SPEF) ECO_SPEF_FAST=$(FLOW_BUILD)/$(DESIGN)_fast.spef \
	  ECO_REPORT=$(CHECKS_BUILD)/eco/estimate.txt FLOW_BUILD=$(abspath $(FLOW_BUILD)) $(LAYOUT_TOOL) -exit \
	  scripts/eco_estimate.tcl > $(CHECKS_BUILD)/eco/estimate.log 2>&1; status=$$?; \
	  if [ -f $(CHECKS_BUILD)/eco/estimate.txt ]; then cat $(CHECKS_BUILD)/eco/estimate.txt; else grep -E '^Error' $(CHECKS_BUILD)/eco/estimate.log; fi; \
	  grep -E '^eco-estimate:' $(CHECKS_BUILD)/eco/estimate.log; exit $$status

include eco/eco.mk
include stepping_c.mk
include eco/c1.mk
include grade_100mhz.mk
include views.mk
