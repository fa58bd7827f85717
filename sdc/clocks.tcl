# Clock definitions

# Periods in ns
set clock_period(clk_core) 7.142
set clock_period(clk_adc) 10.0
set clock_period(clk_ring) 40.0
set clock_period(clk_scan) 20.0

# Setup uncertainty is 3% of each period, rounded up to the specification's figure
set setup_uncertainty(clk_core) 0.215
set setup_uncertainty(clk_adc) 0.30
set setup_uncertainty(clk_ring) 1.20
set setup_uncertainty(clk_scan) 0.60

# Create the clocks of this mode on their ports
foreach clock $mode_clocks {
  create_clock -name $clock -period $clock_period($clock) [get_ports $clock]
  set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Design rules
set_max_fanout 8 [current_design]
