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

# Split the constant nets by location
# Synthesis ties every constant pin, the resets of flops without one among
# them, to a single tie cell, whose net would need a buffer tree across the
# die. Each run of nearby pins gets a tie cell of its own instead.
set split 0
set ties {}
foreach inst [$block getInsts] {
  if {[dict exists $tie_cells [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}
foreach tie $ties {
  set master_name [[$tie getMaster] getName]
  set output [$tie findITerm [dict get $tie_cells $master_name]]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] <= $tie_fanout + 1} {
    continue
  }
  $net setDoNotTouch 0
  set keyed {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lassign [$iterm getAvgXY] found x y
      lappend keyed [list [serpentine_key $x $y] $iterm $x $y]
    }
  }
  set loads [lsort -command compare_keys -index 0 $keyed]
  for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
    set run [lrange $loads $first [expr {$first + $tie_fanout - 1}]]
    set sum_x 0
    set sum_y 0
    foreach load $run {
      incr sum_x [lindex $load 2]
      incr sum_y [lindex $load 3]
    }
    set cell [odb::dbInst_create $block [$tie getMaster] "[$tie getName]_split_$first"]
    $cell setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
    $cell setPlacementStatus PLACED
    set run_net [odb::dbNet_create $block "[$net getName]_split_$first"]
    [$cell findITerm [dict get $tie_cells $master_name]] connect $run_net
    foreach load $run {
      [lindex $load 1] connect $run_net
    }
    incr split
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}
puts "split constant nets over $split tie cells"
record_cells scan_stitch tie_split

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

# Connect the supplies of the new cells
global_connect

# Report the chains
set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
puts "stitched $flop_count flops into $scan_chain_count chains of [lsort -unique -integer $lengths] flops with $lockups lockup latches"

record_cells scan_stitch chains
save_stage scan_stitch
