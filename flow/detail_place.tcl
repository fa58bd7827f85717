# Detailed placement stage

source [file join [file dirname [info script]] common.tcl]
open_stage scan_stitch
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} \
  -clock ${min_clock_layer}-${max_clock_layer}

# Buffer the ports
# Every port that switches meets a buffer before any logic. Clock ports
# lead to their controllers and muxes, and are left out.
buffer_ports -inputs -outputs
record_cells detail_place port_buffers

# Keep each port's own buffer through later repair, which would otherwise
# merge a reset port's buffer into the tree behind it
foreach port [get_ports -filter "direction != inout"] {
  set port_cells [get_cells -of_objects [get_nets -of_objects $port]]
  if {[llength $port_cells] == 1 && [string match *buf* [get_property $port_cells ref_name]]} {
    set_dont_touch $port_cells
  }
}

# Repair slew, load and fanout
# This also builds the buffer tree of scan_en, which reaches every flop.
estimate_parasitics -placement
repair_design
record_cells detail_place design_repair

# Repair setup on the placement
repair_setup
record_cells detail_place setup_repair

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
record_cells detail_place legalization

# Report area and timing
report_design_area
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage detail_place
write_def $results_dir/placed.def
write_verilog $results_dir/placed.v
