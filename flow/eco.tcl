# ECO round on the routed layout

source [file join [file dirname [info script]] common.tcl]
open_stage detail_route
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} \
  -clock ${min_clock_layer}-${max_clock_layer}

# Time on extracted wires, from sign-off's parasitics where given
foreach corner $corners {
  set name ECO_SPEF_[string toupper $corner]
  if {[info exists ::env($name)]} {
    read_spef -corner $corner $::env($name)
  }
}
if {![info exists ::env(ECO_SPEF_SLOW)]} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
report_worst_slack -max
report_worst_slack -min

# Note the standing cells and their sizes
set standing [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set standing [$inst getName] [[$inst getMaster] getName]
  }
}

# Open the routes for edits
remove_fillers
global_route -start_incremental

# Apply the edits, or repair timing when none are given
if {[info exists ::env(ECO_EDITS)]} {
  source $::env(ECO_EDITS)
} else {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}

# Place only the new and resized cells
set locked {}
dict for {name master} $standing {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Route the touched nets again
global_route -end_incremental
detailed_route -output_drc $results_dir/eco_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer

# Fill the rows again
filler_placement $fill_cells
global_connect

save_stage eco
write_def $results_dir/eco.def
write_verilog $results_dir/eco.v
