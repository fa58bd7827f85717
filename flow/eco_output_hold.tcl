# Output hold ECO on the routed layout

source [file join [file dirname [info script]] common.tcl]
set base_dir [flow_path ECO_BASE $project_dir/build/flow]
set eco_netlist [flow_path ECO_NETLIST $project_dir/build/eco/synth/cuyahoga_ifc.v]
lappend stage_order eco_output_hold

# Registers whose input logic changes
# The patched RTL keeps each saturated sum as a net of its own, so its
# netlist has the hold select apart from the saturation. That net is the
# one that fed the output register's D pin in the frozen layout.
set changed_registers {^u_combiner\.dem_out_[iq]\[[0-9]+\]$}
set kept_inputs {
  u_combiner.saturated_i u_combiner.dem_out_i
  u_combiner.saturated_q u_combiner.dem_out_q
}

# Open the routed layout of the base
set_thread_count $threads
read_corners
read_db $base_dir/eco.odb
set clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} \
  -clock ${min_clock_layer}-${max_clock_layer}
dict for {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set db [ord::get_db]
set block [ord::get_db_block]
puts "opened $base_dir/eco.odb with [llength [$block getInsts]] instances"

# Name of a register without the suffix that synthesis gives its cell
proc register_name {name} {
  regsub {\$_[A-Z0-9_]+$} [string map {\\ ""} $name] "" name
  return $name
}

# Name of a net or cell of the netlist as the database writes it
proc plain_name {name} {
  return [string trim [string map {\\ ""} $name]]
}

# Read the cells of the patched netlist
puts "eco: reading $eco_netlist"
set source [open $eco_netlist]
set text [read $source]
close $source
set netlist_cells [dict create]
set netlist_drivers [dict create]
foreach {statement master name body} [regexp -all -inline \
    {\n\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(((?:[^;()]|\([^()]*\))*)\);} $text] {
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL" || [$master_object isBlock]} {
    dict set netlist_cells [plain_name $name] [list $master {}]
    continue
  }
  set name [plain_name $name]
  set pins [dict create]
  foreach {connection pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    set net [plain_name $net]
    if {$net eq ""} {
      continue
    }
    dict set pins $pin $net
    set mterm [$master_object findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "eco: cell $name has no pin $pin on $master"
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      dict set netlist_drivers $net [list $name $pin]
    }
  }
  dict set netlist_cells $name [list $master $pins]
}
unset text
puts "eco: [dict size $netlist_cells] cells in the patched netlist"

# Find the registers and macros of the layout by name
set layout_registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    dict set layout_registers [register_name [$inst getName]] $inst
  }
}

# Note each net's pins before the edit
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [[$inst getMaster] getName]
}

# Find the registers that change, in both netlists
set targets [dict create]
dict for {name cell} $netlist_cells {
  set register [register_name $name]
  if {[regexp $changed_registers $register]} {
    if {![dict exists $layout_registers $register]} {
      error "eco: register $register is not in the layout"
    }
    dict set targets $register $name
  }
}
puts "eco: [dict size $targets] registers change"
if {[dict size $targets] == 0} {
  error "eco: no register matches $changed_registers"
}

# Find the layout net that carries a kept net of the patched netlist
proc kept_input {net} {
  foreach {kept register} $::kept_inputs {
    if {[regexp "^[string map {. \\.} $kept](\\\[\[0-9\]+\\\])$" $net whole bit]} {
      set inst [dict get $::layout_registers $register$bit]
      return [[$inst findITerm D] getNet]
    }
  }
  return ""
}

# Find the layout net of a net of the patched netlist, or "" for new logic
# A net driven by a register or macro maps by that cell's name, one with no
# driver is a port, and a buffer's output maps as its input does.
proc layout_net {net} {
  set kept [kept_input $net]
  if {$kept ne ""} {
    return $kept
  }
  if {![dict exists $::netlist_drivers $net]} {
    set bterm [$::block findBTerm $net]
    if {$bterm eq "NULL"} {
      error "eco: net $net has no driver and is no port"
    }
    return [$bterm getNet]
  }
  lassign [dict get $::netlist_drivers $net] cell pin
  lassign [dict get $::netlist_cells $cell] master pins
  set master_object [$::db findMaster $master]
  if {[$master_object isSequential] || [$master_object isBlock]} {
    set register [register_name $cell]
    if {![dict exists $::layout_registers $register]} {
      error "eco: $cell drives $net but is not in the layout"
    }
    set iterm [[dict get $::layout_registers $register] findITerm $pin]
    return [$iterm getNet]
  }
  if {[is_buffer $master]} {
    return [layout_net [dict get $pins A]]
  }
  return ""
}

proc is_buffer {master} {
  set cell [lindex [get_lib_cells */$master] 0]
  return [get_property $cell is_buffer]
}

# Collect the new logic in front of the changed registers
# Buffers are passed over: repair builds the trees that the layout needs.
set new_cells [dict create]
proc collect_cone {net} {
  if {[layout_net $net] ne ""} {
    return
  }
  lassign [dict get $::netlist_drivers $net] cell pin
  if {[dict exists $::new_cells $cell]} {
    return
  }
  lassign [dict get $::netlist_cells $cell] master pins
  dict set ::new_cells $cell [list $master $pins]
  dict for {input input_net} $pins {
    set mterm [[$::db findMaster $master] findMTerm $input]
    if {[$mterm getIoType] eq "INPUT"} {
      collect_cone $input_net
    }
  }
}
dict for {register cell} $targets {
  lassign [dict get $netlist_cells $cell] master pins
  collect_cone [dict get $pins D]
}
set counts [dict create]
dict for {cell entry} $new_cells {
  dict incr counts [lindex $entry 0]
}
puts "eco: [dict size $new_cells] new cells: $counts"

# Time the layout as it stands on extracted wires
extract_for_timing $platform_dir/rcx_patterns.rules
set target_pins {}
dict for {register cell} $targets {
  lappend target_pins [get_pins [[dict get $layout_registers $register] getName]/D]
}
proc endpoint_slacks {} {
  set setup 1e30
  set hold 1e30
  foreach pin $::target_pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}
proc design_slacks {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
}
lassign [endpoint_slacks] setup_before hold_before
puts [format "eco before: output registers setup %.3f ns hold %.3f ns, design setup %.3f ns hold %.3f ns" \
  $setup_before $hold_before {*}[design_slacks]]
report_checks -path_delay max -to $target_pins \
  -group_path_count 1 -format full_clock_expanded

# Clear the fill around a point, so that new cells find rows nearby
proc clear_fill {x y radius} {
  set cleared 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x - $radius && [$box xMin] < $x + $radius && \
        [$box yMax] > $y - $radius && [$box yMin] < $y + $radius} {
      odb::dbInst_destroy $inst
      incr cleared
    }
  }
  return $cleared
}

# Lock and release the cells of the base
# Cells go by name, since clearing fill destroys some of them.
proc lock_standing {} {
  set ::locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::standing $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $name
    }
  }
}
proc unlock_standing {} {
  foreach name $::locked {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  set ::locked {}
}

# Open the routes for edits, every cell of the base locked in place
# Repair legalizes what it changes, and would move the fill and the
# neighbours of its new cells otherwise.
global_route -start_incremental
lock_standing

# Create the new cells and nets, each cell at its registers
set new_nets [dict create]
proc new_net {net} {
  set layout [layout_net $net]
  if {$layout ne ""} {
    return $layout
  }
  if {![dict exists $::new_nets $net]} {
    dict set ::new_nets $net [odb::dbNet_create $::block "eco_hold_net_[dict size $::new_nets]"]
  }
  return [dict get $::new_nets $net]
}
set created {}
set index 0
dict for {cell entry} $new_cells {
  lassign $entry master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] "eco_hold_$index"]
  incr index
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect [new_net $net]
  }
  lappend created $inst
}

# Move each changed register's D pin to its new logic
dict for {register cell} $targets {
  lassign [dict get $netlist_cells $cell] master pins
  set d_pin [[dict get $layout_registers $register] findITerm D]
  $d_pin disconnect
  $d_pin connect [new_net [dict get $pins D]]
}

# Place each new cell at the register that it feeds, or else at the mean
# of the cells that it connects
proc place_near_connections {inst} {
  set output [$inst findITerm [output_pin $inst]]
  foreach load [[$output getNet] getITerms] {
    set load_inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [[$load_inst getMaster] isSequential]} {
      $inst setLocation {*}[$load_inst getLocation]
      $inst setPlacementStatus PLACED
      return
    }
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
        lassign [$other_inst getLocation] other_x other_y
        set x [expr {$x + $other_x}]
        set y [expr {$y + $other_y}]
        incr count
      }
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
}
proc output_pin {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "eco: [$inst getName] has no output"
}
foreach inst $created {
  place_near_connections $inst
}
foreach inst $created {
  if {[$inst getPlacementStatus] eq "NONE"} {
    place_near_connections $inst
  }
}

proc fill_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      incr count
    }
  }
  return $count
}
puts "eco: [fill_count] fill cells in the base"

# Legalize the cells that are not in the base, every other cell locked
set fill_radius 10.0
proc place_new_cells {} {
  set dbu [$::block getDbUnitsPerMicron]
  set moving {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::standing [$inst getName]]} {
      lappend moving $inst
    }
  }
  set cleared 0
  foreach inst $moving {
    lassign [$inst getLocation] x y
    incr cleared [clear_fill $x $y [expr {int($::fill_radius * $dbu)}]]
  }
  puts "eco: cleared $cleared fill cells around [llength $moving] new cells"
  detailed_placement
}
place_new_cells
check_placement

# Keep every other cell and net out of repair
# Only the new cells and the nets whose pins changed may be sized or
# buffered, so that the repair stays on the paths that the edit touched.
proc touched_nets {} {
  set touched [dict create]
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  return $touched
}
# The flags come back as they were afterwards, the clock tree's own included.
proc hold_out_of_repair {} {
  set ::held_flags [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $::standing [$inst getName]]} {
      dict set ::held_flags $inst [$inst isDoNotTouch]
    }
  }
  foreach net [$::block getNets] {
    if {![dict exists $::touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      dict set ::held_flags $net [$net isDoNotTouch]
    }
  }
  dict for {object flag} $::held_flags {
    $object setDoNotTouch 1
  }
}
proc release_to_repair {} {
  dict for {object flag} $::held_flags {
    $object setDoNotTouch $flag
  }
}
set touched [touched_nets]
hold_out_of_repair
puts "eco: [dict size $touched] nets changed pins; repair may touch only them and the [llength $created] new cells"

# Repair the new nets and the paths into the changed registers
estimate_parasitics -placement
repair_design
lassign [endpoint_slacks] setup_edit hold_edit
puts [format "eco edit: output registers setup %.3f ns hold %.3f ns on placement estimates" $setup_edit $hold_edit]
if {$setup_edit < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$hold_edit < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
release_to_repair
place_new_cells
check_placement -verbose
unlock_standing
record_cells eco_output_hold edit

# Take the wires off every net whose pins changed
set touched [touched_nets]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# List the cells that the ECO added or resized
proc eco_changes {} {
  set changes {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    if {![dict exists $::standing $name]} {
      lappend changes [list added $name $master]
    } elseif {[dict get $::standing $name] ne $master} {
      lappend changes [list resized $name $master]
    }
  }
  return $changes
}
set changes [eco_changes]
puts "eco: [llength [lsearch -all -index 0 $changes added]] cells added,\
  [llength [lsearch -all -index 0 $changes resized]] resized, [dict size $touched] nets to route"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $results_dir/eco_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer

# Repair antennas on the new routes and route their changes
if {[check_antennas] > 0} {
  lock_standing
  repair_antennas $antenna_diode -ratio_margin 30
  place_new_cells
  check_placement -verbose
  unlock_standing
  detailed_route -output_drc $results_dir/eco_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
  check_antennas
}

# Fill the rows again
filler_placement $fill_cells
check_placement
global_connect
record_cells eco_output_hold routed

set changes [eco_changes]
set listing [open $results_dir/eco_cells.txt w]
foreach change $changes {
  puts $listing [join $change " "]
}
close $listing
puts "eco: [llength [lsearch -all -index 0 $changes added]] cells added and\
  [llength [lsearch -all -index 0 $changes resized]] resized, listed in $results_dir/eco_cells.txt"

save_stage eco
write_def $results_dir/final.def
write_verilog $results_dir/final.v

# Report the paths into the changed registers on extracted wires
extract_for_timing $platform_dir/rcx_patterns.rules
lassign [endpoint_slacks] setup_after hold_after
puts [format "eco after: output registers setup %.3f ns hold %.3f ns, design setup %.3f ns hold %.3f ns" \
  $setup_after $hold_after {*}[design_slacks]]
report_checks -path_delay max -to $target_pins \
  -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -to $target_pins \
  -group_path_count 1 -format full_clock_expanded
