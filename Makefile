# cuyahoga-ifc build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP := cuyahoga_ifc
BUILD := build
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/$(TOP).toml

# Constraints by mode, and the one that synthesis and layout repair read
MODE_SDC := sdc/func.sdc sdc/shift.sdc sdc/capture.sdc
FLOW_SDC := sdc/flow.sdc
SDC_PARTS := sdc/clocks.tcl sdc/interfaces.tcl sdc/crossings.tcl /opt/signoff/sdc.tcl

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR := $(BUILD)/equiv

# Rewrite a signature only when the hash of its inputs changes, so that a
# stage reruns when the content of its inputs changes and not on dates.
# $(call signature,FILE,INPUT_FILES,SETTINGS)
signature = mkdir -p $(dir $1) && { sha256sum $2; echo '$3'; } > $1.new && \
  if cmp -s $1.new $1; then rm -f $1.new; else mv $1.new $1; echo "make: $1 changed"; fi

.PHONY: all synth equiv floorplan place cts route gds views bench signoff ci clean FORCE
all: synth
FORCE:

include tools/tools.mk
-include tools/layout.mk

# Layout stages, whose rules come with the layout flow
floorplan place cts route gds views: | tools/layout.mk

# Testbench against the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out $(BUILD)/signoff_bench

# Whole sign-off from a rebuilt layout
signoff: gds views
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff

# Checks of every landing, each a target of its own so that CI can count
# them: bench, the flow through placement, equivalence of its last netlist,
# the constraints on the placed layout, and the four-state reset check
CI_CHECKS := ci-bench synth equiv place equiv-layout ci-early floorplan-check ci-four-state
EARLY_INPUT = $(or $(PLACED_DEF),$(SYNTH_NETLIST))

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_ci

ci-early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/signoff_early

ci-four-state:
	tests/four_state.sh

# Run every check, count them, and fail when one fails
ci:
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$check FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci-bench ci-early ci-four-state

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(BUILD)/signoff_bench $(BUILD)/signoff_ci $(BUILD)/signoff_early
