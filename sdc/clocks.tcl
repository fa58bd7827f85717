# Clock definitions

# Periods in ns
# A grade's mode files set core_period before they read this file. Every
# bound that follows clk_core, the crossing bound among them, derives from it.
if {![info exists core_period]} {
  set core_period 7.142
}
set clock_period(clk_core) $core_period
set clock_period(clk_adc) 10.0
set clock_period(clk_ring) 40.0
set clock_period(clk_scan) 20.0

# Round setup uncertainty up to 3% of each period, to the picosecond
foreach clock [array names clock_period] {
  set setup_uncertainty($clock) [expr {ceil(30.0 * $clock_period($clock) - 1e-6) / 1000.0}]
}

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
