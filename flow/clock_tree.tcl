# Clock tree stage

source [file join [file dirname [info script]] common.tcl]
open_stage detail_place
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} \
  -clock ${min_clock_layer}-${max_clock_layer}

# Estimate wires by the extraction rules
# The delays are matched on these estimates, which then come nearer to the
# routed trees than the platform's layer values.
use_extraction_rules $platform_dir/rcx_patterns.rules
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# Find one clock cell and the net on its output
proc clock_cell {pattern} {
  set cells [get_cells $pattern]
  if {[llength $cells] != 1} {
    error "expected one clock cell matching $pattern, found [llength $cells]"
  }
  return $cells
}
proc output_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}
proc input_pin {cell} {
  return [get_pins -of_objects $cell -filter "direction == input"]
}
proc net_loads {net} {
  return [get_pins -of_objects $net -filter "direction == input"]
}

# Give the location of a pin in microns
proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
proc centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# Put a clock cell in front of some loads
set clock_cells {}
proc add_clock_cell {cell_name name loads location} {
  set inst [insert_buffer -buffer_cell $cell_name -load_pins $loads -location $location \
    -buffer_name $name -net_name $name]
  lappend ::clock_cells $inst
  return $inst
}

# Run a chain of cells from a driver at one place to loads at another,
# one cell every span, the last one beside the driver
proc add_clock_run {cell_name name loads from to {span ""}} {
  if {$span eq ""} {
    set span $::trunk_span
  }
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / $span)))}]
  for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
    set share [expr {double($stage) / $stages}]
    set location [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    set inst [add_clock_cell $cell_name ${name}_$stage $loads $location]
    set loads [input_pin $inst]
  }
  return $loads
}

# Find the controllers' muxes and the functional clock gates
set core_mux [clock_cell $core_mux_pattern]
set adc_mux [clock_cell $adc_mux_pattern]
set ring_mux [clock_cell $ring_mux_cell_pattern]
set functional_gates [get_cells $functional_gate_pattern]
puts "found [llength $functional_gates] functional clock gates"

# Give each functional clock gate one leaf buffer
# The kit's only scan clock gate is a drive-1 cell, whose edge at eight
# flops is far slower than the clock slew limit. One buffer at the centroid
# of the gate's registers gives every gated branch the same depth, so the
# trees above see nearly the same delay behind each gate. A gate with more
# registers than the fanout limit gets one leaf for each run of them in x.
set gate_leaves {}

# Group the registers of one gate by their span
# Each group starts from the westmost register left and takes the nearest
# others while their box stays within the span and the fanout limit. The
# leaf sizing below reads the slew while the clocks are still ideal, which
# leaves out the wire of a leaf, so a gate whose registers lie far apart
# gets a leaf for each place instead of one long leaf net.
proc span_groups {pins span} {
  set left {}
  foreach pin $pins {
    lappend left [concat [list $pin] [pin_location $pin]]
  }
  set left [lsort -real -index 1 $left]
  set groups {}
  while {[llength $left]} {
    set left [lassign $left first]
    lassign $first pin x0 y0
    lassign [list $x0 $y0 $x0 $y0] x_min y_min x_max y_max
    set group [list $pin]
    set keyed {}
    foreach item $left {
      lassign $item pin x y
      lappend keyed [list $item [expr {abs($x - $x0) + abs($y - $y0)}]]
    }
    set rest {}
    foreach entry [lsort -real -index 1 $keyed] {
      lassign [lindex $entry 0] pin x y
      set grown [list [expr {min($x_min, $x)}] [expr {min($y_min, $y)}] [expr {max($x_max, $x)}] [expr {max($y_max, $y)}]]
      if {[llength $group] < $::fanout_limit
          && [lindex $grown 2] - [lindex $grown 0] + [lindex $grown 3] - [lindex $grown 1] <= $span} {
        lappend group $pin
        lassign $grown x_min y_min x_max y_max
      } else {
        lappend rest [lindex $entry 0]
      }
    }
    set left [lsort -real -index 1 $rest]
    lappend groups $group
  }
  return $groups
}

foreach gate $functional_gates {
  if {[info exists gate_leaf_span]} {
    foreach loads [span_groups [net_loads [output_net $gate]] $gate_leaf_span] {
      lappend gate_leaves [add_clock_cell $gate_leaf_buffer clk_gate_leaf $loads [centroid $loads]]
    }
    continue
  }
  set keyed {}
  foreach pin [net_loads [output_net $gate]] {
    lappend keyed [list $pin [lindex [pin_location $pin] 0]]
  }
  set keyed [lsort -real -index 1 $keyed]
  set groups [expr {([llength $keyed] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $keyed] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $keyed]} {incr first $size} {
    set loads {}
    foreach item [lrange $keyed $first [expr {$first + $size - 1}]] {
      lappend loads [lindex $item 0]
    }
    lappend gate_leaves [add_clock_cell $gate_leaf_buffer clk_gate_leaf $loads [centroid $loads]]
  }
}

# Resize the gate leaves whose edge is too slow
# Each size in turn goes to the leaves whose slowest register edge is over
# the leaf slew target on the placement's wires.
estimate_parasitics -placement
set resized 0
foreach cell_name [lrange $gate_leaf_sizes 1 end] {
  foreach leaf $gate_leaves {
    set worst 0.0
    foreach pin [net_loads [output_net $leaf]] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $clock_leaf_slew} {
      replace_cell $leaf $cell_name
      incr resized
    }
  }
  estimate_parasitics -placement
}
puts "gave [llength $functional_gates] clock gates [llength $gate_leaves] leaf buffers, $resized resized for the slew target"
record_cells clock_tree gate_leaves

# Split the clk_core sinks into four groups of equal size
# The sinks are halved at the median x, and each half at its median y, so
# that the trees below the four taps come out with the same depth.
set core_root_net [output_net $core_mux]
set keyed {}
foreach pin [net_loads $core_root_net] {
  lappend keyed [concat [list $pin] [pin_location $pin]]
}
set keyed [lsort -real -index 1 $keyed]
set half [expr {[llength $keyed] / 2}]
foreach side {west east} range [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] {
  set range [lsort -real -index 2 $range]
  set middle [expr {[llength $range] / 2}]
  set sinks(south_$side) {}
  set sinks(north_$side) {}
  foreach item [lrange $range 0 [expr {$middle - 1}]] {
    lappend sinks(south_$side) [lindex $item 0]
  }
  foreach item [lrange $range $middle end] {
    lappend sinks(north_$side) [lindex $item 0]
  }
}

# Put a tap at the centroid of each group's sinks
foreach quadrant {south_west south_east north_west north_east} {
  if {![llength $sinks($quadrant)]} {
    error "no clk_core sink in the $quadrant quadrant"
  }
  set tap_location($quadrant) [centroid $sinks($quadrant)]
  set tap($quadrant) [add_clock_cell $trunk_buffer clk_core_tap_$quadrant $sinks($quadrant) \
    $tap_location($quadrant)]
  puts [format "clk_core tap %-10s %5d sinks at {%.0f %.0f}" $quadrant [llength $sinks($quadrant)] \
    {*}$tap_location($quadrant)]
}

# Join the taps in pairs halfway between them
proc midpoint {a b} {
  return [list [expr {([lindex $a 0] + [lindex $b 0]) / 2.0}] [expr {([lindex $a 1] + [lindex $b 1]) / 2.0}]]
}
foreach side {west east} {
  set branch_location($side) [midpoint $tap_location(south_$side) $tap_location(north_$side)]
  set branch($side) [add_clock_cell $trunk_buffer clk_core_branch_$side \
    [concat [input_pin $tap(south_$side)] [input_pin $tap(north_$side)]] $branch_location($side)]
}

# Join the branches halfway between them and run the trunk up to the controller
set centre_location [midpoint $branch_location(west) $branch_location(east)]
set centre [add_clock_cell $trunk_buffer clk_core_centre \
  [concat [input_pin $branch(west)] [input_pin $branch(east)]] $centre_location]
set root_location [pin_location [get_pins -of_objects $core_mux -filter "direction == output"]]
# The settings may give the clk_core trunk a span of its own
if {[info exists core_trunk_span]} {
  set span $core_trunk_span
} else {
  set span $trunk_span
}
add_clock_run $trunk_buffer clk_core_trunk [input_pin $centre] $root_location $centre_location $span

# Run the test-only clk_scan legs from the port to the three muxes
set scan_port [get_ports clk_scan]
set scan_bterm [$block findBTerm clk_scan]
set scan_box [$scan_bterm getBBox]
set scan_location [list [expr {([$scan_box xMin] + [$scan_box xMax]) / 2.0 / $dbu}] \
  [expr {([$scan_box yMin] + [$scan_box yMax]) / 2.0 / $dbu}]]
foreach {leg mux} [list core $core_mux adc $adc_mux ring $ring_mux] {
  set scan_input($leg) [get_pins -of_objects $mux -filter "direction == input && name == A1"]
  add_clock_run $scan_leg_buffer clk_scan_leg_$leg $scan_input($leg) $scan_location \
    [pin_location $scan_input($leg)]
}

# Legalize the trunk, leg and gate leaf cells
detailed_placement
record_cells clock_tree trunks

# Build the trees below the taps and the other two muxes
set tree_nets [list [output_net $adc_mux] [output_net $ring_mux]]
foreach quadrant {south_west south_east north_west north_east} {
  lappend tree_nets [output_net $tap($quadrant)]
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}[clock_tree_skew_options $cts_max_skew]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
record_cells clock_tree trees

# Take the mean, earliest or middle late arrival of some clock pins at the
# slow corner
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    lappend found [get_property $pin arrival_max_rise]
  }
  return $found
}
proc earliest_arrival {pins} {
  return [tcl::mathfunc::min {*}[arrivals $pins]]
}
proc middle_arrival {pins} {
  set found [arrivals $pins]
  return [expr {([tcl::mathfunc::min {*}$found] + [tcl::mathfunc::max {*}$found]) / 2.0}]
}

# Select a mode by its static test inputs
proc select_mode {test_mode scan_enable} {
  set_case_analysis $test_mode [get_ports test_mode]
  set_case_analysis $scan_enable [get_ports scan_en]
}
proc release_mode {} {
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
}

# Give a clock cell the size that brings an arrival nearest a target
# without passing it by more than the tolerance
proc trim_cell {inst sizes measured target {measure mean_arrival}} {
  set error [expr {$target - [$measure $measured]}]
  if {$error <= $::clock_match_tolerance} {
    return
  }
  set best [list [get_property $inst ref_name] $error]
  foreach cell_name $sizes {
    replace_cell $inst $cell_name
    set trial_error [expr {$target - [$measure $measured]}]
    if {$trial_error >= -$::clock_match_tolerance && abs($trial_error) < [lindex $best 1]} {
      set best [list $cell_name [expr {abs($trial_error)}]]
    }
  }
  replace_cell $inst [lindex $best 0]
}

# Delay some loads up to a target arrival, measured at other pins
# Each round tries every delay cell and keeps the one that comes nearest
# the target without passing it by more than the tolerance, until the
# arrival is within the tolerance or no cell brings it nearer.
proc match_delay {name loads measured target {measure mean_arrival}} {
  set added 0
  while {[set error [expr {$target - [$measure $measured]}]] > $::clock_match_tolerance} {
    set best ""
    foreach cell_name $::clock_delay_cells {
      start_trial
      add_clock_cell $cell_name ${name}_delay_$added $loads [centroid $loads]
      set trial_error [expr {$target - [$measure $measured]}]
      undo_trial
      set ::clock_cells [lrange $::clock_cells 0 end-1]
      if {$trial_error < -$::clock_match_tolerance} {
        continue
      }
      set trial_error [expr {abs($trial_error)}]
      if {$trial_error < $error && ($best eq "" || $trial_error < [lindex $best 1])} {
        set best [list $cell_name $trial_error]
      }
    }
    if {$best eq ""} {
      break
    }
    set inst [add_clock_cell [lindex $best 0] ${name}_delay_$added $loads [centroid $loads]]
    set loads [input_pin $inst]
    incr added
  }

  # Trim the last delay cell by its size
  if {$added} {
    trim_cell $inst $::clock_delay_cells $measured $target $measure
  }
  puts [format "%s: %d delay cells, %.3f ns against %.3f ns" $name $added [$measure $measured] $target]
}

# Sort the sinks by the functional clock that reaches them
select_mode 0 0
set controller_flops {}
foreach clock {clk_core clk_adc clk_ring} {
  set tree_sinks($clock) {}
}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match $scan_exclude_pattern $name]} {
    lappend controller_flops $pin
    continue
  }
  foreach clock [get_property $pin clocks] {
    set clock_name [get_full_name $clock]
    if {[info exists tree_sinks($clock_name)]} {
      lappend tree_sinks($clock_name) $pin
    }
  }
}

# Split some clock pins into those of macros and those of registers
proc is_macro_pin {pin} {
  return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}
proc register_pins {pins} {
  set found {}
  foreach pin $pins {
    if {![is_macro_pin $pin]} {
      lappend found $pin
    }
  }
  return $found
}

# Find the registers below a tap, through the gates and their leaves
# The gate pattern setting may hold several patterns.
proc is_functional_gate {cell} {
  foreach pattern $::functional_gate_pattern {
    if {[string match $pattern [get_full_name $cell]]} {
      return 1
    }
  }
  return 0
}
proc registers_below {pins} {
  set found {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[is_functional_gate $cell]} {
      foreach leaf [get_cells -of_objects [net_loads [output_net $cell]]] {
        set found [concat $found [net_loads [output_net $leaf]]]
      }
    } elseif {![is_macro_pin $pin]} {
      lappend found $pin
    }
  }
  return $found
}

# Delay the earlier taps to the latest
# The four trees differ by the wire and load of their groups, so each tap
# gets delay cells, and then its own size, that bring the middle of its
# registers' arrivals to the latest such middle of the four.
set latest 0.0
foreach quadrant {south_west south_east north_west north_east} {
  set tap_registers($quadrant) [registers_below $sinks($quadrant)]
  set tap_middle($quadrant) [middle_arrival $tap_registers($quadrant)]
  set latest [expr {max($latest, $tap_middle($quadrant))}]
  puts [format "clk_core tap %-10s registers from %.3f to %.3f ns" $quadrant \
    [earliest_arrival $tap_registers($quadrant)] [tcl::mathfunc::max {*}[arrivals $tap_registers($quadrant)]]]
}
foreach quadrant {south_west south_east north_west north_east} {
  match_delay clk_core_tap_$quadrant [input_pin $tap($quadrant)] $tap_registers($quadrant) $latest \
    middle_arrival
  trim_cell $tap($quadrant) $cts_buffers $tap_registers($quadrant) $latest middle_arrival
  puts [format "clk_core tap %-10s %s, middle %.3f ns against %.3f ns" $quadrant \
    [get_property $tap($quadrant) ref_name] [middle_arrival $tap_registers($quadrant)] $latest]
}

# Delay the SRAM clock pins to their trees
# The tree builder clocks the SRAMs well before the registers. Each SRAM
# clock pin gets delay cells up to the earliest register of its tree, which
# keeps the SRAMs' long input hold windows as easy to meet as the spread
# allows. The clk_core pins stop macro_clock_advance short of it, which
# the read registers gain and the address and write paths give up.
foreach clock {clk_core clk_adc} {
  set target [earliest_arrival [register_pins $tree_sinks($clock)]]
  if {$clock eq "clk_core"} {
    set target [expr {$target - $macro_clock_advance}]
  }
  foreach pin $tree_sinks($clock) {
    if {[is_macro_pin $pin]} {
      match_delay [string map {. _ / _} [get_full_name $pin]] $pin $pin $target
    }
  }
}
record_cells clock_tree tree_balance

# Delay the controllers' own flops to the mean of their trees
foreach {clock pattern} [list clk_core $occ_core_pattern clk_adc $occ_adc_pattern] {
  set flops {}
  foreach pin $controller_flops {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend flops $pin
    }
  }
  match_delay ${clock}_controller $flops $flops [mean_arrival $tree_sinks($clock)]
}
release_mode
record_cells clock_tree controller_delays

# Match the clk_scan legs in shift to the latest tree
select_mode 1 1
set latest 0.0
foreach {leg clock} {core clk_core adc clk_adc ring clk_ring} {
  set shift_mean($leg) [mean_arrival $tree_sinks($clock)]
  set latest [expr {max($latest, $shift_mean($leg))}]
  puts [format "clk_scan through the %s tree: mean %.3f ns before matching" $leg $shift_mean($leg)]
}
foreach {leg clock} {core clk_core adc clk_adc ring clk_ring} {
  match_delay clk_scan_$leg $scan_input($leg) $tree_sinks($clock) $latest
}
release_mode
record_cells clock_tree scan_leg_delays

# Keep the trunk, leg and delay cells from later repair
set_dont_touch $clock_cells

# Read the port budgets again against the built trees
# The budgets count from the mean clock arrival at the registers, which
# exists only once the trees do.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold
repair_setup
record_cells clock_tree setup_repair
repair_timing -hold -hold_margin $hold_margin
record_cells clock_tree hold_repair

# Repair hold in shift as well
# In shift every data port times against clk_scan with no hold margin
# outside, which the flow's own constraints do not hold the inputs to.
read_sdc [mode_sdc shift]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
record_cells clock_tree shift_hold_repair
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Legalize the new cells
detailed_placement
check_placement -verbose
global_connect
record_cells clock_tree legalization

# Report the trees and timing
puts "added [llength $clock_cells] trunk, leg and delay cells"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage clock_tree
