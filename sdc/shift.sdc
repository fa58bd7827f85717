# Scan shift mode

set mode_name shift
set mode_clocks {clk_scan}

# Select clk_scan on every tree: the clock controllers switch on
# test_mode and scan_en, the ring clock mux on test_mode
set_case_analysis 1 [get_ports test_mode]
# Shift through the scan inputs of every flop
set_case_analysis 1 [get_ports scan_en]
# Hold the fast clock ports still: here they reach only the clock
# controllers' own flops, which scan_en holds clear, and no limit times them
set_case_analysis 0 [get_ports {clk_core clk_adc}]

source sdc/clocks.tcl
source sdc/interfaces.tcl
source sdc/crossings.tcl
