# Synthesis and equivalence rules

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
SYNTH_INPUTS := $(DESIGN_FILE) $(RTL_FILES) sdc/func$(SDC_TAG).sdc $(SDC_PARTS) tools/synth.tcl
# The derivative's macros, for its synthesis
ifneq ($(filter 4sram%,$(GRADE)),)
export SYNTH_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
endif
EQUIV_OPTIONS := --clock clk_core --clock clk_adc --clock clk_ring --clock clk_scan \
  --reset rst_core_n=0 --reset rst_adc_n=0 --reset rst_ring_n=0 --const scan_en=0

synth: $(SYNTH_NETLIST)
equiv: $(EQUIV_DIR)/synth/pass

# Release 2.1 takes release 2.0's netlist, which release 2.0's build makes
ifneq ($(GRADE),4sram_recovery)
$(SYNTH_DIR)/inputs.sig: $(DESIGN_FILE) $(RTL_FILES) FORCE
	@$(call signature,$@,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH_MACROS))

# Synthesize the top at the slow corner under the functional constraints
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sig
	@test -n "$(SYNTH_VERSION)" || { echo "make: gatesyn is not on PATH"; exit 1; }
	gatesyn tools/synth.tcl $(TOP) $(SYNTH_DIR) sdc/func$(SDC_TAG).sdc $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
endif

# Synthesize the ECO's patched copy of the RTL with wire pricing, which
# builds the output hold select of one multiplexer a bit
ECO_WIRE_PRICE := 0.5
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sig: $(ECO_DESIGN) FORCE
	@$(call signature,$@,$(ECO_RTL_FILES) sdc/func.sdc $(SDC_PARTS) tools/synth.tcl,$(SYNTH_VERSION) wire_price $(ECO_WIRE_PRICE))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sig
	@test -n "$(SYNTH_VERSION)" || { echo "make: gatesyn is not on PATH"; exit 1; }
	SYNTH_WIRE_PRICE=$(ECO_WIRE_PRICE) gatesyn tools/synth.tcl $(TOP) $(ECO_SYNTH_DIR) sdc/func.sdc $(ECO_RTL_FILES) \
	  2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	@grep -h 'FLOW-040' $(ECO_SYNTH_DIR)/synth.log

# Synthesize release 1.4.1's patched RTL in the same way, as the netlist
# that equivalence compares its layout with
metal-synth: $(METAL_SYNTH_NETLIST)

$(METAL_SYNTH_DIR)/inputs.sig: $(METAL_DESIGN) FORCE
	@$(call signature,$@,$(METAL_RTL_FILES) sdc/func.sdc $(SDC_PARTS) tools/synth.tcl,$(SYNTH_VERSION) wire_price $(ECO_WIRE_PRICE))

$(METAL_SYNTH_NETLIST): $(METAL_SYNTH_DIR)/inputs.sig
	@test -n "$(SYNTH_VERSION)" || { echo "make: gatesyn is not on PATH"; exit 1; }
	SYNTH_WIRE_PRICE=$(ECO_WIRE_PRICE) gatesyn tools/synth.tcl $(TOP) $(METAL_SYNTH_DIR) sdc/func.sdc $(METAL_RTL_FILES) \
	  2>&1 | tee $(METAL_SYNTH_DIR)/synth.log
	@grep -h 'FLOW-040' $(METAL_SYNTH_DIR)/synth.log

$(EQUIV_DIR)/synth/inputs.sig: $(SYNTH_NETLIST) FORCE
	@$(call signature,$@,$(SYNTH_NETLIST) $(SYNTH_DIR)/reference.v tools/equiv.sh,$(EQUIV_VERSION) $(SYNTH_MACROS))

# Prove the synthesized netlist equal to the RTL
$(EQUIV_DIR)/synth/pass: $(EQUIV_DIR)/synth/inputs.sig
	rm -f $@
	tools/equiv.sh $(TOP) $(SYNTH_DIR) $(SYNTH_NETLIST) $(EQUIV_DIR)/synth $(EQUIV_OPTIONS)
	touch $@

# Prove a layout netlist, with its scan chains stitched, equal to the RTL.
# The layout flow names the netlist in LAYOUT_NETLIST.
equiv-layout: $(EQUIV_DIR)/layout/pass

$(EQUIV_DIR)/layout/inputs.sig: $(LAYOUT_NETLIST) $(SYNTH_NETLIST) FORCE
	@test -n "$(LAYOUT_NETLIST)" || { echo "make: no layout netlist is named"; exit 1; }
	@$(call signature,$@,$(LAYOUT_NETLIST) $(SYNTH_DIR)/reference.v tools/equiv.sh,$(EQUIV_VERSION) $(SYNTH_MACROS))

$(EQUIV_DIR)/layout/pass: $(EQUIV_DIR)/layout/inputs.sig
	rm -f $@
	tools/equiv.sh $(TOP) $(SYNTH_DIR) $(LAYOUT_NETLIST) $(EQUIV_DIR)/layout $(EQUIV_OPTIONS) \
	  --remove scan_out
	touch $@

.PHONY: equiv-layout eco-synth metal-synth
