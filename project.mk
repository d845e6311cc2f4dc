# Project checks, continuous integration and sign-off

.PHONY: model-check equiv-placed equiv-routed ci signoff signoff-a signoff-b signoff-c signoff-c1 own-checks handoff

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
	$(MAKE) -k own-checks-c1

# The release bars (--release: nothing may be open) apply to make signoff; signoff-a and signoff-b
# alone take the working bars unless SIGNOFF_FLAGS says otherwise.
SIGNOFF_FLAGS ?=

signoff-a: layout
	signoff run signoff/neckar_ciu.toml $(SIGNOFF_FLAGS)

signoff-b: eco
	signoff run signoff/neckar_ciu_b.toml $(SIGNOFF_FLAGS)

signoff-c: layout-c
	signoff run signoff/neckar_ciu_c.toml $(SIGNOFF_FLAGS)

signoff-c1: eco-c1 synth-c1
	signoff run signoff/neckar_ciu_c1.toml $(SIGNOFF_FLAGS)

# The four revisions from a clean checkout, then the own checks. A sign-off run of this block
# peaks at about 20 GB, so two run side by side where the machine has the memory for both, and
# one at a time otherwise. The used memory is sampled meanwhile, and its peak is printed.
SIGNOFF_JOBS ?= $(shell awk '/^MemTotal/ { print ($$2 > 44000000) ? 2 : 1 }' /proc/meminfo)

signoff:
	$(MAKE) layout eco layout-c eco-c1 synth-c1
	@mkdir -p $(BUILD)/logs
	@( while sleep 10; do free -m | awk '/^Mem:/ { print $$3 }'; done ) > $(BUILD)/logs/signoff_memory.txt & \
	  sampler=$$!; status=0; \
	  $(MAKE) -j$(SIGNOFF_JOBS) --output-sync=target signoff-a signoff-b SIGNOFF_FLAGS=--release || status=1; \
	  $(MAKE) -j$(SIGNOFF_JOBS) --output-sync=target signoff-c signoff-c1 SIGNOFF_FLAGS=--release || status=1; \
	  kill $$sampler; \
	  echo "sign-off runs: $(SIGNOFF_JOBS) at a time, peak used memory $$(sort -n $(BUILD)/logs/signoff_memory.txt | tail -1) MB"; \
	  exit $$status
	$(MAKE) own-checks
	$(MAKE) handoff
	$(MAKE) paths
