# Layout rules

LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)
FLOW_DIR := $(BUILD)/flow
# The flow reaches laypnr's own commands through the hooks
export LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl
LAYOUT_SETTINGS := flow/settings.tcl flow/common.tcl tools/layout_hooks.tcl $(if $(LAYOUT_GRADE),flow/grade_$(LAYOUT_GRADE).tcl)
# Release 2.1's settings read release 2.0's
ifeq ($(GRADE),4sram_recovery)
LAYOUT_SETTINGS += flow/grade_4sram.tcl
endif

# The 156.25 MHz grade takes its die from the block's floorplan, which the
# block's own build keeps up to date
ifeq ($(GRADE),156)
OUTLINE_DEF := $(BASE_BUILD)/flow/floorplan.def
floorplan_inputs := $(OUTLINE_DEF)
$(OUTLINE_DEF): FORCE
	$(MAKE) --no-print-directory GRADE= $(BASE_BUILD)/flow/floorplan.odb

# The floorplan check holds the grade's die, macros and pins, supplies
# included, to the block's placed layout
FLOORPLAN_REFERENCE := $(BASE_BUILD)/flow/placed.def
$(FLOORPLAN_REFERENCE): FORCE
	$(MAKE) --no-print-directory GRADE= $(FLOORPLAN_REFERENCE)
endif

# The four-SRAM derivative sizes its own die with room for the spare
# islands, which its scan stitch stage makes
ifeq ($(GRADE),4sram)
floorplan_inputs := flow/spare_grid.tcl
scan_stitch_inputs := flow/spare_grid.tcl flow/spare_islands.tcl
endif


# A mended release has no placement stage of its own
PLACED_DEF := $(if $(FIX_GRADE),,$(FLOW_DIR)/placed.def)
LAYOUT_NETLIST := $(FLOW_DIR)/placed.v

# Run one stage script in a session of its own
define layout_run
@test -n "$(LAYOUT_VERSION)" || { echo "make: laypnr is not on PATH"; exit 1; }
FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_RESULTS=$(FLOW_DIR) \
  laypnr -no_splash -exit $1 2>&1 | tee $(FLOW_DIR)/$2.log
endef

# Stage NAME after stage PREVIOUS: a signature of its script, the settings
# and the previous signature, and a database rebuilt when that changes
# $(call layout_stage,NAME,PREVIOUS)
define layout_stage
$(FLOW_DIR)/$1.sig: $(if $2,$(FLOW_DIR)/$2.sig,$(SYNTH_NETLIST)) $($1_inputs) FORCE
	@$$(call signature,$$@,flow/$1.tcl $(LAYOUT_SETTINGS) $($1_inputs) $(if $2,$(FLOW_DIR)/$2.sig,$(SYNTH_NETLIST) $(FLOW_SDC) $(SDC_PARTS)),$(LAYOUT_VERSION))

$(FLOW_DIR)/$1.odb: $(FLOW_DIR)/$1.sig | $(if $2,$(FLOW_DIR)/$2.odb)
	rm -f $$@
	$$(call layout_run,flow/$1.tcl,$1)
	@test -f $$@
endef

# A mended release starts from the final DEF of the release that it
# mends, which that release's own build keeps up to date. The edits move
# pins between nets, the metal stage checks the start against the
# released sha256, and only the nets that the edits touch are routed
# again, with every other net held.
ifneq ($(FIX_GRADE),)
FIX_BASE_FLOW := $(FIX_BASE_FLOW_$(FIX_GRADE))
FIX_SHA256 := $(FIX_SHA256_$(FIX_GRADE))
FIX_CHAINS := $(FIX_CHAINS_$(FIX_GRADE))
FIX_START_FILES := $(FIX_BASE_FLOW)/final.def $(FIX_CHAINS)
$(FIX_START_FILES) &: FORCE
	$(MAKE) --no-print-directory GRADE=$(FIX_BASE_GRADE_$(FIX_GRADE)) $(FIX_BASE_FLOW)/final.def

FIX_SCRIPTS := flow/reacquire_edits.tcl flow/metal_edit.tcl flow/held_route.tcl flow/splice_routes.py \
  flow/read_final.tcl flow/spare_settings.tcl $(FIX_SHA256)
$(FLOW_DIR)/eco.sig: $(FIX_START_FILES) FORCE
	@mkdir -p $(FLOW_DIR)
	@$(call signature,$@,$(FIX_SCRIPTS) $(LAYOUT_SETTINGS) $(FIX_START_FILES),$(LAYOUT_VERSION) \
	  spare_buffer $(FIX_SPARE_BUFFER_$(FIX_GRADE)))

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.sig
	rm -f $@ $(FLOW_DIR)/final.def
	@test -n "$(LAYOUT_VERSION)" || { echo "make: laypnr is not on PATH"; exit 1; }
	cp $(FIX_CHAINS) $(FLOW_DIR)/scan_chains.txt
	METAL_START_DEF=$(FIX_BASE_FLOW)/final.def REACQUIRE_SPARE_BUFFER=$(or $(FIX_SPARE_BUFFER_$(FIX_GRADE)),0) \
	  FLOW_RESULTS=$(FLOW_DIR) laypnr -no_splash -exit flow/reacquire_edits.tcl 2>&1 | tee $(FLOW_DIR)/edits.log
	METAL_START_DEF=$(FIX_BASE_FLOW)/final.def METAL_START_SHA256=$(FIX_SHA256) FLOW_RESULTS=$(FLOW_DIR) \
	  laypnr -no_splash -exit flow/metal_edit.tcl 2>&1 | tee $(FLOW_DIR)/metal_edit.log
	sort -u $(FLOW_DIR)/edited_nets.txt $(FLOW_DIR)/reroute_nets.txt > $(FLOW_DIR)/route_nets.txt
	HELD_ROUTE_DEF=$(FLOW_DIR)/edited.def HELD_ROUTE_NETS=$(FLOW_DIR)/route_nets.txt \
	  HELD_ROUTE_OUTPUT=$(FLOW_DIR)/held_routed.def FLOW_RESULTS=$(FLOW_DIR) \
	  laypnr -no_splash -exit flow/held_route.tcl 2>&1 | tee $(FLOW_DIR)/held_route.log
	python3 flow/splice_routes.py $(FLOW_DIR)/edited.def $(FLOW_DIR)/held_routed.def \
	  $(FLOW_DIR)/route_nets.txt $(FLOW_DIR)/final.def
	FLOW_SDC=$(FLOW_SDC) FLOW_RESULTS=$(FLOW_DIR) \
	  laypnr -no_splash -exit flow/read_final.tcl 2>&1 | tee $(FLOW_DIR)/read_final.log
	@test -f $@

# See the metal stage stop on a start that is not the released layout
fix-start-check: $(FIX_BASE_FLOW)/final.def
	mkdir -p $(BUILD)/start_check
	{ cat $(FIX_BASE_FLOW)/final.def; echo "# changed copy"; } > $(BUILD)/start_check/start.def
	@if METAL_START_DEF=$(BUILD)/start_check/start.def METAL_START_SHA256=$(FIX_SHA256) \
	    FLOW_RESULTS=$(BUILD)/start_check laypnr -no_splash -exit flow/metal_edit.tcl \
	    > $(BUILD)/start_check/metal_edit.log 2>&1; then \
	  echo "make: the metal stage took a changed start"; exit 1; fi
	@grep -q 'the released layout has' $(BUILD)/start_check/metal_edit.log
	@grep -h 'metal edit:' $(BUILD)/start_check/metal_edit.log | sed 's/^/make: expected refusal: /'
	@echo "make: $@ passed: the metal stage refused a changed copy of its start"
.PHONY: fix-start-check

# See the edit script stop on a copy of the start with a buffer between the
# toggle and both its XOR and the supervisor's compare
fix-edit-check: $(FIX_BASE_FLOW)/final.def
	mkdir -p $(BUILD)/edit_check
	DAMAGE_START_DEF=$(FIX_BASE_FLOW)/final.def DAMAGED_DEF=$(BUILD)/edit_check/start.def \
	  openroad -no_splash -exit tests/cases/damage_reacquire.tcl > $(BUILD)/edit_check/damage.log 2>&1
	@grep -h 'damage reacquire:' $(BUILD)/edit_check/damage.log
	@if METAL_START_DEF=$(BUILD)/edit_check/start.def FLOW_RESULTS=$(BUILD)/edit_check \
	    laypnr -no_splash -exit flow/reacquire_edits.tcl > $(BUILD)/edit_check/edits.log 2>&1; then \
	  echo "make: the edit script took a toggle behind a buffer"; exit 1; fi
	@grep -h 'which reads the toggle, also drives' $(BUILD)/edit_check/edits.log | sed 's/^/make: expected refusal: /'
	@echo "make: $@ passed: the edit script refused the damaged copy"
.PHONY: fix-edit-check

# Draw a mended release with the cells whose pins moved and the nets that
# the mend rewired
fix-layout-image: $(FLOW_DIR)/final.def
	@command -v pngquant > /dev/null || { echo "make: pngquant is not installed (apt-get install pngquant)"; exit 1; }
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/final.def IMAGE_FILE=$(FLOW_DIR)/layout.png \
	  IMAGE_MARK="$$(awk '$$1 == "connect" {print $$2}' $(FLOW_DIR)/edits.txt | sort -u)" \
	  IMAGE_NETS="$$(grep -v '^spare_.*_low[0-9]*$$' $(FLOW_DIR)/edited_nets.txt | sed 's/\\[[]/*/g; s/\\[]]/*/g')" \
	  openroad -gui -no_splash -exit flow/layout_image.tcl
	pngquant --quality 40-80 --speed 1 --force --output doc/layout$(GRADE_TAG).png $(FLOW_DIR)/layout.png
.PHONY: fix-layout-image

# Release 2.1 starts from release 2.0's final layout, whose netlist it
# places again. Its settings check release 2.0's final DEF against the
# released sha256 in every session, and the floorplan check holds its
# die, macros, halos, pins, grid and feed points to release 2.0's.
else ifeq ($(GRADE),4sram_recovery)
export RELEASE_2P0_FLOW := $(BASE_BUILD)/grade_4sram/flow
FLOORPLAN_REFERENCE := $(RELEASE_2P0_FLOW)/placed.def
RELEASE_2P0_FILES := $(foreach file,final.def placed.def scan_chains.txt spare_islands.txt,$(RELEASE_2P0_FLOW)/$(file))
$(RELEASE_2P0_FILES) &: FORCE
	$(MAKE) --no-print-directory GRADE=4sram $(RELEASE_2P0_FLOW)/final.def

$(FLOW_DIR)/scan_stitch.sig: $(RELEASE_2P0_FILES) FORCE
	@mkdir -p $(FLOW_DIR)
	@$(call signature,$@,flow/recovery_start.tcl $(LAYOUT_SETTINGS) $(RELEASE_2P0_FILES) $(RELEASE_2P0_SHA256),$(LAYOUT_VERSION))

$(FLOW_DIR)/scan_stitch.odb: $(FLOW_DIR)/scan_stitch.sig
	rm -f $@
	$(call layout_run,flow/recovery_start.tcl,recovery_start)
	@test -f $@

# See the settings stop on a release 2.0 DEF that is not the released one
recovery-start-check: $(RELEASE_2P0_FLOW)/final.def
	mkdir -p $(BUILD)/start_check
	{ cat $(RELEASE_2P0_FLOW)/final.def; echo "# changed copy"; } > $(BUILD)/start_check/final.def
	@if RELEASE_2P0_DEF=$(BUILD)/start_check/final.def tclsh flow/settings.tcl > $(BUILD)/start_check/settings.log 2>&1; then \
	  echo "make: release 2.1's settings took a changed release 2.0 DEF"; exit 1; fi
	@grep -h '^release 2.1: .* the released layout has' $(BUILD)/start_check/settings.log | sed 's/^/make: expected refusal: /'
	@echo "make: $@ passed: the settings refused a changed copy of release 2.0's DEF"
.PHONY: recovery-start-check
else
$(eval $(call layout_stage,setup,))
$(eval $(call layout_stage,floorplan,setup))
$(eval $(call layout_stage,scan_swap,floorplan))
$(eval $(call layout_stage,power_grid,scan_swap))
$(eval $(call layout_stage,global_place,power_grid))
$(eval $(call layout_stage,scan_stitch,global_place))
endif

ifeq ($(FIX_GRADE),)
$(eval $(call layout_stage,detail_place,scan_stitch))
$(eval $(call layout_stage,clock_tree,detail_place))
$(eval $(call layout_stage,global_route,clock_tree))
$(eval $(call layout_stage,fill,global_route))
$(eval $(call layout_stage,detail_route,fill))
$(eval $(call layout_stage,eco,detail_route))
endif

# Output hold ECO of release 1.2 on the routed release 1.1 layout, which
# writes its database, DEF and netlist into a flow folder of its own. A
# grade's build leaves it to the block's.
ifeq ($(GRADE),)
$(ECO_FLOW_DIR)/eco.sig: $(FLOW_DIR)/eco.sig $(ECO_SYNTH_NETLIST) FORCE
	@$(call signature,$@,flow/eco_output_hold.tcl $(LAYOUT_SETTINGS) $(FLOW_DIR)/eco.sig $(ECO_SYNTH_NETLIST),$(LAYOUT_VERSION))

$(ECO_FLOW_DIR)/eco.odb: $(ECO_FLOW_DIR)/eco.sig | $(FLOW_DIR)/eco.odb
	rm -f $@
	@test -n "$(LAYOUT_VERSION)" || { echo "make: laypnr is not on PATH"; exit 1; }
	ECO_BASE=$(FLOW_DIR) ECO_NETLIST=$(ECO_SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_RESULTS=$(ECO_FLOW_DIR) \
	  laypnr -no_splash -exit flow/eco_output_hold.tcl 2>&1 | tee $(ECO_FLOW_DIR)/eco_output_hold.log
	@test -f $@

$(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v: $(ECO_FLOW_DIR)/eco.odb

eco: $(ECO_FLOW_DIR)/eco.odb
eco-views: $(ECO_VIEWS_DIR)/$(TOP).gds $(ECO_VIEW_FILES)
else
$(ECO_FLOW_DIR)/final.def: FORCE
	$(MAKE) --no-print-directory GRADE= $@
endif

# Spare islands of release 1.4 on the routed release 1.2 layout: place
# them on free sites, route their tie nets with every other net held,
# splice those wires into the layout, and read it back for the views
ifeq ($(GRADE),)
SPARES_SCRIPTS := flow/spares.tcl flow/spare_settings.tcl flow/held_route.tcl flow/splice_routes.py flow/read_final.tcl
$(SPARES_FLOW_DIR)/spares.sig: $(ECO_FLOW_DIR)/eco.sig FORCE
	@$(call signature,$@,$(SPARES_SCRIPTS) $(LAYOUT_SETTINGS) $(ECO_FLOW_DIR)/eco.sig,$(LAYOUT_VERSION))

$(SPARES_FLOW_DIR)/eco.odb: $(SPARES_FLOW_DIR)/spares.sig | $(ECO_FLOW_DIR)/eco.odb
	rm -f $@ $(SPARES_FLOW_DIR)/final.def
	@test -n "$(LAYOUT_VERSION)" || { echo "make: laypnr is not on PATH"; exit 1; }
	SPARE_BASE=$(ECO_FLOW_DIR) FLOW_SDC=$(FLOW_SDC) FLOW_RESULTS=$(SPARES_FLOW_DIR) \
	  laypnr -no_splash -exit flow/spares.tcl 2>&1 | tee $(SPARES_FLOW_DIR)/spares.log
	FLOW_SDC=$(FLOW_SDC) FLOW_RESULTS=$(SPARES_FLOW_DIR) \
	  laypnr -no_splash -exit flow/held_route.tcl 2>&1 | tee $(SPARES_FLOW_DIR)/held_route.log
	python3 flow/splice_routes.py $(SPARES_FLOW_DIR)/spares_placed.def $(SPARES_FLOW_DIR)/held_routed.def \
	  $(SPARES_FLOW_DIR)/spare_nets.txt $(SPARES_FLOW_DIR)/final.def
	FLOW_SDC=$(FLOW_SDC) FLOW_RESULTS=$(SPARES_FLOW_DIR) \
	  laypnr -no_splash -exit flow/read_final.tcl 2>&1 | tee $(SPARES_FLOW_DIR)/read_final.log
	@test -f $@

$(SPARES_FLOW_DIR)/final.def $(SPARES_FLOW_DIR)/final.v: $(SPARES_FLOW_DIR)/eco.odb

# The first-snapshot fix of release 1.4.1 on spare gates of release 1.4:
# check the start against the sha256 that release 1.4 recorded, write the
# edits, apply them, and route the touched nets with every other net held
METAL_SCRIPTS := flow/first_snapshot_edits.tcl flow/metal_edit.tcl flow/held_route.tcl flow/splice_routes.py \
  flow/read_final.tcl flow/spare_settings.tcl $(RELEASE_1P4_SHA256)
$(METAL_FLOW_DIR)/metal.sig: $(SPARES_FLOW_DIR)/spares.sig FORCE
	@$(call signature,$@,$(METAL_SCRIPTS) $(LAYOUT_SETTINGS) $(SPARES_FLOW_DIR)/spares.sig,$(LAYOUT_VERSION))

$(METAL_FLOW_DIR)/eco.odb: $(METAL_FLOW_DIR)/metal.sig | $(SPARES_FLOW_DIR)/eco.odb
	rm -f $@ $(METAL_FLOW_DIR)/final.def
	@test -n "$(LAYOUT_VERSION)" || { echo "make: laypnr is not on PATH"; exit 1; }
	mkdir -p $(METAL_FLOW_DIR)
	METAL_START_DEF=$(SPARES_FLOW_DIR)/final.def FLOW_RESULTS=$(METAL_FLOW_DIR) \
	  laypnr -no_splash -exit flow/first_snapshot_edits.tcl 2>&1 | tee $(METAL_FLOW_DIR)/edits.log
	METAL_START_DEF=$(SPARES_FLOW_DIR)/final.def METAL_START_SHA256=$(RELEASE_1P4_SHA256) FLOW_RESULTS=$(METAL_FLOW_DIR) \
	  laypnr -no_splash -exit flow/metal_edit.tcl 2>&1 | tee $(METAL_FLOW_DIR)/metal_edit.log
	HELD_ROUTE_DEF=$(METAL_FLOW_DIR)/edited.def HELD_ROUTE_NETS=$(METAL_FLOW_DIR)/edited_nets.txt \
	  HELD_ROUTE_OUTPUT=$(METAL_FLOW_DIR)/held_routed.def FLOW_RESULTS=$(METAL_FLOW_DIR) \
	  laypnr -no_splash -exit flow/held_route.tcl 2>&1 | tee $(METAL_FLOW_DIR)/held_route.log
	python3 flow/splice_routes.py $(METAL_FLOW_DIR)/edited.def $(METAL_FLOW_DIR)/held_routed.def \
	  $(METAL_FLOW_DIR)/edited_nets.txt $(METAL_FLOW_DIR)/final.def
	FLOW_SDC=$(FLOW_SDC) FLOW_RESULTS=$(METAL_FLOW_DIR) \
	  laypnr -no_splash -exit flow/read_final.tcl 2>&1 | tee $(METAL_FLOW_DIR)/read_final.log
	@test -f $@

$(METAL_FLOW_DIR)/final.def $(METAL_FLOW_DIR)/final.v: $(METAL_FLOW_DIR)/eco.odb

# See the metal stage stop on a start that is not the released layout
metal-start-check: $(SPARES_FLOW_DIR)/final.def
	mkdir -p $(METAL_DIR)/start_check
	{ cat $(SPARES_FLOW_DIR)/final.def; echo "# changed copy"; } > $(METAL_DIR)/start_check/start.def
	@if METAL_START_DEF=$(METAL_DIR)/start_check/start.def METAL_START_SHA256=$(RELEASE_1P4_SHA256) \
	    FLOW_RESULTS=$(METAL_DIR)/start_check laypnr -no_splash -exit flow/metal_edit.tcl \
	    > $(METAL_DIR)/start_check/metal_edit.log 2>&1; then \
	  echo "make: the metal stage took a changed start"; exit 1; fi
	@grep -q 'the released layout has' $(METAL_DIR)/start_check/metal_edit.log
	@grep -h 'metal edit:' $(METAL_DIR)/start_check/metal_edit.log | sed 's/^/make: expected refusal: /'
	@echo "make: $@ passed: the metal stage refused a changed copy of release 1.4's layout"

# One island on a copy of release 1.2, as placed and with its flop wired
# to a small clk_core leaf, scan_en and a chain, for the trial that
# decided whether the islands carry a flop
TRIAL_DIR := $(BASE_BUILD)/spare_trial
spare-trial: $(ECO_FLOW_DIR)/eco.odb
	@test -n "$(LAYOUT_VERSION)" || { echo "make: laypnr is not on PATH"; exit 1; }
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)/placed $(TRIAL_DIR)/wired
	SPARE_ISLANDS=one SPARE_BASE=$(ECO_FLOW_DIR) FLOW_RESULTS=$(TRIAL_DIR)/placed \
	  laypnr -no_splash -exit flow/spares.tcl 2>&1 | tee $(TRIAL_DIR)/placed/spares.log
	FLOW_RESULTS=$(TRIAL_DIR)/placed laypnr -no_splash -exit flow/held_route.tcl 2>&1 | tee $(TRIAL_DIR)/placed/held_route.log
	python3 flow/splice_routes.py $(TRIAL_DIR)/placed/spares_placed.def $(TRIAL_DIR)/placed/held_routed.def \
	  $(TRIAL_DIR)/placed/spare_nets.txt $(TRIAL_DIR)/placed/final.def
	METAL_START_DEF=$(TRIAL_DIR)/placed/final.def SCAN_CHAINS=$(FLOW_DIR)/scan_chains.txt FLOW_RESULTS=$(TRIAL_DIR)/wired \
	  laypnr -no_splash -exit flow/spare_flop_trial.tcl 2>&1 | tee $(TRIAL_DIR)/wired/edits.log
	METAL_START_DEF=$(TRIAL_DIR)/placed/final.def FLOW_RESULTS=$(TRIAL_DIR)/wired \
	  laypnr -no_splash -exit flow/metal_edit.tcl 2>&1 | tee $(TRIAL_DIR)/wired/metal_edit.log
	HELD_ROUTE_DEF=$(TRIAL_DIR)/wired/edited.def HELD_ROUTE_NETS=$(TRIAL_DIR)/wired/edited_nets.txt \
	  HELD_ROUTE_OUTPUT=$(TRIAL_DIR)/wired/held_routed.def FLOW_RESULTS=$(TRIAL_DIR)/wired \
	  laypnr -no_splash -exit flow/held_route.tcl 2>&1 | tee $(TRIAL_DIR)/wired/held_route.log
	python3 flow/splice_routes.py $(TRIAL_DIR)/wired/edited.def $(TRIAL_DIR)/wired/held_routed.def \
	  $(TRIAL_DIR)/wired/edited_nets.txt $(TRIAL_DIR)/wired/final.def
	for layout in placed wired; do python3 flow/write_gds.py $(TRIAL_DIR)/$$layout/final.def $(TRIAL_DIR)/$$layout/final.gds; done

spares: $(SPARES_FLOW_DIR)/eco.odb
metal: $(METAL_FLOW_DIR)/eco.odb
spares-views: $(SPARES_VIEWS_DIR)/$(TOP).gds $(SPARES_VIEW_FILES)
metal-views: $(METAL_VIEWS_DIR)/$(TOP).gds $(METAL_VIEW_FILES)
endif

floorplan: $(FLOW_DIR)/power_grid.odb
place: $(FLOW_DIR)/detail_place.odb $(FLOW_DIR)/reports/placed_func.rpt
cts: $(FLOW_DIR)/clock_tree.odb
route: $(FLOW_DIR)/global_route.odb
final: $(FLOW_DIR)/eco.odb

# The final DEF and netlist come with the ECO round on the routed layout
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/eco.odb

# Write the abstract, netlist, parasitics and constraints of the views,
# then each corner's timing view in a session of its own. The constraints
# of each mode go to the integrator and time the block's own reports; the
# functional ones also time the Liberty views. The driving cells of the
# ports stand apart in $(TOP)_drive.sdc, which only the block's own
# reports read.
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift capture

# The view files of a layout, from its flow folder into its views folder
# $(call view_files,VIEWS_DIR)
view_files = $1/$(TOP).lef $1/$(TOP).v \
  $(foreach corner,$(VIEW_CORNERS),$1/$(TOP)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$1/$(TOP)_$(mode).sdc) $1/$(TOP)_drive.sdc \
  $(foreach corner,$(VIEW_CORNERS),$1/$(TOP)_$(corner).lib)

# $(call view_rules,FLOW_DIR,VIEWS_DIR)
define view_rules
$2/$(TOP).lef $2/$(TOP).v &: $1/eco.odb flow/views.tcl $(LAYOUT_SETTINGS)
	@test -n "$(LAYOUT_VERSION)" || { echo "make: laypnr is not on PATH"; exit 1; }
	mkdir -p $2
	VIEW_STEP=abstract VIEWS_DIR=$2 FLOW_RESULTS=$1 \
	  laypnr -no_splash -exit flow/views.tcl 2>&1 | tee $2/abstract.log
	@test -f $2/$(TOP).lef && test -f $2/$(TOP).v

# OpenROAD extracts the parasitics of the views from the final DEF, with
# the engine that sign-off runs. laypnr's own extraction of the same layout
# read 71 ps less setup slack at the slow corner and up to 23 ps more hold
# slack at the fast one than sign-off.
$(foreach corner,$(VIEW_CORNERS),$2/$(TOP)_$(corner).spef) &: $1/final.def flow/views.tcl $(LAYOUT_SETTINGS)
	mkdir -p $2
	VIEW_STEP=parasitics VIEWS_DIR=$2 FLOW_RESULTS=$1 \
	  openroad -no_splash -exit flow/views.tcl 2>&1 | tee $2/parasitics.log
	@for file in $(foreach corner,$(VIEW_CORNERS),$2/$(TOP)_$(corner).spef); do test -f $$$$file; done

# Read each mode on the final layout and write it out whole
$(foreach mode,$(VIEW_MODES),$2/$(TOP)_$(mode).sdc): $2/$(TOP)_%.sdc: sdc/%$(SDC_TAG).sdc $(SDC_PARTS) $1/eco.odb \
  $(foreach corner,$(VIEW_CORNERS),$2/$(TOP)_$(corner).spef) flow/views.tcl $(LAYOUT_SETTINGS)
	@test -n "$(LAYOUT_VERSION)" || { echo "make: laypnr is not on PATH"; exit 1; }
	VIEW_STEP=constraints VIEW_MODE=$$* VIEWS_DIR=$2 FLOW_RESULTS=$1 \
	  laypnr -no_splash -exit flow/views.tcl 2>&1 | tee $2/constraints_$$*.log
	@test -f $$@

# The driving cells come with the functional constraints
$2/$(TOP)_drive.sdc: $2/$(TOP)_func.sdc
	@test -f $$@

$(foreach corner,$(VIEW_CORNERS),$2/$(TOP)_$(corner).lib): $2/$(TOP)_%.lib: $2/$(TOP)_func.sdc $2/$(TOP)_%.spef
	VIEW_STEP=timing_model VIEW_CORNER=$$* VIEWS_DIR=$2 FLOW_RESULTS=$1 \
	  laypnr -no_splash -exit flow/views.tcl 2>&1 | tee $2/timing_model_$$*.log
	@test -f $$@
endef

# Write the abstract, netlist, parasitics and constraints of the views,
# then each corner's timing view in a session of its own. The constraints
# of each mode go to the integrator and time the block's own reports; the
# functional ones also time the Liberty views. The driving cells of the
# ports stand apart in $(TOP)_drive.sdc, which only the block's own
# reports read.
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_FILES := $(call view_files,$(VIEWS_DIR))
$(eval $(call view_rules,$(FLOW_DIR),$(VIEWS_DIR)))

# The views of the release 1.2 ECO layout
ECO_VIEW_FILES := $(call view_files,$(ECO_VIEWS_DIR))
ifeq ($(GRADE),)
$(eval $(call view_rules,$(ECO_FLOW_DIR),$(ECO_VIEWS_DIR)))
endif

# The views of the layouts of releases 1.4 and 1.4.1
SPARES_VIEW_FILES := $(call view_files,$(SPARES_VIEWS_DIR))
METAL_VIEW_FILES := $(call view_files,$(METAL_VIEWS_DIR))
ifeq ($(GRADE),)
$(eval $(call view_rules,$(SPARES_FLOW_DIR),$(SPARES_VIEWS_DIR)))
$(eval $(call view_rules,$(METAL_FLOW_DIR),$(METAL_VIEWS_DIR)))
endif

# The placed DEF and netlist come with the detailed placement
$(PLACED_DEF) $(LAYOUT_NETLIST): $(FLOW_DIR)/detail_place.odb

# Time the placed layout in the functional mode
$(FLOW_DIR)/reports/placed_func.sig: $(FLOW_DIR)/detail_place.sig FORCE
	@$(call signature,$@,flow/report_timing.tcl $(LAYOUT_SETTINGS) sdc/func$(SDC_TAG).sdc $(SDC_PARTS) $(FLOW_DIR)/detail_place.sig,$(LAYOUT_VERSION))

$(FLOW_DIR)/reports/placed_func.rpt: $(FLOW_DIR)/reports/placed_func.sig | $(FLOW_DIR)/detail_place.odb
	REPORT_STAGE=detail_place REPORT_SDC=sdc/func$(SDC_TAG).sdc FLOW_RESULTS=$(FLOW_DIR) \
	  laypnr -no_splash -exit flow/report_timing.tcl > $@.new 2>&1
	mv $@.new $@
	@grep -E '^(worst slack|tns)' $@

# Hold the placed layout to the floorplan and scan targets, and see the
# check reject a copy with a turned macro and an open chain
floorplan-check: $(PLACED_DEF) $(FLOORPLAN_REFERENCE)
	PLACED_DEF=$(PLACED_DEF) $(if $(FLOORPLAN_REFERENCE),FLOORPLAN_REFERENCE=$(FLOORPLAN_REFERENCE)) \
	  openroad -no_splash -exit tests/floorplan_check.tcl
	PLACED_DEF=$(PLACED_DEF) DAMAGED_DEF=$(FLOW_DIR)/damaged.def \
	  openroad -no_splash -exit tests/cases/damage_floorplan.tcl > $(FLOW_DIR)/damaged.log 2>&1
	@if PLACED_DEF=$(FLOW_DIR)/damaged.def openroad -no_splash -exit tests/floorplan_check.tcl \
	    > $(FLOW_DIR)/damaged_check.log 2>&1; then \
	  echo "make: the floorplan check passed a damaged layout"; exit 1; fi
	@grep -q 'FAIL orientation u_bulk_main' $(FLOW_DIR)/damaged_check.log
	@grep -q 'FAIL scan chains' $(FLOW_DIR)/damaged_check.log
	@echo "floorplan check rejects the damaged copy: $$(grep -c '^FAIL' $(FLOW_DIR)/damaged_check.log) failures"
ifeq ($(GRADE),156)
	PLACED_DEF=$(PLACED_DEF) DAMAGE_MOVE_PIN='dem_err_i[0]' DAMAGED_DEF=$(FLOW_DIR)/moved_pin.def \
	  openroad -no_splash -exit tests/cases/damage_floorplan.tcl > $(FLOW_DIR)/moved_pin.log 2>&1
	@if PLACED_DEF=$(FLOW_DIR)/moved_pin.def FLOORPLAN_REFERENCE=$(FLOORPLAN_REFERENCE) \
	    openroad -no_splash -exit tests/floorplan_check.tcl > $(FLOW_DIR)/moved_pin_check.log 2>&1; then \
	  echo "make: the floorplan check passed a layout with a moved pin"; exit 1; fi
	@grep -q 'FAIL reference pins:.*dem_err_i\[0\]' $(FLOW_DIR)/moved_pin_check.log
	@echo "floorplan check rejects the copy with dem_err_i[0] moved"
endif

# Draw the placed layout, in few colours to keep the file small
layout-image: $(PLACED_DEF)
	@command -v pngquant > /dev/null || { echo "make: pngquant is not installed (apt-get install pngquant)"; exit 1; }
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PLACED_DEF) IMAGE_FILE=$(FLOW_DIR)/layout.png \
	  openroad -no_splash -exit flow/layout_image.tcl
	pngquant --quality 40-80 --speed 1 --force --output doc/layout$(GRADE_TAG).png $(FLOW_DIR)/layout.png


# Draw the release 1.2 layout with the cells that the ECO added marked
eco-layout-image: $(ECO_FLOW_DIR)/final.def
	@command -v pngquant > /dev/null || { echo "make: pngquant is not installed (apt-get install pngquant)"; exit 1; }
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_FLOW_DIR)/final.def IMAGE_FILE=$(ECO_FLOW_DIR)/layout.png \
	  IMAGE_MARK="$$(awk '$$1 == "added" {print $$2}' $(ECO_FLOW_DIR)/eco_cells.txt)" \
	  openroad -gui -no_splash -exit flow/layout_image.tcl
	pngquant --quality 40-80 --speed 1 --force --output doc/layout.png $(ECO_FLOW_DIR)/layout.png

# Draw release 1.4 with its islands marked, and release 1.4.1 with the
# spares that it uses and the nets that it rewired
spares-layout-image: $(SPARES_FLOW_DIR)/final.def
	@command -v pngquant > /dev/null || { echo "make: pngquant is not installed (apt-get install pngquant)"; exit 1; }
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(SPARES_FLOW_DIR)/final.def IMAGE_FILE=$(SPARES_FLOW_DIR)/layout.png \
	  IMAGE_MARK="spare_*" openroad -gui -no_splash -exit flow/layout_image.tcl
	pngquant --quality 40-80 --speed 1 --force --output doc/layout_spares.png $(SPARES_FLOW_DIR)/layout.png

metal-layout-image: $(METAL_FLOW_DIR)/final.def
	@command -v pngquant > /dev/null || { echo "make: pngquant is not installed (apt-get install pngquant)"; exit 1; }
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(METAL_FLOW_DIR)/final.def IMAGE_FILE=$(METAL_FLOW_DIR)/layout.png \
	  IMAGE_MARK="$$(awk '$$1 == "connect" && $$2 ~ /^spare_/ {print $$2}' $(METAL_FLOW_DIR)/edits.txt | sort -u)" \
	  IMAGE_NETS="$$(grep -v '^spare_.*_low[0-9]*$$' $(METAL_FLOW_DIR)/edited_nets.txt | sed 's/\\[[]/*/g; s/\\[]]/*/g')" \
	  openroad -gui -no_splash -exit flow/layout_image.tcl
	pngquant --quality 40-80 --speed 1 --force --output doc/layout_metal.png $(METAL_FLOW_DIR)/layout.png

# Draw the derivative's final layout with its four macros and its spare
# islands marked
ifneq ($(filter 4sram%,$(GRADE)),)
derivative-layout-image: $(FLOW_DIR)/final.def
	@command -v pngquant > /dev/null || { echo "make: pngquant is not installed (apt-get install pngquant)"; exit 1; }
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/final.def IMAGE_FILE=$(FLOW_DIR)/layout_marked.png \
	  IMAGE_MARK="spare_* *.u_macro" openroad -gui -no_splash -exit flow/layout_image.tcl
	pngquant --quality 40-80 --speed 1 --force --output doc/layout$(GRADE_TAG).png $(FLOW_DIR)/layout_marked.png
.PHONY: derivative-layout-image
endif

.PHONY: final floorplan-check layout-image eco eco-views eco-layout-image spares metal spares-views metal-views \
  metal-start-check spare-trial spares-layout-image metal-layout-image
