# Functional mode

set mode_name func
set mode_clocks {clk_core clk_adc clk_ring clk_scan}

# Hold the functional clocks on every tree: test_mode low selects them in
# both clock controllers, the ring clock mux and the reset bypass
set_case_analysis 0 [get_ports test_mode]
# Hold scan shift off, which also closes the scan inputs of every flop
set_case_analysis 0 [get_ports scan_en]

source sdc/clocks.tcl
source sdc/interfaces.tcl
source sdc/crossings.tcl

# Converter samples: the Gray write count and the converter-side reset
bound_crossing clk_adc clk_core
# Settings bank, its request toggle and the ring-side reset
bound_crossing clk_ring clk_core
# Status bank, its acknowledge toggle and the core-side reset
bound_crossing clk_core clk_ring

# Bound the scan outputs and inputs
bound_scan_outputs
bound_scan_inputs
