# Clock tree stage

source [file join [file dirname [info script]] common.tcl]
open_stage detail_place
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} \
  -clock ${min_clock_layer}-${max_clock_layer}
estimate_parasitics -placement

# Build the trees
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew

# Read the port budgets again against the built trees
# The budgets count from the mean clock arrival at the registers, which
# exists only once the trees do.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize the new cells
detailed_placement
check_placement -verbose
global_connect

# Report the trees and timing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage clock_tree
