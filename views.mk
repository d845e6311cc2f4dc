# Hand-off views of the revisions and the grade, included at the end of the top Makefile

HANDOFF_BUILD := $(BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_THREADS ?= 4
HANDOFF_INPUTS := flow/views.tcl flow/settings.tcl constraints/$(DESIGN)_views.sdc $(MACRO_LIBS) $(MACRO_LEFS)

# A stepping: the finished layout
HANDOFF_DB_A := $(FLOW_BUILD)/7_finish.odb
HANDOFF_GDS_A := $(FLOW_BUILD)/$(DESIGN).gds
HANDOFF_SDC_A := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
HANDOFF_BUILT_BY_A := make layout
HANDOFF_SDC_FILES_A := $(SDC_FILES)

# B stepping: the ECO on it
HANDOFF_DB_B := $(BUILD)/eco/$(DESIGN)_b.odb
HANDOFF_GDS_B := $(BUILD)/eco/$(DESIGN)_b.gds
HANDOFF_SDC_B := constraints/$(DESIGN)_b_func.sdc constraints/$(DESIGN)_b_shift.sdc
HANDOFF_BUILT_BY_B := make eco
HANDOFF_SDC_FILES_B := $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC) $(SDC_FILES)

# C stepping: the new clock tree and routing in A's abstract
HANDOFF_DB_C := $(C_BUILD)/7_finish.odb
HANDOFF_GDS_C := $(C_BUILD)/$(DESIGN).gds
HANDOFF_SDC_C := constraints/$(DESIGN)_b_func.sdc constraints/$(DESIGN)_b_shift.sdc
HANDOFF_BUILT_BY_C := make layout-c
HANDOFF_SDC_FILES_C := $(C_SDC_FILES)

# C1 stepping: the metal-only change on C's spare cells
HANDOFF_DB_C1 := $(C1_BUILD)/$(DESIGN)_c1.odb
HANDOFF_GDS_C1 := $(C1_BUILD)/$(DESIGN)_c1.gds
HANDOFF_SDC_C1 := constraints/$(DESIGN)_b_func.sdc constraints/$(DESIGN)_b_shift.sdc
HANDOFF_BUILT_BY_C1 := make eco-c1
HANDOFF_SDC_FILES_C1 := $(C_SDC_FILES)

# 100 MHz grade: its own layout in the 90 MHz part's footprint
HANDOFF_DB_GRADE := $(GRADE_OUTPUT).odb
HANDOFF_GDS_GRADE := $(GRADE_OUTPUT).gds
HANDOFF_SDC_GRADE := $(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC)
HANDOFF_BUILT_BY_GRADE := make layout-grade
HANDOFF_SDC_FILES_GRADE := $(GRADE_SDC_FILES)

HANDOFF_VIEWS = $(addprefix $(HANDOFF_BUILD)/$(1)/$(DESIGN), .gds .lef .v _power.v _func.sdc _shift.sdc \
  _detector_pins.txt $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: handoff handoff-a handoff-b handoff-c handoff-c1 handoff-grade
handoff: handoff-a handoff-b handoff-c handoff-c1 handoff-grade

# Each revision's views follow its own constraint files.
HANDOFF_REVISIONS := A B C C1 GRADE
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call HANDOFF_VIEWS,$(revision)): $(HANDOFF_SDC_FILES_$(revision))))

# The keys are named here as well as by their pattern. Known only through the pattern, a key
# whose recipe ran had GNU make 4.4.1 remake the second target of each two-target view rule
# ("unknown reasons"), so the path report wrote every corner view again (run 18).
$(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_BUILD)/$(revision)/sources.key): FORCE

HANDOFF_PERIOD_GRADE := $(GRADE_PERIOD)

# $(1): revision
define handoff_check
@python3 scripts/check_views.py --views $(HANDOFF_BUILD)/$(1) --design $(DESIGN) \
  $(if $(HANDOFF_PERIOD_$(1)),--core-period $(HANDOFF_PERIOD_$(1))) > $(HANDOFF_BUILD)/$(1)/check.txt; \
  status=$$?; cat $(HANDOFF_BUILD)/$(1)/check.txt; exit $$status
endef

handoff-a: $(call HANDOFF_VIEWS,A) scripts/check_views.py
	$(call handoff_check,A)

handoff-b: $(call HANDOFF_VIEWS,B) scripts/check_views.py
	$(call handoff_check,B)

handoff-c: $(call HANDOFF_VIEWS,C) scripts/check_views.py
	$(call handoff_check,C)

handoff-c1: $(call HANDOFF_VIEWS,C1) scripts/check_views.py
	$(call handoff_check,C1)

handoff-grade: $(call HANDOFF_VIEWS,GRADE) scripts/check_views.py
	$(call handoff_check,GRADE)

# The views take each database as it stands and never start a layout or ECO run. The key holds
# the digest of the database and the GDS, so the views are written again only when these change.
.PRECIOUS: $(HANDOFF_BUILD)/%/sources.key
$(HANDOFF_BUILD)/%/sources.key: FORCE
	@for file in $(HANDOFF_DB_$*) $(HANDOFF_GDS_$*); do \
	  if [ ! -f $$file ]; then echo "handoff $*: $$file is missing, '$(HANDOFF_BUILT_BY_$*)' builds it"; exit 1; fi; \
	done
	@if [ $(HANDOFF_GDS_$*) -ot $(HANDOFF_DB_$*) ]; then \
	  echo "handoff $*: $(HANDOFF_GDS_$*) is older than $(HANDOFF_DB_$*), '$(HANDOFF_BUILT_BY_$*)' brings it up to date"; exit 1; fi
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_DB_$*) $(HANDOFF_GDS_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# $(1): revision, $(2): step of flow/views.tcl, $(3): corner
define handoff_session
@mkdir -p $(HANDOFF_BUILD)/$(1)/logs
FLOW_BUILD=$(abspath $(FLOW_BUILD)) VIEWS_DB=$(abspath $(HANDOFF_DB_$(1))) VIEWS_OUT=$(abspath $(HANDOFF_BUILD)/$(1)) \
  VIEWS_STEP=$(2) VIEWS_CORNER=$(3) VIEWS_THREADS=$(HANDOFF_THREADS) \
  VIEWS_FUNC_SDC=$(abspath $(word 1,$(HANDOFF_SDC_$(1)))) VIEWS_SHIFT_SDC=$(abspath $(word 2,$(HANDOFF_SDC_$(1)))) \
  $(LAYOUT_TOOL) -exit flow/views.tcl > $(HANDOFF_BUILD)/$(1)/logs/$(2)_$(3).log 2>&1 \
  || { tail -30 $(HANDOFF_BUILD)/$(1)/logs/$(2)_$(3).log; exit 1; }
@if grep -E '$(LAYOUT_LOG_FAILURES)' $(HANDOFF_BUILD)/$(1)/logs/$(2)_$(3).log; then \
  echo "handoff $(1) $(2) $(3): a constraint matches nothing"; exit 1; fi
endef

$(HANDOFF_BUILD)/%/$(DESIGN).gds: $(HANDOFF_BUILD)/%/sources.key
	cp $(HANDOFF_GDS_$*) $@

# timing views, one session for each corner
$(HANDOFF_BUILD)/%/$(DESIGN)_ss_100C_1v60.lib $(HANDOFF_BUILD)/%/$(DESIGN)_ss_100C_1v60.spef: \
    $(HANDOFF_BUILD)/%/sources.key $(HANDOFF_INPUTS)
	$(call handoff_session,$*,corner,ss_100C_1v60)

$(HANDOFF_BUILD)/%/$(DESIGN)_tt_025C_1v80.lib $(HANDOFF_BUILD)/%/$(DESIGN)_tt_025C_1v80.spef: \
    $(HANDOFF_BUILD)/%/sources.key $(HANDOFF_INPUTS)
	$(call handoff_session,$*,corner,tt_025C_1v80)

$(HANDOFF_BUILD)/%/$(DESIGN)_ff_n40C_1v95.lib $(HANDOFF_BUILD)/%/$(DESIGN)_ff_n40C_1v95.spef: \
    $(HANDOFF_BUILD)/%/sources.key $(HANDOFF_INPUTS)
	$(call handoff_session,$*,corner,ff_n40C_1v95)

# abstract, netlists, the constraints of each mode and the detector pin order
$(HANDOFF_BUILD)/%/$(DESIGN).lef $(HANDOFF_BUILD)/%/$(DESIGN).v $(HANDOFF_BUILD)/%/$(DESIGN)_power.v \
  $(HANDOFF_BUILD)/%/$(DESIGN)_func.sdc $(HANDOFF_BUILD)/%/$(DESIGN)_shift.sdc \
  $(HANDOFF_BUILD)/%/$(DESIGN)_detector_pins.txt: \
    $(HANDOFF_BUILD)/%/sources.key $(HANDOFF_BUILD)/%/$(DESIGN)_ss_100C_1v60.spef $(HANDOFF_INPUTS)
	$(call handoff_session,$*,abstract,ss_100C_1v60)

# Worst paths of each revision, mode and corner, on the hand-off parasitics
PATHS_BUILD := $(BUILD)/checks/paths
PATHS_MODES := func shift

.PHONY: paths paths-a paths-b paths-c paths-c1 paths-grade
paths: paths-a paths-b paths-c paths-c1 paths-grade

# $(1): revision, $(2): database, $(3): SDC prefix
define paths_rule
paths-$(1): $(call HANDOFF_VIEWS,$(2)) scripts/path_report.tcl
	@mkdir -p $(PATHS_BUILD)/$(2)
	@for mode in $(PATHS_MODES); do for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  PATHS_DB=$(HANDOFF_DB_$(2)) PATHS_CORNER=$$$$corner PATHS_SPEF=$(HANDOFF_BUILD)/$(2)/$(DESIGN)_$$$$corner.spef \
	  PATHS_SDC=constraints/$(3)_$$$$mode.sdc PATHS_REPORT=$(PATHS_BUILD)/$(2)/$$$${mode}_$$$$corner.txt \
	  $(LAYOUT_TOOL) -exit scripts/path_report.tcl > $(PATHS_BUILD)/$(2)/$$$${mode}_$$$$corner.log 2>&1 \
	  || { tail -5 $(PATHS_BUILD)/$(2)/$$$${mode}_$$$$corner.log; exit 1; }; \
	  grep -E '^(==|Startpoint|Endpoint|.*slack \()' $(PATHS_BUILD)/$(2)/$$$${mode}_$$$$corner.txt; \
	done; done
endef
$(eval $(call paths_rule,a,A,$(DESIGN)))
$(eval $(call paths_rule,b,B,$(DESIGN)_b))
$(eval $(call paths_rule,c,C,$(DESIGN)_b))
$(eval $(call paths_rule,c1,C1,$(DESIGN)_b))
$(eval $(call paths_rule,grade,GRADE,$(GRADE)))
