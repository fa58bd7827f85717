# At-speed capture mode

set mode_name capture
set mode_clocks {clk_core clk_adc clk_scan}

# Pass the controllers' pulses to the fast trees and clk_scan to the ring
set_case_analysis 1 [get_ports test_mode]
# Capture through the functional inputs of every flop
set_case_analysis 0 [get_ports scan_en]

# test_capture_adc stays free: it only decides which controller's pulse gate
# opens and never selects a clock, so both fast trees are timed at full rate
# in this one mode, and paths between them are crossings as in func

source sdc/clocks.tcl
source sdc/interfaces.tcl
source sdc/crossings.tcl

# Converter samples: the Gray write count and the converter-side reset
bound_crossing clk_adc clk_core
# Settings bank and its request toggle, with the ring on clk_scan
bound_crossing clk_scan clk_core
# Status bank and its acknowledge toggle
bound_crossing clk_core clk_scan

# Bound the scan outputs and inputs
bound_scan_outputs
bound_scan_inputs
