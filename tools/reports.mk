# Timing reports from the hand-off views

TIMING_MODES := func shift capture
TIMING_CORNERS := slow fast
REPORTS_DIR := $(BUILD)/reports
TIMING_REPORTS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(REPORTS_DIR)/timing_$(mode)_$(corner).rpt))
TIMING_EXCERPTS := $(foreach mode,$(TIMING_MODES),runs/timing_$(mode).txt)

.PHONY: timing-reports
timing-reports: $(TIMING_REPORTS) $(TIMING_EXCERPTS)

# Time each mode and corner in a session of its own, as sign-off does.
# With several corners loaded, the fast corner took the slow corner's
# clock-to-output in the Liberty views.
# $(call timing_report,MODE,CORNER)
define timing_report
$(REPORTS_DIR)/timing_$1_$2.rpt: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_$1.sdc \
  $(VIEWS_DIR)/$(TOP)_drive.sdc $(VIEWS_DIR)/$(TOP)_$2.spef flow/mode_timing.tcl $(LAYOUT_SETTINGS)
	@test -n "$(LAYOUT_VERSION)" || { echo "make: laypnr is not on PATH"; exit 1; }
	mkdir -p $(REPORTS_DIR)
	TIMING_MODE=$1 TIMING_CORNER=$2 TIMING_REPORT=$$@ VIEWS_DIR=$(VIEWS_DIR) \
	  laypnr -no_splash -exit flow/mode_timing.tcl 2>&1 | tee $(REPORTS_DIR)/timing_$1_$2.log
	@test -f $$@
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_report,$(mode),$(corner)))))

# Excerpt the worst slacks and interface paths of each mode for runs/
runs/timing_%.txt: $(REPORTS_DIR)/timing_%_slow.rpt $(REPORTS_DIR)/timing_%_fast.rpt flow/timing_excerpt.tcl
	tclsh flow/timing_excerpt.tcl $* $(REPORTS_DIR)/timing_$*_slow.rpt $(REPORTS_DIR)/timing_$*_fast.rpt > $@

# Clock tree report of the final layout on its slow parasitics, one mode
# to a session: the spread of each clock, the tree cells against the
# floor of the fanout limit, and the arrivals below each clk_core tap
CLOCK_REPORT_MODES := func capture shift
CLOCK_REPORTS := $(foreach mode,$(CLOCK_REPORT_MODES),$(BUILD)/clock/tree_$(mode).txt)

.PHONY: clock-tree-report
clock-tree-report: runs/clock_tree.txt

$(BUILD)/clock/tree_%.txt: $(FLOW_DIR)/final.def $(VIEWS_DIR)/$(TOP)_slow.spef flow/clock_report.tcl $(LAYOUT_SETTINGS)
	@test -n "$(LAYOUT_VERSION)" || { echo "make: laypnr is not on PATH"; exit 1; }
	mkdir -p $(BUILD)/clock
	REPORT_MODE=$* REPORT_DEF=$(FLOW_DIR)/final.def REPORT_SPEF=$(VIEWS_DIR)/$(TOP)_slow.spef \
	  REPORT_FILE=$@ laypnr -no_splash -exit flow/clock_report.tcl > $(BUILD)/clock/tree_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/clock/tree_$*.log; exit 1; }
	@test -s $@

runs/clock_tree.txt: $(CLOCK_REPORTS)
	{ echo "# Clock trees of the final layout, written by make clock-tree-report (flow/clock_report.tcl)"; \
	  for report in $^; do echo; cat $$report; done; } > $@
