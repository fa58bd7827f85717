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
VIEWS_DIR := $(BUILD)/views
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR := $(BUILD)/equiv

# Rewrite a signature only when the hash of its inputs changes, so that a
# stage reruns when the content of its inputs changes and not on dates.
# $(call signature,FILE,INPUT_FILES,SETTINGS)
signature = mkdir -p $(dir $1) && { sha256sum $2; echo '$3'; } > $1.new && \
  if cmp -s $1.new $1; then rm -f $1.new; else mv $1.new $1; echo "make: $1 changed"; fi

.PHONY: all synth equiv floorplan place cts route gds views bench signoff layout-checks ci clean FORCE
all: synth
FORCE:

include tools/tools.mk
-include tools/layout.mk
-include tools/reports.mk

# Layout stages, whose rules come with the layout flow
floorplan place cts route gds views timing-reports: | tools/layout.mk

# Merge the routed layout with the kit's cell and SRAM layouts
gds: $(FLOW_DIR)/final.gds
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/write_gds.py
	python3 flow/write_gds.py $< $@

# Hand-off views: GDS, abstract, timing per corner, netlist, parasitics, SDC
views: $(VIEWS_DIR)/$(TOP).gds $(VIEW_FILES)
$(VIEWS_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Feed points of the supplies where the chip's straps cross the block's
signoff/$(TOP).power.toml: $(FLOW_DIR)/final.def flow/feed_points.py
	python3 flow/feed_points.py $< $@

# Testbench against the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out $(BUILD)/signoff_bench

# Whole sign-off from a rebuilt layout, then the project's own checks,
# each of which runs even when an earlier one fails, the table of the
# layout's cells by origin and the report of its clock trees
signoff: gds views timing-reports signoff/$(TOP).power.toml
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff || status=1; \
	$(MAKE) layout-checks || status=1; \
	$(MAKE) cell-origins || status=1; \
	$(MAKE) clock-tree-report || status=1; \
	exit $$status

# Cells of the final layout by the layout step that made them, from the
# cell lists that each step records
cell-origins: $(FLOW_DIR)/final.def
	python3 flow/cell_origins.py $(FLOW_DIR)/cells $(FLOW_DIR)/final.def runs/cell_origins.txt

# Project checks on the final layout: floorplan and chains of the placed
# layout, scan shift, four-state and weight-loop depth on the routed
# netlist, and clock insertion and skew in each mode on the extracted
# parasitics, with the arrivals written to runs/
FINAL_DEF = $(FLOW_DIR)/final.def
FINAL_NETLIST = $(FLOW_DIR)/final.v
CLOCK_MODES := func capture shift
layout-checks: $(PLACED_DEF) $(FINAL_DEF) $(FINAL_NETLIST) $(VIEW_FILES)
	@failed=""; \
	PLACED_DEF=$(PLACED_DEF) openroad -no_splash -exit tests/floorplan_check.tcl || failed="$$failed floorplan"; \
	tests/scan_shift.sh $(FINAL_NETLIST) $(FLOW_DIR)/scan_chains.txt || failed="$$failed scan_shift"; \
	tests/four_state.sh --netlist $(FINAL_NETLIST) || failed="$$failed four_state"; \
	python3 tests/weight_loop_depth.py $(FINAL_NETLIST) || failed="$$failed weight_loop_depth"; \
	mkdir -p $(BUILD)/clock; \
	echo "# Clock insertion and skew of the final layout, written by make layout-checks (tests/clock_insertion.tcl)" \
	  > runs/clock_insertion.txt; \
	for mode in $(CLOCK_MODES); do \
	  CLOCK_DEF=$(FINAL_DEF) CLOCK_SDC=sdc/$$mode.sdc CLOCK_MODE=$$mode \
	    CLOCK_SPEF_SLOW=$(VIEWS_DIR)/$(TOP)_slow.spef CLOCK_SPEF_FAST=$(VIEWS_DIR)/$(TOP)_fast.spef \
	    CLOCK_CSV=$(BUILD)/clock/clock_insertion_$$mode.csv \
	    openroad -no_splash -exit tests/clock_insertion.tcl > $(BUILD)/clock/$$mode.log 2>&1 \
	    || failed="$$failed clock_insertion_$$mode"; \
	  grep -v '^ *sg13g2_\|^ *RM_' $(BUILD)/clock/$$mode.log; \
	  sed -n '/^mode  *corner/,/^CLOCK INSERTION/p' $(BUILD)/clock/$$mode.log >> runs/clock_insertion.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "make: checks failed:$$failed"; exit 1; fi; \
	echo "make: every check of the final layout passed"

# Checks of every landing, each a target of its own so that CI can count
# them: bench, the flow through placement, equivalence of its last netlist,
# the constraints on the placed layout, and the four-state reset check
CI_CHECKS := ci-bench synth equiv place equiv-layout ci-early floorplan-check ci-four-state
EARLY_INPUT = $(or $(PLACED_DEF),$(SYNTH_NETLIST))

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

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

.PHONY: ci-bench ci-early ci-four-state cell-origins

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(BUILD)/signoff_bench $(BUILD)/signoff_ci $(BUILD)/signoff_early
