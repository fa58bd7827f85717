# cuyahoga-ifc build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP := cuyahoga_ifc
BASE_BUILD := build
BASE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# A grade of the block (make GRADE=156 TARGET) builds the patched sources of
# release 1.2 at its own clk_core period, in a folder of its own, with its
# own constraints, layout settings and sign-off configuration. The
# four-SRAM derivative of release 2.0 (make GRADE=4sram TARGET) builds in
# the same way from release 1.4.1's sources with its own patch, and its
# clock-tree recovery of release 2.1 (make GRADE=4sram_recovery TARGET)
# lays out release 2.0's netlist again in a folder of its own. Without
# GRADE, make builds the block itself.
GRADE ?=
GRADE_TAG := $(if $(GRADE),_$(GRADE))

# Releases 1.4.2, 1.3.1 and 2.1.1 mend the reacquire command of releases
# 1.4.1, 1.3 and 2.1 on their released layouts, in metal only (make
# GRADE=reacquire, GRADE=156_reacquire or GRADE=4sram_reacquire TARGET).
# Each takes the settings, constraints and power feed points of the
# release that it mends, named here with that release's own make grade,
# flow folder, design file, scan chains and the sha256 of its final DEF.
FIX_GRADES := reacquire 156_reacquire 4sram_reacquire
FIX_GRADE := $(filter $(FIX_GRADES),$(GRADE))
FIX_BASE_GRADE_reacquire :=
FIX_BASE_GRADE_156_reacquire := 156
FIX_BASE_GRADE_4sram_reacquire := 4sram_recovery
FIX_SETTINGS_reacquire :=
FIX_SETTINGS_156_reacquire := 156
FIX_SETTINGS_4sram_reacquire := 4sram
FIX_BASE_FLOW_reacquire := $(BASE_BUILD)/metal/flow
FIX_BASE_FLOW_156_reacquire := $(BASE_BUILD)/grade_156/flow
FIX_BASE_FLOW_4sram_reacquire := $(BASE_BUILD)/grade_4sram_recovery/flow
FIX_BASE_DESIGN_reacquire := $(BASE_BUILD)/metal/src/design.json
FIX_BASE_DESIGN_156_reacquire := $(BASE_BUILD)/grade_156/src/design.json
FIX_BASE_DESIGN_4sram_reacquire := $(BASE_BUILD)/grade_4sram/src/design.json
FIX_SHA256_reacquire := flow/release_1p4p1.sha256
FIX_SHA256_156_reacquire := flow/release_1p3.sha256
FIX_SHA256_4sram_reacquire := flow/release_2p1.sha256
FIX_CHAINS_reacquire := $(BASE_BUILD)/flow/scan_chains.txt
FIX_CHAINS_156_reacquire := $(BASE_BUILD)/grade_156/flow/scan_chains.txt
FIX_CHAINS_4sram_reacquire := $(BASE_BUILD)/grade_4sram_recovery/flow/scan_chains.txt
FIX_POWER_reacquire := signoff/$(TOP).power.toml
FIX_POWER_156_reacquire := signoff/$(TOP)_156.power.toml
FIX_POWER_4sram_reacquire := signoff/$(TOP)_4sram.power.toml
REACQUIRE_PATCHES := eco/reacquire_rtl.patch eco/reacquire_bench.patch

# Release 1.4.1 keeps 0.44 ns of setup slack on the supervisor's restart
# path, which the command's logic in front of the compare takes, so
# release 1.4.2 drives the command from a spare buffer
FIX_SPARE_BUFFER_reacquire := 1

ifeq ($(GRADE),)
unexport FLOW_GRADE
LAYOUT_GRADE :=
BUILD := $(BASE_BUILD)
DESIGN_FILE := design.json
RTL_FILES := $(BASE_RTL_FILES)
else
BUILD := $(BASE_BUILD)/grade_$(GRADE)
DESIGN_FILE := $(BUILD)/src/design.json
LAYOUT_GRADE := $(if $(FIX_GRADE),$(FIX_SETTINGS_$(FIX_GRADE)),$(GRADE))
export FLOW_GRADE := $(LAYOUT_GRADE)
endif
SIGNOFF_CONFIG := signoff/$(TOP)$(GRADE_TAG).toml

# Constraints by mode, and the one that synthesis and layout repair read.
# Release 2.1 keeps the constraints of release 2.0, and a mended release
# those of the release that it mends.
SDC_TAG := $(if $(filter 4sram_recovery 4sram_reacquire,$(GRADE)),_4sram,$(if $(filter 156%,$(GRADE)),_156,$(if \
  $(FIX_GRADE),,$(GRADE_TAG))))
MODE_SDC := $(foreach mode,func shift capture,sdc/$(mode)$(SDC_TAG).sdc)
FLOW_SDC := sdc/flow$(SDC_TAG).sdc
SDC_PARTS := sdc/clocks.tcl sdc/interfaces.tcl sdc/crossings.tcl /opt/signoff/sdc.tcl \
  $(if $(filter _156,$(SDC_TAG)),sdc/period_156.tcl) $(if $(filter 4sram%,$(GRADE)),sdc/snapshot_read.tcl)

SYNTH_DIR := $(BUILD)/synth
VIEWS_DIR := $(BUILD)/views
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR := $(BUILD)/equiv

# Rewrite a signature only when the hash of its inputs changes, so that a
# stage reruns when the content of its inputs changes and not on dates.
# The new hash goes to a file of the shell's own, since the lanes of make
# signoff check the same signatures at once.
# $(call signature,FILE,INPUT_FILES,SETTINGS)
signature = mkdir -p $(dir $1) && { sha256sum $2; echo '$3'; } > $1.$$$$.new && \
  if cmp -s $1.$$$$.new $1; then rm -f $1.$$$$.new; else mv $1.$$$$.new $1; echo "make: $1 changed"; fi

.PHONY: all synth equiv floorplan place cts route gds views bench signoff layout-checks ci clean FORCE
all: synth
FORCE:

# Release 1.2 is an ECO on the routed release 1.1 layout. Its RTL and
# bench changes are patches in eco/, applied to a copy of the frozen
# sources, so that the frozen design still builds the base.
ECO_DIR := $(BASE_BUILD)/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_SOURCES)/design.json
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(BASE_RTL_FILES))
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_VIEWS_DIR := $(ECO_DIR)/views

# Release 1.4 adds spare cells to the routed release 1.2 layout, and
# release 1.4.1 makes the first-snapshot fix on them in metal only. The
# RTL and bench of release 1.4.1 are patches on those of release 1.2.
SPARES_DIR := $(BASE_BUILD)/spares
SPARES_FLOW_DIR := $(SPARES_DIR)/flow
SPARES_VIEWS_DIR := $(SPARES_DIR)/views
SPARES_SIGNOFF_CONFIG := signoff/$(TOP)_spares.toml
METAL_DIR := $(BASE_BUILD)/metal
METAL_SOURCES := $(METAL_DIR)/src
METAL_DESIGN := $(METAL_SOURCES)/design.json
METAL_PATCHES := eco/first_snapshot_rtl.patch eco/first_snapshot_bench.patch
METAL_RTL_FILES := $(patsubst rtl/%,$(METAL_SOURCES)/rtl/%,$(BASE_RTL_FILES))
METAL_SIGNOFF_CONFIG := signoff/$(TOP)_metal.toml
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/$(TOP).v
METAL_FLOW_DIR := $(METAL_DIR)/flow
METAL_VIEWS_DIR := $(METAL_DIR)/views

# The sha256 of release 1.4's final DEF, which the metal stage checks its
# start against, and that of release 2.0's, which release 2.1 checks
RELEASE_1P4_SHA256 := flow/release_1p4.sha256
RELEASE_2P0_SHA256 := flow/release_2p0.sha256

# Release 2.0 takes release 1.4.1's patched RTL and bench and patches the
# RTL again: one 512-word snapshot macro per branch, read over two cycles.
# Its bench patch moves only the measured end of the sweep.
DERIVATIVE_PATCHES := derivative/rtl.patch derivative/bench.patch
ifeq ($(GRADE),4sram)
RTL_FILES := $(patsubst rtl/%,$(BUILD)/src/rtl/%,$(BASE_RTL_FILES))
CORE_PERIOD := 7.142
$(DESIGN_FILE): $(METAL_DESIGN) $(DERIVATIVE_PATCHES) flow/derivative_design.py
	rm -rf $(BUILD)/src
	mkdir -p $(BUILD)/src
	cp -r $(METAL_SOURCES)/rtl $(METAL_SOURCES)/tb $(BUILD)/src/
	for patch in $(DERIVATIVE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(BUILD)/src < $$patch; done
	python3 flow/derivative_design.py design.json $(BUILD)/src $@
$(RTL_FILES): $(DESIGN_FILE)
derivative-sources: $(DESIGN_FILE)
.PHONY: derivative-sources

# Release 2.1 lays out release 2.0's synthesized netlist again, so it takes
# release 2.0's sources and netlist from release 2.0's folder, which
# release 2.0's own build keeps up to date
else ifeq ($(GRADE),4sram_recovery)
RELEASE_2P0_BUILD := $(BASE_BUILD)/grade_4sram
DESIGN_FILE := $(RELEASE_2P0_BUILD)/src/design.json
RTL_FILES := $(patsubst rtl/%,$(RELEASE_2P0_BUILD)/src/rtl/%,$(BASE_RTL_FILES))
CORE_PERIOD := 7.142
SYNTH_DIR := $(RELEASE_2P0_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
$(DESIGN_FILE) $(SYNTH_NETLIST) &: FORCE
	$(MAKE) --no-print-directory GRADE=4sram $(SYNTH_NETLIST)

# A mended release copies the sources of the release that it mends and
# patches them again
else ifneq ($(FIX_GRADE),)
FIX_BASE_DESIGN := $(FIX_BASE_DESIGN_$(FIX_GRADE))
RTL_FILES := $(patsubst rtl/%,$(BUILD)/src/rtl/%,$(BASE_RTL_FILES))
CORE_PERIOD := $(if $(filter _156,$(SDC_TAG)),$(shell sed -n 's/^set core_period //p' sdc/period_156.tcl),7.142)
ifneq ($(FIX_SETTINGS_$(FIX_GRADE)),)
$(FIX_BASE_DESIGN): FORCE
	$(MAKE) --no-print-directory GRADE=$(FIX_SETTINGS_$(FIX_GRADE)) $@
endif
$(DESIGN_FILE): $(FIX_BASE_DESIGN) $(REACQUIRE_PATCHES) flow/fix_design.py
	rm -rf $(BUILD)/src
	mkdir -p $(BUILD)/src
	python3 flow/fix_design.py $(FIX_BASE_DESIGN) $(BUILD)/src $@
	for patch in $(REACQUIRE_PATCHES); do patch -p1 --forward --batch --no-backup-if-mismatch -d $(BUILD)/src < $$patch; done
$(RTL_FILES): $(DESIGN_FILE)
fix-sources: $(DESIGN_FILE)
.PHONY: fix-sources

# The grade's sources are those of release 1.2, and its design file gives
# clk_core the period of the grade's constraints
else ifneq ($(GRADE),)
RTL_FILES := $(ECO_RTL_FILES)
CORE_PERIOD := $(shell sed -n 's/^set core_period //p' sdc/period$(GRADE_TAG).tcl)
$(DESIGN_FILE): $(ECO_DESIGN) sdc/period$(GRADE_TAG).tcl flow/grade_design.py
	mkdir -p $(dir $@)
	python3 flow/grade_design.py $(ECO_DESIGN) sdc/period$(GRADE_TAG).tcl $@
endif

include tools/tools.mk
-include tools/layout.mk
-include tools/reports.mk

# Layout stages, whose rules come with the layout flow
floorplan place cts route gds views timing-reports: | tools/layout.mk

# Copy the frozen RTL and bench, and patch the copy
eco-sources: $(ECO_DESIGN)
$(ECO_DESIGN): design.json $(BASE_RTL_FILES) tb/cuyahoga_ifc_tb.sv $(ECO_PATCHES) flow/eco_design.py
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch; done
	python3 flow/eco_design.py design.json $(ECO_SOURCES) $@
$(ECO_RTL_FILES): $(ECO_DESIGN)

# Copy release 1.2's patched RTL and bench, and patch the copy again
metal-sources: $(METAL_DESIGN)
$(METAL_DESIGN): $(ECO_DESIGN) $(METAL_PATCHES) flow/eco_design.py
	rm -rf $(METAL_SOURCES)
	mkdir -p $(METAL_SOURCES)
	cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(METAL_SOURCES)/
	for patch in $(METAL_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(METAL_SOURCES) < $$patch; done
	python3 flow/eco_design.py design.json $(METAL_SOURCES) $@
$(METAL_RTL_FILES): $(METAL_DESIGN)

# Record the sha256 of release 1.4's final DEF, the start of release 1.4.1
release-1p4-record: $(SPARES_FLOW_DIR)/final.def
	{ echo "# sha256 of release 1.4's final DEF, written by make release-1p4-record"; \
	  sha256sum $< | sed 's| .*|  build/spares/flow/final.def|'; } > $(RELEASE_1P4_SHA256)
	cat $(RELEASE_1P4_SHA256)

# Record the sha256 of release 2.0's final DEF, which release 2.1 keeps
release-2p0-record:
	$(MAKE) --no-print-directory GRADE=4sram $(BASE_BUILD)/grade_4sram/flow/final.def
	{ echo "# sha256 of release 2.0's final DEF, written by make release-2p0-record"; \
	  sha256sum $(BASE_BUILD)/grade_4sram/flow/final.def | sed 's| .*|  build/grade_4sram/flow/final.def|'; } \
	  > $(RELEASE_2P0_SHA256)
	cat $(RELEASE_2P0_SHA256)

# Merge the routed layout with the kit's cell and SRAM layouts
gds: $(FLOW_DIR)/final.gds
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/write_gds.py
	python3 flow/write_gds.py $< $@

eco-gds: $(ECO_FLOW_DIR)/final.gds
$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.def flow/write_gds.py
	python3 flow/write_gds.py $< $@

spares-gds: $(SPARES_FLOW_DIR)/final.gds
$(SPARES_FLOW_DIR)/final.gds: $(SPARES_FLOW_DIR)/final.def flow/write_gds.py
	python3 flow/write_gds.py $< $@

metal-gds: $(METAL_FLOW_DIR)/final.gds
$(METAL_FLOW_DIR)/final.gds: $(METAL_FLOW_DIR)/final.def flow/write_gds.py
	python3 flow/write_gds.py $< $@

# Hand-off views: GDS, abstract, timing per corner, netlist, parasitics, SDC
views: $(VIEWS_DIR)/$(TOP).gds $(VIEW_FILES)
$(VIEWS_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@
$(ECO_VIEWS_DIR)/$(TOP).gds: $(ECO_FLOW_DIR)/final.gds
	mkdir -p $(ECO_VIEWS_DIR)
	cp $< $@
$(SPARES_VIEWS_DIR)/$(TOP).gds: $(SPARES_FLOW_DIR)/final.gds
	mkdir -p $(SPARES_VIEWS_DIR)
	cp $< $@
$(METAL_VIEWS_DIR)/$(TOP).gds: $(METAL_FLOW_DIR)/final.gds
	mkdir -p $(METAL_VIEWS_DIR)
	cp $< $@

# Feed points of the supplies where the chip's straps cross the block's.
# Release 2.1 signs off with release 2.0's, and a mended release with
# those of the release that it mends, so their own go to the build folder,
# and their checks compare them.
ifneq ($(filter 4sram_recovery $(FIX_GRADES),$(GRADE)),)
POWER_CONFIG := $(BUILD)/$(TOP)$(GRADE_TAG).power.toml
else
POWER_CONFIG := signoff/$(TOP)$(GRADE_TAG).power.toml
endif
$(POWER_CONFIG): $(FLOW_DIR)/final.def flow/feed_points.py
	python3 flow/feed_points.py $< $@

# Testbench against the RTL
bench: $(DESIGN_FILE)
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out $(BUILD)/signoff_bench

# Whole sign-off from rebuilt layouts: release 1.1, the release 1.2 ECO
# on it, the spares of release 1.4 and the metal-only fix of release
# 1.4.1, then the project's own checks on each, each of which runs even
# when an earlier one fails, the tables of cells by origin and the reports
# of the clock trees, and the same for each grade. The sign-off runs go
# in two lanes beside the grade's build, each at its own out folder. Each
# mended release follows the release that it mends in that release's
# lane.
# Cores of each sign-off run, since make signoff runs up to four at once
SIGNOFF_JOBS ?= 4

ifeq ($(GRADE),)
GRADES := 156 4sram
RELEASE_TARGETS := gds views timing-reports $(POWER_CONFIG) eco-gds eco-views eco-timing-reports \
  spares-gds spares-views spares-timing-reports metal-synth metal-gds metal-views metal-timing-reports
signoff: $(RELEASE_TARGETS)
	@status=0; \
	{ signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --out $(BUILD)/signoff > $(BUILD)/signoff.log 2>&1; echo $$? > $(BUILD)/signoff.rc; \
	  signoff run -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_CONFIG) --out $(BUILD)/signoff_eco > $(BUILD)/signoff_eco.log 2>&1; \
	  echo $$? > $(BUILD)/signoff_eco.rc; } & \
	{ signoff run -j $(SIGNOFF_JOBS) $(SPARES_SIGNOFF_CONFIG) --out $(BUILD)/signoff_spares > $(BUILD)/signoff_spares.log 2>&1; \
	  echo $$? > $(BUILD)/signoff_spares.rc; \
	  signoff run -j $(SIGNOFF_JOBS) $(METAL_SIGNOFF_CONFIG) --out $(BUILD)/signoff_metal > $(BUILD)/signoff_metal.log 2>&1; \
	  echo $$? > $(BUILD)/signoff_metal.rc; \
	  $(MAKE) GRADE=reacquire signoff > $(BUILD)/signoff_grade_reacquire.log 2>&1; \
	  echo $$? > $(BUILD)/signoff_grade_reacquire.rc; } & \
	for grade in $(GRADES); do \
	  { $(MAKE) GRADE=$$grade signoff > $(BUILD)/signoff_grade_$$grade.log 2>&1; echo $$? > $(BUILD)/signoff_grade_$$grade.rc; \
	    if [ $$grade = 4sram ]; then \
	      $(MAKE) GRADE=4sram_recovery signoff > $(BUILD)/signoff_grade_4sram_recovery.log 2>&1; \
	      echo $$? > $(BUILD)/signoff_grade_4sram_recovery.rc; \
	    fi; \
	    $(MAKE) GRADE=$${grade}_reacquire signoff > $(BUILD)/signoff_grade_$${grade}_reacquire.log 2>&1; \
	    echo $$? > $(BUILD)/signoff_grade_$${grade}_reacquire.rc; } & \
	done; \
	$(MAKE) layout-checks || status=1; \
	$(MAKE) eco-layout-checks || status=1; \
	$(MAKE) spares-layout-checks || status=1; \
	$(MAKE) metal-layout-checks || status=1; \
	$(MAKE) metal-start-check || status=1; \
	$(MAKE) cell-origins || status=1; \
	$(MAKE) spares-cell-origins || status=1; \
	$(MAKE) metal-cell-origins || status=1; \
	$(MAKE) clock-tree-report || status=1; \
	$(MAKE) spares-clock-tree-report || status=1; \
	$(MAKE) metal-clock-tree-report || status=1; \
	wait; \
	for run in signoff signoff_eco signoff_spares signoff_metal signoff_grade_reacquire \
	    $(foreach grade,$(GRADES),signoff_grade_$(grade) signoff_grade_$(grade)_reacquire) signoff_grade_4sram_recovery; do \
	  if [ -f $(BUILD)/$$run.log ]; then tail -n 3 $(BUILD)/$$run.log; else echo "make: $$run wrote no log"; fi; \
	  test "$$(cat $(BUILD)/$$run.rc 2>/dev/null)" = 0 || { echo "make: $$run failed"; status=1; }; \
	done; \
	exit $$status
else
signoff: gds views timing-reports $(POWER_CONFIG)
	@status=0; \
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --out $(BUILD)/signoff || status=1; \
	$(MAKE) layout-checks || status=1; \
	$(if $(FIX_GRADE),,$(MAKE) cell-origins || status=1;) \
	$(MAKE) clock-tree-report || status=1; \
	$(if $(filter 156,$(GRADE)),$(MAKE) tie-report || status=1;) \
	$(if $(filter 4sram_recovery,$(GRADE)),$(MAKE) recovery-start-check || status=1;) \
	$(if $(filter 4sram_recovery,$(GRADE)),$(MAKE) recovery-goals || status=1;) \
	$(if $(FIX_GRADE),$(MAKE) fix-start-check || status=1;) \
	$(if $(FIX_GRADE),$(MAKE) fix-edit-check || status=1;) \
	exit $$status
endif

# A mended release's layout does not read its synthesized netlist, which
# its sign-off compares with
ifneq ($(FIX_GRADE),)
signoff: $(SYNTH_NETLIST)
endif

# Release 2.1's own goals: the clk_core tree cells of its clock report, and
# the mean arrivals of its layout checks against those of release 2.0's
ifeq ($(GRADE),4sram_recovery)
recovery-goals: runs/clock_tree$(GRADE_TAG).txt
	python3 tests/recovery_goals.py runs/clock_tree$(GRADE_TAG).txt \
	  $(BASE_BUILD)/grade_4sram/clock/clock_insertion_func.csv $(BUILD)/clock/clock_insertion_func.csv
.PHONY: recovery-goals
endif

# Compare the clk_core trees of releases 1.4.1, 2.0 and 2.1 tap by tap,
# from their final layouts
TRACE_DIR := $(BASE_BUILD)/trace
TRACE_LAYOUTS := 1.4.1=$(METAL_FLOW_DIR)/final.def 2.0=$(BASE_BUILD)/grade_4sram/flow/final.def \
  2.1=$(BASE_BUILD)/grade_4sram_recovery/flow/final.def
tree-trace:
	mkdir -p $(TRACE_DIR)
	@for layout in $(TRACE_LAYOUTS); do \
	  name=$${layout%%=*}; \
	  TRACE_DEF=$${layout#*=} TRACE_OUTPUT=$(TRACE_DIR)/$$name \
	    openroad -no_splash -exit flow/tree_trace.tcl > $(TRACE_DIR)/$$name.log 2>&1 \
	    || { tail -5 $(TRACE_DIR)/$$name.log; exit 1; }; \
	  tail -1 $(TRACE_DIR)/$$name.log; \
	done
	python3 flow/tree_trace.py runs/tree_trace.txt $(foreach layout,$(TRACE_LAYOUTS),$(firstword $(subst =, ,$(layout)))=$(TRACE_DIR)/$(firstword $(subst =, ,$(layout))))
.PHONY: tree-trace

# Ties of the macros' constant pins on release 1.2 and on a grade
tie-report: runs/macro_ties$(GRADE_TAG).txt
runs/macro_ties$(GRADE_TAG).txt: $(FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.def flow/tie_report.tcl
	REPORT_FILE=$@ REPORT_LAYOUTS="release_1.2 $(ECO_FLOW_DIR)/final.def grade_$(GRADE) $(FLOW_DIR)/final.def" \
	  openroad -no_splash -exit flow/tie_report.tcl

# Cells of the final layout by the layout step that made them, from the
# cell lists that each step records
cell-origins: $(FLOW_DIR)/final.def
	python3 flow/cell_origins.py $(FLOW_DIR)/cells $(FLOW_DIR)/final.def runs/cell_origins$(GRADE_TAG).txt

# Cells of releases 1.4 and 1.4.1 by origin, from the flow's cell lists,
# the release 1.2 ECO's and the spare stage's. The metal change adds no
# cell, so release 1.4.1 takes release 1.4's lists.
CELL_LISTS_SPARES := $(FLOW_DIR)/cells $(ECO_FLOW_DIR)/cells $(SPARES_FLOW_DIR)/cells
spares-cell-origins: $(SPARES_FLOW_DIR)/final.def
	python3 flow/cell_origins.py $(CELL_LISTS_SPARES) $< runs/cell_origins_spares.txt
metal-cell-origins: $(METAL_FLOW_DIR)/final.def
	python3 flow/cell_origins.py $(CELL_LISTS_SPARES) $< runs/cell_origins_metal.txt

# Project checks on the final layout: floorplan and chains of the placed
# layout, scan shift, four-state and weight-loop depth on the routed
# netlist, and clock insertion and skew in each mode on the extracted
# parasitics, with the arrivals written to runs/. The release 1.2 ECO
# layout gets the same checks but the floorplan's, since it keeps the
# base's placement, which its sign-off holds frozen.
FINAL_DEF = $(FLOW_DIR)/final.def
FINAL_NETLIST = $(FLOW_DIR)/final.v
CLOCK_MODES := func capture shift
layout-checks: $(PLACED_DEF) $(FINAL_DEF) $(FINAL_NETLIST) $(VIEW_FILES) $(FLOORPLAN_REFERENCE)
layout-checks: CHECK_PLACED = $(PLACED_DEF)
layout-checks: CHECK_DEF = $(FINAL_DEF)
layout-checks: CHECK_NETLIST = $(FINAL_NETLIST)
layout-checks: CHECK_VIEWS = $(VIEWS_DIR)
layout-checks: CHECK_CLOCK_DIR = $(BUILD)/clock
layout-checks: CHECK_CLOCK_RECORD = runs/clock_insertion$(GRADE_TAG).txt
layout-checks: CHECK_REFERENCE = $(FLOORPLAN_REFERENCE)
layout-checks: CHECK_CONTROLLER = tests/controller/run.sh \
  $(if $(GRADE),--core-period $(CORE_PERIOD) --output runs/controller_sim$(GRADE_TAG).txt)
# The derivative carries spares from its first layout
ifneq ($(filter 4sram%,$(GRADE)),)
layout-checks: CHECK_SPARES = python3 tests/spare_distance.py --flop --types $(SPARE_TYPES) $(FINAL_DEF)
endif
# Release 2.1 keeps release 2.0's floorplan, grid, feed points and abstract
ifeq ($(GRADE),4sram_recovery)
layout-checks: $(POWER_CONFIG) $(BASE_BUILD)/grade_4sram/views/$(TOP).lef
layout-checks: CHECK_GRID = 1
layout-checks: CHECK_RELEASE_2P0 = 1
layout-checks: CHECK_FEED_REFERENCE = signoff/$(TOP)_4sram.power.toml
$(BASE_BUILD)/grade_4sram/views/$(TOP).lef: FORCE
	$(MAKE) --no-print-directory GRADE=4sram $@
endif
# A mended release keeps the placement and feed points of the release that
# it mends, so its floorplan and scan check reads its final layout. Release
# 1.4.2 carries release 1.4's spares.
ifneq ($(FIX_GRADE),)
layout-checks: $(POWER_CONFIG)
layout-checks: CHECK_PLACED = $(FINAL_DEF)
layout-checks: CHECK_ROUTED = 1
layout-checks: CHECK_FEED_REFERENCE = $(FIX_POWER_$(FIX_GRADE))
endif
ifeq ($(GRADE),reacquire)
layout-checks: CHECK_SPARES = python3 tests/spare_distance.py --flop --types $(SPARE_TYPES) $(FINAL_DEF)
endif
eco-layout-checks: $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v $(ECO_VIEW_FILES)
eco-layout-checks: CHECK_PLACED =
eco-layout-checks: CHECK_DEF = $(ECO_FLOW_DIR)/final.def
eco-layout-checks: CHECK_NETLIST = $(ECO_FLOW_DIR)/final.v
eco-layout-checks: CHECK_VIEWS = $(ECO_VIEWS_DIR)
eco-layout-checks: CHECK_CLOCK_DIR = $(ECO_DIR)/clock
eco-layout-checks: CHECK_CLOCK_RECORD = runs/clock_insertion_eco.txt
eco-layout-checks: CHECK_REFERENCE =
eco-layout-checks: CHECK_CONTROLLER =

# Releases 1.4 and 1.4.1 keep release 1.2's placement, but add spares, so
# their floorplan and scan check reads the final layout, and the spare
# distance check runs on both
SPARE_TYPES := sg13g2_inv_1,sg13g2_buf_1,sg13g2_nand2_1,sg13g2_nor2_1,sg13g2_a21oi_1,sg13g2_o21ai_1,sg13g2_xor2_1,sg13g2_mux2_1
spares-layout-checks: $(SPARES_FLOW_DIR)/final.def $(SPARES_FLOW_DIR)/final.v $(SPARES_VIEW_FILES)
spares-layout-checks: CHECK_FLOW_DIR = $(SPARES_FLOW_DIR)
spares-layout-checks: CHECK_VIEWS = $(SPARES_VIEWS_DIR)
spares-layout-checks: CHECK_CLOCK_DIR = $(SPARES_DIR)/clock
spares-layout-checks: CHECK_CLOCK_RECORD = runs/clock_insertion_spares.txt
metal-layout-checks: $(METAL_FLOW_DIR)/final.def $(METAL_FLOW_DIR)/final.v $(METAL_VIEW_FILES)
metal-layout-checks: CHECK_FLOW_DIR = $(METAL_FLOW_DIR)
metal-layout-checks: CHECK_VIEWS = $(METAL_VIEWS_DIR)
metal-layout-checks: CHECK_CLOCK_DIR = $(METAL_DIR)/clock
metal-layout-checks: CHECK_CLOCK_RECORD = runs/clock_insertion_metal.txt
spares-layout-checks metal-layout-checks: CHECK_PLACED = $(CHECK_FLOW_DIR)/final.def
spares-layout-checks metal-layout-checks: CHECK_DEF = $(CHECK_FLOW_DIR)/final.def
spares-layout-checks metal-layout-checks: CHECK_NETLIST = $(CHECK_FLOW_DIR)/final.v
spares-layout-checks metal-layout-checks: CHECK_ROUTED = 1
spares-layout-checks metal-layout-checks: CHECK_REFERENCE =
spares-layout-checks metal-layout-checks: CHECK_CONTROLLER = tests/controller/run.sh
spares-layout-checks metal-layout-checks: CHECK_SPARES = python3 tests/spare_distance.py --flop \
  --types $(SPARE_TYPES) $(CHECK_FLOW_DIR)/final.def

layout-checks eco-layout-checks spares-layout-checks metal-layout-checks:
	@failed=""; \
	if [ -n "$(CHECK_PLACED)" ]; then \
	  PLACED_DEF=$(CHECK_PLACED) $(if $(CHECK_REFERENCE),FLOORPLAN_REFERENCE=$(CHECK_REFERENCE)) \
	    $(if $(CHECK_ROUTED),FLOORPLAN_ROUTED=1) $(if $(CHECK_GRID),FLOORPLAN_REFERENCE_GRID=1) \
	    openroad -no_splash -exit tests/floorplan_check.tcl || failed="$$failed floorplan"; \
	fi; \
	$(if $(strip $(CHECK_SPARES)),$(CHECK_SPARES) || failed="$$failed spare_distance";) \
	$(if $(CHECK_FEED_REFERENCE),diff $(CHECK_FEED_REFERENCE) $(POWER_CONFIG) \
	  && echo "feed points equal those of $(CHECK_FEED_REFERENCE)" || failed="$$failed feed_points";) \
	$(if $(CHECK_RELEASE_2P0),python3 tests/abstract_compare.py $(BASE_BUILD)/grade_4sram/views/$(TOP).lef \
	  $(VIEWS_DIR)/$(TOP).lef || failed="$$failed abstract";) \
	$(if $(strip $(CHECK_CONTROLLER)),$(CHECK_CONTROLLER) || failed="$$failed controller";) \
	tests/scan_shift.sh $(CHECK_NETLIST) $(FLOW_DIR)/scan_chains.txt || failed="$$failed scan_shift"; \
	tests/four_state.sh --netlist $(CHECK_NETLIST) || failed="$$failed four_state"; \
	python3 tests/weight_loop_depth.py $(CHECK_NETLIST) || failed="$$failed weight_loop_depth"; \
	mkdir -p $(CHECK_CLOCK_DIR); \
	echo "# Clock insertion and skew of the final layout, written by make $@ (tests/clock_insertion.tcl)" \
	  > $(CHECK_CLOCK_RECORD); \
	for mode in $(CLOCK_MODES); do \
	  CLOCK_DEF=$(CHECK_DEF) CLOCK_SDC=sdc/$${mode}$(SDC_TAG).sdc CLOCK_MODE=$$mode \
	    CLOCK_SPEF_SLOW=$(CHECK_VIEWS)/$(TOP)_slow.spef CLOCK_SPEF_FAST=$(CHECK_VIEWS)/$(TOP)_fast.spef \
	    CLOCK_CSV=$(CHECK_CLOCK_DIR)/clock_insertion_$$mode.csv \
	    openroad -no_splash -exit tests/clock_insertion.tcl > $(CHECK_CLOCK_DIR)/$$mode.log 2>&1 \
	    || failed="$$failed clock_insertion_$$mode"; \
	  grep -v '^ *sg13g2_\|^ *RM_' $(CHECK_CLOCK_DIR)/$$mode.log; \
	  sed -n '/^mode  *corner/,/^CLOCK INSERTION/p' $(CHECK_CLOCK_DIR)/$$mode.log >> $(CHECK_CLOCK_RECORD); \
	done; \
	if [ -n "$$failed" ]; then echo "make: checks failed:$$failed"; exit 1; fi; \
	echo "make: every check of the final layout passed"

# Checks of every landing, each a target of its own so that CI can count
# them: bench, the patched bench of release 1.2, the unit benches, the flow through
# placement, equivalence of its last netlist, the constraints on the
# placed layout, and the four-state reset check
CI_CHECKS := ci-bench ci-eco-bench unit synth equiv place equiv-layout ci-early floorplan-check ci-four-state \
  grade-bench grade-place grade-equiv-layout grade-early grade-floorplan-check \
  derivative-bench derivative-unit derivative-place derivative-equiv-layout derivative-early \
  derivative-floorplan-check derivative-spare-distance \
  ci-metal-bench ci-first-snapshot-miss ci-spare-distance ci-reacquire-bench ci-reacquire-miss doc-paths
EARLY_INPUT = $(or $(PLACED_DEF),$(SYNTH_NETLIST))

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

# Run the patched bench and its coverage on the patched RTL of release 1.2
ci-eco-bench: $(ECO_DESIGN)
	signoff run $(ECO_SIGNOFF_CONFIG) --only design,bench,coverage --out $(BUILD)/signoff_eco_ci

# Run release 1.4.1's patched bench on its patched RTL, and see the same
# bench fail on release 1.2's RTL at the converter reset phases where the
# first snapshot starts late
ci-metal-bench: $(METAL_DESIGN)
	signoff run $(METAL_SIGNOFF_CONFIG) --only design,bench --out $(BUILD)/signoff_metal_ci

ci-first-snapshot-miss: $(ECO_DESIGN)
	tests/first_snapshot_miss.sh

# The bench of release 1.4.2 with its reacquire check, and that check
# failing on release 1.4.1's RTL
ci-reacquire-bench:
	$(MAKE) --no-print-directory GRADE=reacquire fix-sources
	signoff run signoff/$(TOP)_reacquire.toml --only design,bench --out $(BASE_BUILD)/signoff_reacquire_ci

ci-reacquire-miss: $(METAL_DESIGN)
	tests/reacquire_miss.sh

# See the spare distance check pass on islands at the grid points of the
# placed layout, and fail on a copy with one island left out
ci-spare-distance: $(PLACED_DEF)
	mkdir -p $(BUILD)/checks/spare_distance
	python3 tests/cases/grid_spares.py $(PLACED_DEF) $(BUILD)/checks/spare_distance/grid.def
	python3 tests/spare_distance.py --flop --types $(SPARE_TYPES) $(BUILD)/checks/spare_distance/grid.def
	python3 tests/cases/drop_island.py $(BUILD)/checks/spare_distance/grid.def $(BUILD)/checks/spare_distance/dropped.def
	@if python3 tests/spare_distance.py --flop --types $(SPARE_TYPES) $(BUILD)/checks/spare_distance/dropped.def \
	    > $(BUILD)/checks/spare_distance/dropped.log 2>&1; then \
	  echo "make: the spare distance check passed a layout with an island left out"; exit 1; fi
	@grep 'SPARE DISTANCE FAIL' $(BUILD)/checks/spare_distance/dropped.log

ci-early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/signoff_early

ci-four-state:
	tests/four_state.sh

# Check that every repository path the documents name exists
doc-paths:
	python3 tests/doc_paths.py README.md doc/*.rst

# Unit testbenches of the RTL modules and the top-level wiring check
unit:
	tests/unit/run.sh

# The grade's bench at its own period, its flow through placement with
# equivalence and the early sign-off, and its floorplan against the block's
grade-bench grade-place grade-equiv-layout grade-floorplan-check: grade-%:
	$(MAKE) --no-print-directory GRADE=156 $*
grade-early:
	$(MAKE) --no-print-directory GRADE=156 ci-early

# The derivative's bench on its RTL, its unit bench with the broken copies
# that each assertion at the snapshot macro pins must catch, its flow
# through placement with equivalence and the early sign-off, its
# floorplan, and its spares on the placed layout, with one island left out
derivative-bench:
	$(MAKE) --no-print-directory GRADE=4sram derivative-sources
	signoff run signoff/$(TOP)_4sram.toml --only design,bench --out $(BASE_BUILD)/grade_4sram/signoff_ci
derivative-unit:
	$(MAKE) --no-print-directory GRADE=4sram derivative-sources
	tests/unit/run_4sram.sh
	tests/snapshot_assertions.sh
derivative-place derivative-equiv-layout derivative-floorplan-check: derivative-%:
	$(MAKE) --no-print-directory GRADE=4sram $*
derivative-early:
	$(MAKE) --no-print-directory GRADE=4sram ci-early
derivative-spare-distance:
	$(MAKE) --no-print-directory GRADE=4sram spare-distance-check

# See the spare distance check pass on the derivative's placed layout and
# fail on a copy with one island left out
ifeq ($(GRADE),4sram)
spare-distance-check: $(PLACED_DEF)
	mkdir -p $(BUILD)/checks/spare_distance
	python3 tests/spare_distance.py --flop --types $(SPARE_TYPES) $(PLACED_DEF)
	python3 tests/cases/drop_island.py $(PLACED_DEF) $(BUILD)/checks/spare_distance/dropped.def
	@if python3 tests/spare_distance.py --flop --types $(SPARE_TYPES) $(BUILD)/checks/spare_distance/dropped.def \
	    > $(BUILD)/checks/spare_distance/dropped.log 2>&1; then \
	  echo "make: the spare distance check passed a layout with an island left out"; exit 1; fi
	@grep 'SPARE DISTANCE FAIL' $(BUILD)/checks/spare_distance/dropped.log
endif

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

.PHONY: ci-bench ci-early ci-four-state doc-paths unit cell-origins eco-sources eco-gds eco-layout-checks ci-eco-bench \
  metal-sources release-1p4-record spares-gds metal-gds spares-layout-checks metal-layout-checks \
  ci-metal-bench ci-first-snapshot-miss ci-spare-distance ci-reacquire-bench ci-reacquire-miss \
  spares-cell-origins metal-cell-origins \
  grade-bench grade-place grade-equiv-layout grade-early grade-floorplan-check tie-report \
  derivative-bench derivative-unit derivative-place derivative-equiv-layout derivative-early \
  derivative-floorplan-check derivative-spare-distance spare-distance-check

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(BUILD)/signoff_bench $(BUILD)/signoff_ci $(BUILD)/signoff_early
