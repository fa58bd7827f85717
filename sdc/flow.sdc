# Constraints for synthesis and layout repair

# One file stands for all three modes while the layout is built. test_mode
# and scan_en stay free, so clk_scan reaches every flop through the clock
# muxes and the scan paths, scan_en and the reset bypass are repaired for
# setup and hold beside the functional paths. Sign-off holds them by case
# analysis in func.sdc, shift.sdc and capture.sdc.

set mode_name flow
set mode_clocks {clk_core clk_adc clk_ring clk_scan}

source sdc/clocks.tcl
source sdc/interfaces.tcl
source sdc/crossings.tcl

# clk_scan and the functional clocks share the trees behind the clock
# muxes, which pass one of them at a time
set_clock_groups -physically_exclusive -group clk_scan \
  -group {clk_core clk_adc clk_ring}

# test_mode is static during a test
bound_asynchronous [get_ports test_mode]

# Converter samples: the Gray write count and the converter-side reset
bound_crossing clk_adc clk_core
# Settings bank, its request toggle and the ring-side reset
bound_crossing clk_ring clk_core
# Status bank, its acknowledge toggle and the core-side reset
bound_crossing clk_core clk_ring
