# ECO round on the routed layout

source [file join [file dirname [info script]] common.tcl]
open_stage detail_route
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} \
  -clock ${min_clock_layer}-${max_clock_layer}
set block [ord::get_db_block]

# Count the instances and the endpoints that violate
proc eco_status {} {
  set status [dict create]
  dict set status instances [llength [[ord::get_db_block] getInsts]]
  dict set status setup_slack [sta::worst_slack_cmd max]
  dict set status hold_slack [sta::worst_slack_cmd min]
  dict set status setup_violations [sta::endpoint_violation_count max]
  dict set status hold_violations [sta::endpoint_violation_count min]
  dict set status slew_violations [sta::max_slew_violation_count]
  dict set status capacitance_violations [sta::max_capacitance_violation_count]
  dict set status fanout_violations [sta::max_fanout_violation_count]
  return $status
}

proc report_eco_status {title status} {
  puts "eco $title:"
  dict for {key value} $status {
    if {[string match *slack $key]} {
      set value [format "%.3f ns" [expr {$value * 1e9}]]
    }
    puts [format "  %-24s %s" $key $value]
  }
}

# Time on extracted wires
extract_for_timing $platform_dir/rcx_patterns.rules
set before [eco_status]
report_eco_status before $before

# Repair a kind only where an endpoint falls below the flow's margin
# The flow's extraction reads hold about 45 ps better than sign-off's, so
# hold is judged against the hold margin rather than against zero.
set repair_kinds {}
if {[dict get $before setup_slack] < $setup_margin * 1e-9} {
  lappend repair_kinds setup
}
if {[dict get $before hold_slack] < $hold_margin * 1e-9} {
  lappend repair_kinds hold
}
if {[dict get $before slew_violations] + [dict get $before capacitance_violations] \
    + [dict get $before fanout_violations] > 0} {
  lappend repair_kinds electrical
}

# Keep an unchanged layout as it is
if {$repair_kinds eq {}} {
  puts "eco: no endpoint below the setup margin ($setup_margin ns) or the hold margin ($hold_margin ns), and no slew, capacitance or fanout violation; the layout is unchanged"
  report_eco_status after $before
  record_cells eco unchanged
  file copy -force $results_dir/detail_route.odb $results_dir/eco.odb
  puts "wrote $results_dir/eco.odb"
  write_def $results_dir/final.def
  write_verilog $results_dir/final.v
  exit
}
puts "eco: repairing $repair_kinds"

# Note the standing cells and the pins of each net
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# Open the routes for edits
remove_fillers
global_route -start_incremental

# Repair each kind of violation that was found
if {"electrical" in $repair_kinds} {
  repair_design
}
if {"setup" in $repair_kinds} {
  repair_timing -setup -setup_margin $setup_margin
}
if {"hold" in $repair_kinds} {
  repair_timing -hold -hold_margin $hold_margin
}

# Place only the new and resized cells
set locked {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $standing $name] && [dict get $standing $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![[$inst getMaster] isFiller]} {
    lappend moved $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Take the wires off every net whose pins changed or moved
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $moved] new or resized cells, [dict size $touched] nets to route again"

# Route the touched nets again
global_route -end_incremental
detailed_route -output_drc $results_dir/eco_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
check_antennas

# Fill the rows again
filler_placement $fill_cells
global_connect
record_cells eco repair

save_stage eco
write_def $results_dir/final.def
write_verilog $results_dir/final.v

# Report the repaired layout on extracted wires
extract_for_timing $platform_dir/rcx_patterns.rules
report_eco_status before $before
report_eco_status after [eco_status]
