# Place and route with laypnr

LAYOUT_TOOL ?= laypnr

# STA-0363 to STA-0368: a name in the SDC matched nothing; STA-0473: an exception with an empty list.
LAYOUT_LOG_FAILURES := STA-036[3-8]|STA-0473

# Steps of this tool's own, which the layout scripts source by name where a hook is called
LAYOUT_HOOK_DIR := tools/hooks
LAYOUT_HOOKS := $(wildcard $(LAYOUT_HOOK_DIR)/*.tcl)

# $(1): stage script, $(2): stage name
define layout_stage
@mkdir -p $(FLOW_BUILD)/logs
FLOW_NETLIST=$(abspath $(NETLIST)) FLOW_SDC=$(abspath $(FUNC_SDC)) FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
  FLOW_HOOKS=$(abspath $(LAYOUT_HOOK_DIR)) \
  $(LAYOUT_TOOL) -exit $(1) > $(FLOW_BUILD)/logs/$(2).log 2>&1 \
  || { tail -30 $(FLOW_BUILD)/logs/$(2).log; exit 1; }
@if grep -E '$(LAYOUT_LOG_FAILURES)' $(FLOW_BUILD)/logs/$(2).log; then \
  echo "$(2): a constraint matches nothing"; exit 1; fi

endef

# The same in another build folder: $(3) folder, $(4) more environment settings
define layout_stage_in
@mkdir -p $(3)/logs
FLOW_NETLIST=$(abspath $(NETLIST)) FLOW_BUILD=$(abspath $(3)) FLOW_HOOKS=$(abspath $(LAYOUT_HOOK_DIR)) $(4) \
  $(LAYOUT_TOOL) -exit $(1) > $(3)/logs/$(2).log 2>&1 \
  || { tail -30 $(3)/logs/$(2).log; exit 1; }
@if grep -E '$(LAYOUT_LOG_FAILURES)' $(3)/logs/$(2).log; then \
  echo "$(2): a constraint matches nothing"; exit 1; fi

endef
