# Project checks, continuous integration and sign-off

.PHONY: model-check equiv-placed equiv-routed ci signoff signoff-a signoff-b signoff-c signoff-c1 signoff-grade own-checks \
  handoff check-released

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
# The grade's RTL: its lock, design, testbench and mutants
CI_GRADE_FUNCTION_CHECKS ?= lock,design,bench,mutants
export CI_FUNCTION_CHECKS CI_GRADE_FUNCTION_CHECKS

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
	$(MAKE) -k own-checks-grade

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

signoff-grade: layout-grade
	signoff run signoff/neckar_ciu_100mhz.toml $(SIGNOFF_FLAGS)

# The four revisions and the grade from a clean checkout, then the own checks. Two sign-off runs
# of the 90 MHz part peaked at 42.6 GB of 47 GB side by side (run 18), so A with B and C with C1
# run in pairs where the machine has the memory for both, and one at a time otherwise. The grade
# is signed off alone until a pair with it is shown to leave a reserve. The used memory is
# sampled meanwhile, and its peak is printed.
SIGNOFF_JOBS ?= $(shell awk '/^MemTotal/ { print ($$2 > 44000000) ? 2 : 1 }' /proc/meminfo)

signoff:
	$(MAKE) layout eco layout-c eco-c1 synth-c1 layout-grade
	@mkdir -p $(BUILD)/logs
	@( while sleep 10; do free -m | awk '/^Mem:/ { print $$3 }'; done ) > $(BUILD)/logs/signoff_memory.txt & \
	  sampler=$$!; status=0; \
	  $(MAKE) -j$(SIGNOFF_JOBS) --output-sync=target signoff-a signoff-b SIGNOFF_FLAGS=--release || status=1; \
	  $(MAKE) -j$(SIGNOFF_JOBS) --output-sync=target signoff-c signoff-c1 SIGNOFF_FLAGS=--release || status=1; \
	  $(MAKE) signoff-grade SIGNOFF_FLAGS=--release || status=1; \
	  kill $$sampler; \
	  echo "sign-off runs: $(SIGNOFF_JOBS) at a time, peak used memory $$(sort -n $(BUILD)/logs/signoff_memory.txt | tail -1) MB"; \
	  exit $$status
	$(MAKE) own-checks
	$(MAKE) handoff
	$(MAKE) paths

# The released revisions rebuild from this checkout to release 1.2's DEFs and to the constraints
# that their layouts read (run 18), byte for byte. A change to a shared flow, constraint or make
# file lands only after this passes.
RELEASED_FILES = \
  c6d43f6ba0c0f0bda21e227a65c7273c:$(FLOW_BUILD)/$(DESIGN).def \
  36097d02a465e41d260c008271120eff:$(ECO_OUTPUT).def \
  236d5b400bd7cd860cc87c5e83d3e35c:$(C_BUILD)/$(DESIGN).def \
  d173262842fa765f097b7676fa935a44:$(C1_OUTPUT).def \
  5b44f81a7dd7a6a3ada0ca6d7f4a56dc:$(FLOW_BUILD)/$(DESIGN).sdc \
  2be2e384a1d39b9554acace379ddc73d:$(ECO_OUTPUT).sdc \
  11be1f3788dcbe9c5be780c246597fab:$(C_BUILD)/$(DESIGN).sdc \
  d1efef9ec7e1550af6b8da3f04cd4f29:$(C1_OUTPUT).sdc

check-released:
	$(MAKE) $(FLOW_BUILD)/$(DESIGN).def $(ECO_OUTPUT).def $(C_BUILD)/$(DESIGN).def $(C1_OUTPUT).def
	@failed=0; for entry in $(RELEASED_FILES); do \
	  digest=$${entry%%:*}; file=$${entry#*:}; \
	  actual=$$(md5sum $$file | cut -d' ' -f1); \
	  if [ "$$actual" = "$$digest" ]; then echo "same as release 1.2: $$file $$digest"; \
	  else echo "DIFFERS from release 1.2: $$file $$actual, released $$digest"; failed=1; fi; \
	done; exit $$failed
