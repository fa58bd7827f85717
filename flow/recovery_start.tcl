# Release 2.1 start from release 2.0's layout

source [file join [file dirname [info script]] common.tcl]

# Read release 2.0's final layout, whose netlist release 2.1 keeps
# The settings have checked its sha256 before this point.
set_thread_count $threads
read_corners
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $release_2p0_def
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
keep_netlist_logic
set block [ord::get_db_block]

# Tie the supply pins of every later cell as release 2.0's grid stage does
# DEF carries the grid, but not the rules that connect new cells to it.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
record_cells scan_stitch release_2p0

# Remove the fill and the antenna diodes
set removed 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match *_fill_* $master_name] || $master_name eq $antenna_diode} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed fill cells and antenna diodes"

# Remove the signal wires
# The power grid is special wiring and stays.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "removed the wires of $unrouted nets"

# Hold the spare islands and the shared tie nets
# DEF carries no dont_touch, so the marks that release 2.0's flow gave them
# are set again. The islands keep release 2.0's places.
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
    incr spares
  }
}
set held_ties 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $tie_cells $master_name]} {
    set net [[$inst findITerm [dict get $tie_cells $master_name]] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
      incr held_ties
    }
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "held $spares spare cells in place and $held_ties tie nets"

# Remove every buffer: clock trees, port buffers, repeaters and repairs
# Later stages build the trees and repair again with the logic kept, so
# the netlist differs from release 2.0's in buffers and sizes alone.
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isDoNotTouch] && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
    incr buffers
  }
}
remove_buffers
puts "removed $buffers buffers"
record_cells scan_stitch stripped

# Place the cells afresh
# Macros and spares stay, everything else is placed again, with the
# snapshot read registers free.
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  $inst setPlacementStatus NONE
  incr unplaced
}
puts "unplaced $unplaced cells"
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} \
  -clock ${min_clock_layer}-${max_clock_layer}
global_placement -density $place_density -routability_driven -timing_driven
record_cells scan_stitch global_placement

# Keep release 2.0's chain and island lists beside the layout
# The chains pass through the same flops and lockup latches, since the
# netlist is release 2.0's.
file copy -force $release_2p0_flow/scan_chains.txt $results_dir/scan_chains.txt
file copy -force $release_2p0_flow/spare_islands.txt $results_dir/spare_islands.txt
global_connect
save_stage scan_stitch
