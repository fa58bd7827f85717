# Detailed routing stage

source [file join [file dirname [info script]] common.tcl]
open_stage fill
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} \
  -clock ${min_clock_layer}-${max_clock_layer}

# Route in detail and cure antennas
detailed_route -output_drc $results_dir/route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer

# Repair setup and hold on extracted wires, routing the changes
repair_routed $setup_margin $hold_margin $platform_dir/rcx_patterns.rules
check_antennas
record_cells detail_route routed_repair

save_stage detail_route

# Report timing on extracted wires
extract_for_timing $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
