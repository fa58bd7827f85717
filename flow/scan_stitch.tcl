# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]
open_stage global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Trace a clock pin back to the root of its tree
# Buffers, inverters and clock gates pass the clock. The first other cell
# (a clock mux) or a port is the root.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return [$net getName]
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_slgcp_* - sg13g2_lgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        return [$inst getName]
      }
    }
  }
  return ""
}

# Order locations along a serpentine
# Stripes twice as many as chains keep each chain in a compact band.
set core [$block getCoreArea]
set stripe_height [expr {[$core dy] / (2.0 * $scan_chain_count)}]
proc serpentine_key {x y} {
  set stripe [expr {int(($y - [$::core yMin]) / $::stripe_height)}]
  set along [expr {$stripe % 2 ? -$x : $x}]
  return [list $stripe $along]
}
proc compare_keys {a b} {
  lassign $a stripe_a along_a
  lassign $b stripe_b along_b
  if {$stripe_a != $stripe_b} {
    return [expr {$stripe_a < $stripe_b ? -1 : 1}]
  }
  return [expr {$along_a < $along_b ? -1 : ($along_a > $along_b ? 1 : 0)}]
}

# Collect the scan flops by clock tree
set domains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells} {
    continue
  }
  if {[string match $scan_exclude_pattern [$inst getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  set domain($inst) $root
  dict lappend domains $root $inst
}
set flop_count 0
dict for {root members} $domains {
  puts [format "clock tree %-40s %6d scan flops" $root [llength $members]]
  incr flop_count [llength $members]
}
if {$flop_count < $scan_chain_count} {
  error "only $flop_count scan flops for $scan_chain_count chains"
}

# Find the first stages of synchronizers
# A flop whose D input comes, through buffers at most, from a flop on
# another clock tree is a first stage. A chain must not end on one.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    if {[info exists ::domain($source)]} {
      return [expr {$::domain($source) ne $::domain($inst)}]
    }
    if {![string match sg13g2_buf_* [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# Order the flops of each tree along a serpentine
set order {}
set roots [lsort -command {apply {{a b} {
  expr {[llength [dict get $::domains $b]] - [llength [dict get $::domains $a]]}
}}} [dict keys $domains]]
foreach root $roots {
  set keyed {}
  foreach inst [dict get $domains $root] {
    lappend keyed [list [serpentine_key {*}[$inst getLocation]] $inst]
  }
  foreach pair [lsort -command compare_keys -index 0 $keyed] {
    lappend order [lindex $pair 1]
  }
}

# Cut the order into balanced chains
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$flop_count / $scan_chain_count + ($chain < $flop_count % $scan_chain_count)}]
  lappend chains [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}

# Find whether a reset clears a flop
# A reset pin on a tie cell's net, as on flops that have no reset in the
# RTL, clears nothing.
proc has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  set driver [net_driver [$reset getNet]]
  if {$driver eq ""} {
    return [expr {[llength [[$reset getNet] getBTerms]] > 0}]
  }
  return [expr {![dict exists $::tie_cells [[[$driver getInst] getMaster] getName]]}]
}

# Find whether a flop stays known once its reset is released
# Its data input must depend only on flops that a reset clears, ports and
# constants. A cone past the search limit, or one that reaches an SRAM or
# a flop without a reset, does not count.
proc known_after_reset {inst} {
  set pending [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[dict size $seen] > $::scan_end_cone_limit} {
      return 0
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set source [$driver getInst]
    set master_name [[$source getMaster] getName]
    if {[[$source getMaster] isBlock]} {
      return 0
    }
    if {$master_name in $::scan_cells || [dict exists $::scan_swap $master_name]} {
      if {![has_reset $source]} {
        return 0
      }
      continue
    }
    foreach iterm [$source getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return 1
}

# End each chain on a flop that stays known after reset, and no
# synchronizer stage
# The scan output then leaves reset known in functional mode. The last flop
# swaps places with the nearest earlier flop of its own tree that fits.
proc fits_chain_end {inst} {
  return [expr {[has_reset $inst] && ![first_stage $inst] && [known_after_reset $inst]}]
}
set checked {}
foreach members $chains {
  set last [expr {[llength $members] - 1}]
  if {![fits_chain_end [lindex $members $last]]} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      set candidate [lindex $members $index]
      if {$domain($candidate) eq $domain([lindex $members $last]) && [fits_chain_end $candidate]} {
        set ending [lindex $members $last]
        lset members $last $candidate
        lset members $index $ending
        puts "moved [$ending getName] off the end of a chain for [$candidate getName]"
        break
      }
    }
    if {![fits_chain_end [lindex $members $last]]} {
      error "no flop with a reset to end the chain on [[lindex $members $last] getName]"
    }
  }
  lappend checked $members
}
set chains $checked

# Remove a cell that drives nothing, and so on back along its inputs
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [net_driver $net]
    if {$driver ne ""} {
      remove_unloaded [$driver getInst]
    }
  }
}

# Get the net on a pin, making one if the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Add a cell beside a placed instance
proc add_cell {master_name name neighbour} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  lassign [$neighbour getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# Repeat a net from a port to a far load
# Each span is short enough that its wire needs no antenna diode, which
# would stand as an extra timing endpoint of the scan input.
proc add_repeaters {net from to name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set span [expr {round($::scan_repeater_span * $::dbu)}]
  set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / $span)}]
  set master [[ord::get_db] findMaster $::scan_repeater]
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set cell [odb::dbInst_create [ord::get_db_block] $master "${name}_$index"]
    $cell setLocation [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create [ord::get_db_block] "${name}_${index}_out"]
    [$cell findITerm X] connect $net
  }
  return $net
}

# Release the constant nets held through global placement
# The chains take scan outputs off them, and the ties are shared out below.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $tie_cells $master_name]} {
    set net [[$inst findITerm [dict get $tie_cells $master_name]] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
}

# Wire each chain from its scan input to its scan output
# A lockup latch, open while the launching clock is low, joins two flops
# on different clock trees. Its reset is tied off.
set report [open $results_dir/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set in_port [$block findBTerm "${scan_in_prefix}\[$chain\]"]
  set out_port [$block findBTerm "${scan_out_prefix}\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "missing scan port of chain $chain"
  }
  puts $report "chain $chain [$in_port getName] -> [$out_port getName], [llength $members] flops"
  set previous ""
  set port_box [[lindex [$in_port getBPins] 0] getBBox]
  set chain_net [add_repeaters [$in_port getNet] [list [$port_box xMin] [$port_box yMin]] \
    [[lindex $members 0] getLocation] scan_in_repeater_$chain]
  foreach inst $members {
    if {$previous ne "" && $domain($previous) ne $domain($inst)} {
      set latch [add_cell $lockup_cell "scan_lockup_${chain}_$lockups" $previous]
      set tie [add_cell $tie_high_cell "scan_lockup_tie_${chain}_$lockups" $previous]
      [$latch findITerm D] connect $chain_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [pin_net $tie $tie_high_port]
      set chain_net [pin_net $latch Q]
      puts $report "  lockup [$latch getName] from $domain($previous) to $domain($inst)"
      incr lockups
    }
    [$inst findITerm SCD] connect $chain_net
    set chain_net [pin_net $inst Q]
    puts $report "  [$inst getName] $domain($inst)"
    set previous $inst
  }

  # Replace the output's tie with a buffer from the last flop
  # An output that shares a constant net with other ports gets a net of
  # its own first.
  set out_net [$out_port getNet]
  if {[llength [$out_net getBTerms]] > 1 || [$out_net isSpecial]} {
    $out_port disconnect
    set out_net [odb::dbNet_create $block [$out_port getName]]
    $out_port connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    remove_unloaded $driver
  }
  set buffer [add_cell $scan_out_buffer "scan_out_buffer_$chain" $previous]
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm X] connect $out_net
}
close $report

# Report the chains
set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
puts "stitched $flop_count flops into $scan_chain_count chains of [lsort -unique -integer $lengths] flops with $lockups lockup latches"

record_cells scan_stitch chains

# Share tie cells among nearby constant pins
# Every constant pin of a polarity is pooled, the lockup latch resets among
# them, and grouped by location: at most tie_fanout pins within tie_span,
# each group with a tie cell of its own. The SRAM pins join these pools,
# or, where macro_tie_span is set, each macro's pins form pools of their
# own grouped within that span. The router's repair would give every SRAM
# pin a tie of its own, so the new nets are held with dont_touch to the end
# of the flow.
set pools [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $tie_cells $master_name]} {
    continue
  }
  set output [$inst findITerm [dict get $tie_cells $master_name]]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]]} {
    continue
  }
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lassign [$iterm getAvgXY] found x y
        set pool $master_name
        # Pool each macro's pins apart where the settings give them a span
        if {$macro_tie_span ne "" && [[[$iterm getInst] getMaster] isBlock]} {
          set pool [list $master_name [[$iterm getInst] getName]]
        }
        dict lappend pools $pool [list $iterm $x $y]
      }
    }
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
}

# Find the place nearest a point that is in the core and clear of the
# blockages of the macros and their halos
set clear_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend clear_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc clear_location {x y width height} {
  set x [expr {max([$::core xMin], min($x, [$::core xMax] - $width))}]
  set y [expr {max([$::core yMin], min($y, [$::core yMax] - $height))}]
  foreach box $::clear_boxes {
    lassign $box x0 y0 x1 y1
    if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} {
      continue
    }
    set best ""
    foreach {to_x to_y} [list [expr {$x0 - $width}] $y $x1 $y $x [expr {$y0 - $height}] $x $y1] {
      if {$to_x < [$::core xMin] || $to_x + $width > [$::core xMax]
          || $to_y < [$::core yMin] || $to_y + $height > [$::core yMax]} {
        continue
      }
      set move [expr {abs($to_x - $x) + abs($to_y - $y)}]
      if {$best eq "" || $move < [lindex $best 0]} {
        set best [list $move $to_x $to_y]
      }
    }
    if {$best ne ""} {
      lassign $best move x y
    }
  }
  return [list $x $y]
}

# Group each pool around seeds in serpentine order
# A seed takes its nearest free pins from the buckets around it while the
# group stays within the span.
set ties_made 0
dict for {pool pins} $pools {
  set master_name [lindex $pool 0]
  set master [$db findMaster $master_name]
  set span [expr {round(([llength $pool] > 1 ? $macro_tie_span : $tie_span) * $dbu)}]
  set keyed {}
  set buckets [dict create]
  for {set index 0} {$index < [llength $pins]} {incr index} {
    lassign [lindex $pins $index] iterm x y
    lappend keyed [list [serpentine_key $x $y] $index]
    dict lappend buckets [list [expr {$x / $span}] [expr {$y / $span}]] $index
    set free($index) 1
  }
  foreach pair [lsort -command compare_keys -index 0 $keyed] {
    set seed [lindex $pair 1]
    if {!$free($seed)} {
      continue
    }
    lassign [lindex $pins $seed] iterm seed_x seed_y
    set nearby {}
    foreach column [list -1 0 1] {
      foreach row [list -1 0 1] {
        set key [list [expr {$seed_x / $span + $column}] [expr {$seed_y / $span + $row}]]
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach index [dict get $buckets $key] {
          if {$free($index) && $index != $seed} {
            lassign [lindex $pins $index] iterm x y
            lappend nearby [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $index]
          }
        }
      }
    }
    set group [list $seed]
    lassign [list $seed_x $seed_y $seed_x $seed_y] x0 y0 x1 y1
    foreach candidate [lsort -integer -index 0 $nearby] {
      if {[llength $group] == $tie_fanout} {
        break
      }
      set index [lindex $candidate 1]
      lassign [lindex $pins $index] iterm x y
      set grown [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      if {[lindex $grown 2] - [lindex $grown 0] + [lindex $grown 3] - [lindex $grown 1] <= $span} {
        lappend group $index
        lassign $grown x0 y0 x1 y1
      }
    }

    # Place the tie at the middle of its group
    set sum_x 0
    set sum_y 0
    foreach index $group {
      set free($index) 0
      incr sum_x [lindex $pins $index 1]
      incr sum_y [lindex $pins $index 2]
    }
    set name "tie_${master_name}_$ties_made"
    set cell [odb::dbInst_create $block $master $name]
    $cell setLocation {*}[clear_location [expr {$sum_x / [llength $group]}] \
      [expr {$sum_y / [llength $group]}] [$master getWidth] [$master getHeight]]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    [$cell findITerm [dict get $tie_cells $master_name]] connect $net
    foreach index $group {
      [lindex $pins $index 0] connect $net
    }
    $net setDoNotTouch 1
    incr ties_made
  }
  array unset free
}
puts "shared [llength [concat {*}[dict values $pools]]] constant pins among $ties_made tie cells"

# Connect the supplies of the new cells
global_connect

record_cells scan_stitch ties

# Make the spare islands where the settings ask for them
# They come after the stitch, so that no spare flop joins a chain and no
# spare input shares a tie of the logic.
if {[info exists spare_islands] && $spare_islands} {
  source $project_dir/flow/spare_islands.tcl
}

save_stage scan_stitch
