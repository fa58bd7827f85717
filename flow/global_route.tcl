# Global routing stage

source [file join [file dirname [info script]] common.tcl]
open_stage clock_tree

# Route on Metal1 to TopMetal1, clocks on the middle layers
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} \
  -clock ${min_clock_layer}-${max_clock_layer}
dict for {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Route and report congestion
global_route -verbose -congestion_report_file $results_dir/congestion.rpt

# Repair antennas on the routes
# Bridges to a higher layer take the place of diodes. A diode on a scan
# input's net would stand as a timing endpoint of that input.
repair_antennas $antenna_diode -ratio_margin 30 -jumper_only
check_placement
record_cells global_route antenna_repair

# Repair timing on the routed estimate
# The routes of the cells that repair touches are redone incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
repair_setup
record_cells global_route setup_repair

# Recover area and power on paths with slack
# Cells are downsized until their paths reach the recovery margin. Hold is
# repaired after this, because the resizing also moves the early paths.
repair_timing -recover_power 100 -setup_margin [expr {$setup_margin + $recovery_margin}]
record_cells global_route power_recovery

# Repair hold
repair_timing -hold -hold_margin $hold_margin
record_cells global_route hold_repair
detailed_placement
global_route -end_incremental
global_connect
record_cells global_route legalization

# Report timing
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage global_route
