# Project checks, continuous integration and sign-off

.PHONY: model-check equiv-placed equiv-routed ci signoff signoff-a signoff-b signoff-c own-checks handoff

# reference model and its generated cases
model-check:
	python3 model/ciu_model.py --self-test
	python3 model/gen_cases.py --check

# the last netlist of the CI flow against the RTL
equiv-placed: $(FLOW_BUILD)/4_place.odb
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW_BUILD)/4_place.v EQUIV_DIR=$(SYNTH_DIR)/equiv_placed

# the routed A netlist against the RTL
equiv-routed: $(FLOW_BUILD)/$(DESIGN).v
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW_BUILD)/$(DESIGN).v EQUIV_DIR=$(SYNTH_DIR)/equiv_routed

# Function checks run in CI; coverage joined them at RTL freeze.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
export CI_FUNCTION_CHECKS

ci:
	scripts/ci_steps.sh

# own checks that stand beside the sign-off command
own-checks:
	$(MAKE) check-floorplan
	$(MAKE) xcheck
	$(MAKE) scan-sim SCAN_DB=$(FLOW_BUILD)/7_finish.odb SCAN_DIR=$(BUILD)/checks/scan_a
	$(MAKE) scan-sim SCAN_DB=$(BUILD)/eco/$(DESIGN)_b.odb SCAN_DIR=$(BUILD)/checks/scan_b
	$(MAKE) clock-report
	$(MAKE) hold-buffers
	$(MAKE) eco-clock-report
	$(MAKE) eco-hold-buffers
	$(MAKE) equiv-routed
	$(MAKE) eco-equiv
	$(MAKE) -k own-checks-c

# The release bars (--release: nothing may be open) apply to make signoff; signoff-a and signoff-b
# alone take the working bars unless SIGNOFF_FLAGS says otherwise.
SIGNOFF_FLAGS ?=

signoff-a: layout
	signoff run signoff/neckar_ciu.toml $(SIGNOFF_FLAGS)

signoff-b: eco
	signoff run signoff/neckar_ciu_b.toml $(SIGNOFF_FLAGS)

signoff-c: layout-c
	signoff run signoff/neckar_ciu_c.toml $(SIGNOFF_FLAGS)

# The three revisions from a clean checkout, then the own checks. Each run starts only after
# the one before has ended, since one run takes most of the machine's memory.
signoff:
	$(MAKE) signoff-a SIGNOFF_FLAGS=--release
	$(MAKE) signoff-b SIGNOFF_FLAGS=--release
	$(MAKE) signoff-c SIGNOFF_FLAGS=--release
	$(MAKE) own-checks
	$(MAKE) handoff
	$(MAKE) paths
