# Timing reports from the hand-off views

TIMING_MODES := func shift capture
TIMING_CORNERS := slow fast
REPORTS_DIR := $(BUILD)/reports
TIMING_REPORTS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(REPORTS_DIR)/timing_$(mode)_$(corner).rpt))
TIMING_EXCERPTS := $(foreach mode,$(TIMING_MODES),runs/timing$(GRADE_TAG)_$(mode).txt)

.PHONY: timing-reports
timing-reports: $(TIMING_REPORTS) $(TIMING_EXCERPTS)

# Time each mode and corner in a session of its own, as sign-off does.
# With several corners loaded, the fast corner took the slow corner's
# clock-to-output in the Liberty views.
# $(call timing_report,MODE,CORNER,VIEWS_DIR,REPORTS_DIR)
define timing_report
$4/timing_$1_$2.rpt: $3/$(TOP).v $3/$(TOP)_$1.sdc \
  $3/$(TOP)_drive.sdc $3/$(TOP)_$2.spef flow/mode_timing.tcl $(LAYOUT_SETTINGS)
	@test -n "$(LAYOUT_VERSION)" || { echo "make: laypnr is not on PATH"; exit 1; }
	mkdir -p $4
	TIMING_MODE=$1 TIMING_CORNER=$2 TIMING_REPORT=$$@ VIEWS_DIR=$3 \
	  laypnr -no_splash -exit flow/mode_timing.tcl 2>&1 | tee $4/timing_$1_$2.log
	@test -f $$@
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_report,$(mode),$(corner),$(VIEWS_DIR),$(REPORTS_DIR)))))

# Excerpt the worst slacks and interface paths of each mode for runs/
runs/timing$(GRADE_TAG)_%.txt: $(REPORTS_DIR)/timing_%_slow.rpt $(REPORTS_DIR)/timing_%_fast.rpt flow/timing_excerpt.tcl
	tclsh flow/timing_excerpt.tcl $* $(REPORTS_DIR)/timing_$*_slow.rpt $(REPORTS_DIR)/timing_$*_fast.rpt \
	  $(if $(GRADE),"GRADE=$(GRADE) timing-reports") > $@

# Timing reports of the release 1.2 ECO layout, and the paths into its
# output registers before and after the ECO, in the block's own build
ifeq ($(GRADE),)
ECO_REPORTS_DIR := $(ECO_DIR)/reports
ECO_TIMING_REPORTS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(ECO_REPORTS_DIR)/timing_$(mode)_$(corner).rpt))
ECO_TIMING_EXCERPTS := $(foreach mode,$(TIMING_MODES),runs/timing_eco_$(mode).txt)
ECO_REGISTERS := u_combiner.dem_out_i* u_combiner.dem_out_q*
ECO_REGISTER_REPORTS := $(foreach layout,base eco,$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(ECO_REPORTS_DIR)/registers_$(layout)_$(mode)_$(corner).rpt)))

.PHONY: eco-timing-reports
eco-timing-reports: $(ECO_TIMING_REPORTS) $(ECO_TIMING_EXCERPTS) runs/eco_output_registers.txt

$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_report,$(mode),$(corner),$(ECO_VIEWS_DIR),$(ECO_REPORTS_DIR)))))

runs/timing_eco_%.txt: $(ECO_REPORTS_DIR)/timing_%_slow.rpt $(ECO_REPORTS_DIR)/timing_%_fast.rpt flow/timing_excerpt.tcl
	tclsh flow/timing_excerpt.tcl $* $(ECO_REPORTS_DIR)/timing_$*_slow.rpt $(ECO_REPORTS_DIR)/timing_$*_fast.rpt \
	  eco-timing-reports > $@

# $(call register_report,MODE,CORNER,VIEWS_DIR,REPORT)
define register_report
$4: $3/$(TOP).v $3/$(TOP)_$1.sdc $3/$(TOP)_drive.sdc $3/$(TOP)_$2.spef flow/register_timing.tcl $(LAYOUT_SETTINGS)
	@test -n "$(LAYOUT_VERSION)" || { echo "make: laypnr is not on PATH"; exit 1; }
	mkdir -p $(ECO_REPORTS_DIR)
	TIMING_MODE=$1 TIMING_CORNER=$2 TIMING_REPORT=$$@ VIEWS_DIR=$3 TIMING_REGISTERS="$(ECO_REGISTERS)" \
	  laypnr -no_splash -exit flow/register_timing.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	@test -s $$@
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call register_report,$(mode),$(corner),$(VIEWS_DIR),$(ECO_REPORTS_DIR)/registers_base_$(mode)_$(corner).rpt))))
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call register_report,$(mode),$(corner),$(ECO_VIEWS_DIR),$(ECO_REPORTS_DIR)/registers_eco_$(mode)_$(corner).rpt))))

# Gather the slacks of every mode and corner, and the worst setup path of
# the functional mode at the slow corner after the ECO
runs/eco_output_registers.txt: $(ECO_REGISTER_REPORTS)
	{ echo "# Setup and hold slack (ns) into the 32 output registers of release 1.1 (base) and 1.2 (eco),"; \
	  echo "# written by make eco-timing-reports (flow/register_timing.tcl) from each layout's views"; \
	  for report in $(ECO_REGISTER_REPORTS); do \
	    line=$$(head -1 $$report); test -n "$$line"; \
	    echo "$$(basename $$report | cut -d_ -f2) $$line"; \
	  done; \
	  echo; echo "# Worst setup path after the ECO, functional mode, slow corner"; \
	  sed -n '/^Startpoint/,/slack/p' $(ECO_REPORTS_DIR)/registers_eco_func_slow.rpt | sed -n '1,/slack/p'; \
	} > $@


# Timing reports of the layouts of releases 1.4 and 1.4.1, and the paths
# that the first-snapshot fix changes, before it on release 1.4 and after
# it on release 1.4.1
SPARES_REPORTS_DIR := $(SPARES_DIR)/reports
METAL_REPORTS_DIR := $(METAL_DIR)/reports
SPARES_TIMING_REPORTS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(SPARES_REPORTS_DIR)/timing_$(mode)_$(corner).rpt))
METAL_TIMING_REPORTS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(METAL_REPORTS_DIR)/timing_$(mode)_$(corner).rpt))
METAL_REGISTERS := u_snapshot.capture_active* u_snapshot.sample_count* u_snapshot.snapshot_ready* \
  u_supervisor.capture_start* u_supervisor.phase*
METAL_REGISTER_REPORTS := $(foreach layout,spares metal,$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(METAL_REPORTS_DIR)/registers_$(layout)_$(mode)_$(corner).rpt)))

.PHONY: spares-timing-reports metal-timing-reports
spares-timing-reports: $(SPARES_TIMING_REPORTS) $(foreach mode,$(TIMING_MODES),runs/timing_spares_$(mode).txt)
metal-timing-reports: $(METAL_TIMING_REPORTS) $(foreach mode,$(TIMING_MODES),runs/timing_metal_$(mode).txt) \
  runs/metal_changed_paths.txt

$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_report,$(mode),$(corner),$(SPARES_VIEWS_DIR),$(SPARES_REPORTS_DIR)))))
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_report,$(mode),$(corner),$(METAL_VIEWS_DIR),$(METAL_REPORTS_DIR)))))

runs/timing_spares_%.txt: $(SPARES_REPORTS_DIR)/timing_%_slow.rpt $(SPARES_REPORTS_DIR)/timing_%_fast.rpt flow/timing_excerpt.tcl
	tclsh flow/timing_excerpt.tcl $* $(SPARES_REPORTS_DIR)/timing_$*_slow.rpt $(SPARES_REPORTS_DIR)/timing_$*_fast.rpt \
	  spares-timing-reports > $@
runs/timing_metal_%.txt: $(METAL_REPORTS_DIR)/timing_%_slow.rpt $(METAL_REPORTS_DIR)/timing_%_fast.rpt flow/timing_excerpt.tcl
	tclsh flow/timing_excerpt.tcl $* $(METAL_REPORTS_DIR)/timing_$*_slow.rpt $(METAL_REPORTS_DIR)/timing_$*_fast.rpt \
	  metal-timing-reports > $@

# $(call changed_report,MODE,CORNER,VIEWS_DIR,REPORT)
define changed_report
$4: $3/$(TOP).v $3/$(TOP)_$1.sdc $3/$(TOP)_drive.sdc $3/$(TOP)_$2.spef flow/register_timing.tcl $(LAYOUT_SETTINGS)
	@test -n "$(LAYOUT_VERSION)" || { echo "make: laypnr is not on PATH"; exit 1; }
	mkdir -p $(METAL_REPORTS_DIR)
	TIMING_MODE=$1 TIMING_CORNER=$2 TIMING_REPORT=$$@ VIEWS_DIR=$3 TIMING_REGISTERS="$(METAL_REGISTERS)" \
	  laypnr -no_splash -exit flow/register_timing.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	@test -s $$@
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call changed_report,$(mode),$(corner),$(SPARES_VIEWS_DIR),$(METAL_REPORTS_DIR)/registers_spares_$(mode)_$(corner).rpt))))
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call changed_report,$(mode),$(corner),$(METAL_VIEWS_DIR),$(METAL_REPORTS_DIR)/registers_metal_$(mode)_$(corner).rpt))))

# Gather the slacks of every mode and corner, and the worst setup and
# hold paths of the functional mode after the fix
runs/metal_changed_paths.txt: $(METAL_REGISTER_REPORTS)
	{ echo "# Setup and hold slack (ns) into the capture and supervisor registers whose inputs the"; \
	  echo "# first-snapshot fix changes, on release 1.4 (spares) and release 1.4.1 (metal),"; \
	  echo "# written by make metal-timing-reports (flow/register_timing.tcl) from each layout's views"; \
	  for report in $(METAL_REGISTER_REPORTS); do \
	    line=$$(head -1 $$report); test -n "$$line"; \
	    echo "$$(basename $$report | cut -d_ -f2) $$line"; \
	  done; \
	  for corner in slow fast; do \
	    echo; echo "# Worst setup path after the fix, functional mode, $$corner corner"; \
	    sed -n '/^Startpoint/,/slack/p' $(METAL_REPORTS_DIR)/registers_metal_func_$$corner.rpt | sed -n '1,/slack/p'; \
	  done; \
	} > $@

endif

# Clock tree report of the final layout on its slow parasitics, one mode
# to a session: the spread of each clock, the tree cells against the
# floor of the fanout limit, and the arrivals below each clk_core tap
CLOCK_REPORT_MODES := func capture shift
CLOCK_REPORTS := $(foreach mode,$(CLOCK_REPORT_MODES),$(BUILD)/clock/tree_$(mode).txt)

.PHONY: clock-tree-report
clock-tree-report: runs/clock_tree$(GRADE_TAG).txt

$(BUILD)/clock/tree_%.txt: $(FLOW_DIR)/final.def $(VIEWS_DIR)/$(TOP)_slow.spef flow/clock_report.tcl $(LAYOUT_SETTINGS)
	@test -n "$(LAYOUT_VERSION)" || { echo "make: laypnr is not on PATH"; exit 1; }
	mkdir -p $(BUILD)/clock
	REPORT_MODE=$* REPORT_DEF=$(FLOW_DIR)/final.def REPORT_SPEF=$(VIEWS_DIR)/$(TOP)_slow.spef \
	  REPORT_FILE=$@ laypnr -no_splash -exit flow/clock_report.tcl > $(BUILD)/clock/tree_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/clock/tree_$*.log; exit 1; }
	@test -s $@

runs/clock_tree$(GRADE_TAG).txt: $(CLOCK_REPORTS)
	{ echo "# Clock trees of the final layout, written by make $(if $(GRADE),GRADE=$(GRADE) )clock-tree-report (flow/clock_report.tcl)"; \
	  for report in $^; do echo; cat $$report; done; } > $@

# Clock tree reports of the layouts of releases 1.4 and 1.4.1
# $(call clock_tree_rules,NAME,FLOW_DIR,VIEWS_DIR,CLOCK_DIR,RELEASE)
define clock_tree_rules
$4/tree_%.txt: $2/final.def $3/$(TOP)_slow.spef flow/clock_report.tcl $(LAYOUT_SETTINGS)
	@test -n "$(LAYOUT_VERSION)" || { echo "make: laypnr is not on PATH"; exit 1; }
	mkdir -p $4
	REPORT_MODE=$$* REPORT_DEF=$2/final.def REPORT_SPEF=$3/$(TOP)_slow.spef \
	  REPORT_FILE=$$@ laypnr -no_splash -exit flow/clock_report.tcl > $4/tree_$$*.log 2>&1 \
	  || { tail -20 $4/tree_$$*.log; exit 1; }
	@test -s $$@

runs/clock_tree_$1.txt: $(foreach mode,$(CLOCK_REPORT_MODES),$4/tree_$(mode).txt)
	{ echo "# Clock trees of the release $5 layout, written by make $1-clock-tree-report (flow/clock_report.tcl)"; \
	  for report in $$^; do echo; cat $$$$report; done; } > $$@

$1-clock-tree-report: runs/clock_tree_$1.txt
.PHONY: $1-clock-tree-report
endef
ifeq ($(GRADE),)
$(eval $(call clock_tree_rules,spares,$(SPARES_FLOW_DIR),$(SPARES_VIEWS_DIR),$(SPARES_DIR)/clock,1.4))
$(eval $(call clock_tree_rules,metal,$(METAL_FLOW_DIR),$(METAL_VIEWS_DIR),$(METAL_DIR)/clock,1.4.1))
endif

# Timing of the derivative's snapshot macros in each mode and corner: the
# two-cycle read into the read registers and the single-cycle inputs
ifneq ($(filter 4sram%,$(GRADE)),)
SNAPSHOT_REPORTS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(REPORTS_DIR)/snapshot_$(mode)_$(corner).rpt))

# $(call snapshot_report,MODE,CORNER)
define snapshot_report
$(REPORTS_DIR)/snapshot_$1_$2.rpt: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_$1.sdc $(VIEWS_DIR)/$(TOP)_drive.sdc \
  $(VIEWS_DIR)/$(TOP)_$2.spef flow/snapshot_timing.tcl $(LAYOUT_SETTINGS)
	@test -n "$(LAYOUT_VERSION)" || { echo "make: laypnr is not on PATH"; exit 1; }
	mkdir -p $(REPORTS_DIR)
	TIMING_MODE=$1 TIMING_CORNER=$2 TIMING_REPORT=$$@ VIEWS_DIR=$(VIEWS_DIR) \
	  laypnr -no_splash -exit flow/snapshot_timing.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	@test -s $$@
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call snapshot_report,$(mode),$(corner)))))

runs/snapshot_timing$(GRADE_TAG).txt: $(SNAPSHOT_REPORTS)
	{ echo "# Snapshot macro timing of the final layout, written by make GRADE=$(GRADE) timing-reports (flow/snapshot_timing.tcl)"; \
	  echo "# read: A_CLK through A_DOUT to the read registers, two cycles; input: into A_ADDR, A_DIN, A_MEN, A_WEN, A_REN"; \
	  for report in $^; do line=$$(head -1 $$report); test -n "$$line"; echo "$$line"; done; \
	  for corner in slow fast; do \
	    echo; echo "# Worst two-cycle read path, functional mode, $$corner corner, $$(test $$corner = slow && echo setup || echo hold)"; \
	    if [ $$corner = slow ]; then \
	      sed -n '/^Startpoint/,/slack/p' $(REPORTS_DIR)/snapshot_func_$$corner.rpt | sed -n '1,/slack/p'; \
	    else \
	      awk '/^Startpoint/ {n++} n == 2' $(REPORTS_DIR)/snapshot_func_$$corner.rpt | sed -n '1,/slack/p'; \
	    fi; \
	  done; \
	} > $@

timing-reports: runs/snapshot_timing$(GRADE_TAG).txt
endif
