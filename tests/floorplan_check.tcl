# Floorplan and scan check of the placed layout

source [file join [file dirname [info script]] .. flow settings.tcl]

if {[info exists ::env(PLACED_DEF)]} {
  set def_file $::env(PLACED_DEF)
} else {
  set def_file $project_dir/build/flow/placed.def
}
if {![file readable $def_file]} {
  puts "FAIL no placed layout at $def_file"
  exit 1
}

# Read the views and the placed layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "checking $def_file"

# Record one check
set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  return [expr {$value / $::dbu}]
}
proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc near {a b} {
  return [expr {abs($a - $b) < 1.0}]
}

# Take the core from the rows
set rows [$block getRows]
set core_box [[lindex $rows 0] getBBox]
lassign [box_microns $core_box] core_left core_bottom core_right core_top
foreach row $rows {
  lassign [box_microns [$row getBBox]] x1 y1 x2 y2
  set core_left [expr {min($core_left, $x1)}]
  set core_bottom [expr {min($core_bottom, $y1)}]
  set core_right [expr {max($core_right, $x2)}]
  set core_top [expr {max($core_top, $y2)}]
}
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
lassign [box_microns [$block getDieArea]] die_left die_bottom die_right die_top

# Sum cell and macro area, leaving out fill and decap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The placed cells are grown by the measured growth to the final layout.
# A routed layout (FLOORPLAN_ROUTED=1) is taken as it stands.
if {[info exists ::env(FLOORPLAN_ROUTED)] && $::env(FLOORPLAN_ROUTED)} {
  set final_growth 1.0
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set final_utilization [expr {100.0 * ($cell_area * $final_growth + $macro_area) / ($core_width * $core_height)}]
set stage_text [expr {$final_growth == 1.0 ? "routed" : "placed"}]
check utilization [expr {abs($final_utilization - 100.0 * $core_utilization) <= 1.0}] \
  [format "%.2f%% expected after the tree and repair, %.2f%% $stage_text (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um), target %.0f%%" \
    $final_utilization $utilization $cell_area $macro_area $core_width $core_height [expr {100.0 * $core_utilization}]]

# Check the aspect of the die
set aspect [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
check aspect [expr {abs($aspect - $die_aspect) <= 0.01}] \
  [format "%.3f:1 (die %.1f x %.1f um), target %.1f:1" $aspect \
    [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $die_aspect]

# Find the macros
set found_all 1
foreach {key kind vertical horizontal orient} $macro_placement {
  set master [expr {$kind eq "bulk" ? $bulk_macro : $snapshot_macro}]
  set match {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match *${key}* [$inst getName]]} {
      lappend match $inst
    }
  }
  check "macro $key" [expr {[llength $match] == 1}] "[llength $match] instance of $master"
  if {[llength $match] != 1} {
    set found_all 0
    continue
  }
  set macro($key) [lindex $match 0]
  set outline($key) [box_microns [$macro($key) getBBox]]
  set planned($key) [list $vertical $horizontal $orient]
}
if {!$found_all} {
  puts "floorplan_check: $passed passed, $failed failed"
  exit 1
}

# Find the snapshot macros of each east corner, a pair or one macro
set snapshot_keys [dict create south {} north {}]
foreach {key kind vertical horizontal orient} $macro_placement {
  if {$kind eq "snapshot"} {
    dict lappend snapshot_keys $vertical $key
  }
}
set single [expr {[llength [dict get $snapshot_keys south]] == 1 && [llength [dict get $snapshot_keys north]] == 1}]

# Work out the planned arrangement of the snapshot macros
proc width_of {key} {
  set master [$::macro($key) getMaster]
  return [microns [$master getWidth]]
}
if {$single} {
  set snap_south [dict get $snapshot_keys south]
  set snap_north [dict get $snapshot_keys north]
  set row_length [expr {[width_of u_bulk_div] + $macro_channel_min + [width_of $snap_north]}]
  set standing 0
  set arrangement "stand one in each east corner"
} else {
  set row_length [expr {[width_of u_bulk_div] + $macro_channel_min + [width_of u_snap_div0] \
    + $snapshot_pair_gap + [width_of u_snap_div1]}]
  set standing [expr {$row_length > $core_width}]
  if {$standing} {
    foreach key {u_snap_main0 u_snap_div0} {
      lset planned($key) 2 R90
    }
    foreach key {u_snap_main1 u_snap_div1} {
      lset planned($key) 2 MXR90
    }
  }
  set arrangement [expr {$standing ? "pairs stand turned" : "pairs lie along the edges"}]
}
puts [format "north macro row %.1f um in a %.1f um core: snapshot macros %s" $row_length $core_width $arrangement]

# Check orientation and corner of each macro
foreach key [lsort [array names macro]] {
  lassign $planned($key) vertical horizontal orient
  lassign $outline($key) x1 y1 x2 y2
  set actual [$macro($key) getOrient]
  check "orientation $key" [expr {$actual eq $orient}] "$actual, planned $orient"
  set corner_ok [expr {$vertical eq "south" ? [near $y1 $core_bottom] : [near $y2 $core_top]}]
  if {$horizontal eq "west"} {
    set corner_ok [expr {$corner_ok && [near $x1 $core_left]}]
  } else {
    set corner_ok [expr {$corner_ok && $x2 > ($core_left + $core_right) / 2.0}]
  }
  check "corner $key" $corner_ok [format "at {%.1f %.1f %.1f %.1f}, planned %s-%s" $x1 $y1 $x2 $y2 $vertical $horizontal]
}

# Check the snapshot macros against the east edge and each other
if {$single} {
  foreach key [list $snap_south $snap_north] {
    check "east edge $key" [near [lindex $outline($key) 2] $core_right] \
      [format "east edge at %.2f of %.2f um" [lindex $outline($key) 2] $core_right]
  }
  set pairs {}
} else {
  set pairs {u_snap_main0 u_snap_main1 u_snap_div0 u_snap_div1}
}
foreach {inner outer} $pairs {
  if {$standing} {
    set gap [expr {[lindex $outline($outer) 0] - [lindex $outline($inner) 2]}]
    set gap_ok [expr {$gap >= $macro_channel_min}]
  } else {
    set gap [expr {[lindex $outline($outer) 0] - [lindex $outline($inner) 2]}]
    set gap_ok [expr {abs($gap - $snapshot_pair_gap) < 0.5}]
  }
  set edge_ok [near [lindex $outline($outer) 2] $core_right]
  check "pair $inner $outer" [expr {$gap_ok && $edge_ok}] \
    [format "%.2f um apart, east edge at %.2f of %.2f um" $gap [lindex $outline($outer) 2] $core_right]
}

# Check the channels between the 2P macros and the snapshot macros
if {$single} {
  set channels [list u_bulk_main $snap_south u_bulk_div $snap_north]
} else {
  set channels {u_bulk_main u_snap_main0 u_bulk_div u_snap_div0}
}
foreach {bulk snapshot} $channels {
  set channel [expr {[lindex $outline($snapshot) 0] - [lindex $outline($bulk) 2]}]
  check "channel $bulk $snapshot" [expr {$channel >= $macro_channel_min}] \
    [format "%.1f um, at least %.0f um" $channel $macro_channel_min]
}

# Check the halo of each macro
# The halo box must lie under one placement blockage, and no cell may
# touch it.
proc pin_edge {orient} {
  return [dict get {R0 south MX north R180 north MY south R90 west MXR90 east R270 east MYR90 west} $orient]
}
foreach key [lsort [array names macro]] {
  lassign $outline($key) x1 y1 x2 y2
  set edge [pin_edge [$macro($key) getOrient]]
  set left [expr {$edge eq "west" ? $macro_halo_pins : $macro_halo_side}]
  set right [expr {$edge eq "east" ? $macro_halo_pins : $macro_halo_side}]
  set below [expr {$edge eq "south" ? $macro_halo_pins : $macro_halo_side}]
  set above [expr {$edge eq "north" ? $macro_halo_pins : $macro_halo_side}]
  set halo [list [expr {max($x1 - $left, $core_left)}] [expr {max($y1 - $below, $core_bottom)}] \
    [expr {min($x2 + $right, $core_right)}] [expr {min($y2 + $above, $core_top)}]]
  lassign $halo h1 v1 h2 v2
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_microns [$blockage getBBox]] b1 w1 b2 w2
    if {$b1 <= $h1 + 0.01 && $w1 <= $v1 + 0.01 && $b2 >= $h2 - 0.01 && $w2 >= $v2 - 0.01} {
      set covered 1
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [box_microns [$inst getBBox]] c1 d1 c2 d2
    if {$c2 > $h1 + 0.01 && $c1 < $h2 - 0.01 && $d2 > $v1 + 0.01 && $d1 < $v2 - 0.01} {
      incr intruders
    }
  }
  check "halo $key" [expr {$covered && $intruders == 0}] \
    [format "%.0f um on the %s pin edge, %.0f um elsewhere: %s, %d cells inside" $macro_halo_pins $edge \
      $macro_halo_side [expr {$covered ? "blocked" : "no blockage"}] $intruders]
}

# Check that each port group sits on its edge
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names $bterm
        break
      }
    }
  }
  return $names
}
foreach {edge patterns} [list west $pins_west east $pins_east north $pins_north] {
  set ports [port_names $patterns]
  set wrong {}
  foreach bterm $ports {
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    lassign [box_microns $pin_box] p1 q1 p2 q2
    switch $edge {
      west { set ok [expr {[near $p1 $die_left] && $q1 > [lindex $outline(u_bulk_main) 3] && $q2 < [lindex $outline(u_bulk_div) 1]}] }
      east { set ok [near $p2 $die_right] }
      north { set ok [near $q2 $die_top] }
    }
    if {!$ok} {
      lappend wrong [$bterm getName]
    }
  }
  check "pins $edge" [expr {[llength $ports] > 0 && ![llength $wrong]}] \
    "[llength $ports] ports, [llength $wrong] off the edge [lrange $wrong 0 4]"
}

# Check the routing layers
set layers_ok [expr {$min_signal_layer eq "Metal1" && $max_signal_layer eq "TopMetal1"}]
set def_channel [open $def_file]
set top_metal_lines 0
# A routed DEF names every layer in its clock rule, which draws nothing
set in_rules 0
while {[gets $def_channel line] >= 0} {
  if {[string match "NONDEFAULTRULES *" $line]} {
    set in_rules 1
  } elseif {[string match "END NONDEFAULTRULES*" $line]} {
    set in_rules 0
  }
  if {$in_rules} {
    continue
  }
  foreach layer $forbidden_layers {
    if {[string first $layer $line] >= 0} {
      incr top_metal_lines
    }
  }
}
close $def_channel
check "routing layers" [expr {$layers_ok && $top_metal_lines == 0}] \
  "signals on $min_signal_layer to $max_signal_layer, $top_metal_lines DEF lines on $forbidden_layers"

# Check that every flop but the controllers' is a scan flop
# A spare flop whose clock is still tied (to a spare_* tie net) is unused
# and belongs in no chain. A spare flop that a change has wired to a clock
# counts as any other.
set plain {}
set controller {}
set scan_flops {}
set unused_spares {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] && $master_name in $scan_cells} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL" && [string match spare_* [$clock_net getName]]} {
      lappend unused_spares [$inst getName]
      continue
    }
  }
  if {[dict exists $scan_swap $master_name]} {
    if {[string match $scan_exclude_pattern [$inst getName]]} {
      lappend controller [$inst getName]
    } else {
      lappend plain [$inst getName]
    }
  } elseif {$master_name in $scan_cells} {
    lappend scan_flops $inst
  }
}
check "scan flops" [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, [llength $controller] controller flops, [llength $plain] other plain flops [lrange $plain 0 4],\
 [llength $unused_spares] unused spare flops"

# Follow a chain net through buffers and inverters to its next chain pin
# Timing repair may rebuild a scan path with an inverter pair, so each
# sink carries the parity of the inversions on its way.
proc chain_sinks {net} {
  set sinks {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lassign $current current parity
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match "${::scan_out_prefix}\\\[*" [$bterm getName]]} {
        lappend sinks [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$master_name in $::scan_cells && $pin eq "SCD"} {
        lappend sinks [list flop $inst $parity]
      } elseif {$master_name eq $::lockup_cell && $pin eq "D"} {
        lappend sinks [list latch $inst $parity]
      } elseif {$pin eq "A" && ([string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name])} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output $parity]
        }
      } elseif {$pin eq "A" && [string match sg13g2_inv_* $master_name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {1 - $parity}]]
        }
      }
    }
  }
  return $sinks
}

# Trace each chain from its scan input to its scan output
set lengths {}
set chained 0
set chains_ok 1
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set in_port [$block findBTerm "${scan_in_prefix}\[$chain\]"]
  if {$in_port eq "NULL"} {
    set chains_ok 0
    puts "  chain $chain: no port ${scan_in_prefix}\[$chain\]"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set ending ""
  set steps 0
  while {$net ne "NULL" && $steps < 1000000} {
    incr steps
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      set ending "net [$net getName] with [llength $sinks] chain pins"
      break
    }
    lassign [lindex $sinks 0] kind object parity
    if {$parity} {
      set ending "an odd number of inverters before [expr {$kind eq "port" ? $object : [$object getName]}]"
      break
    }
    if {$kind eq "port"} {
      set ending $object
      break
    }
    if {$kind eq "flop"} {
      incr length
      set net [[$object findITerm Q] getNet]
    } else {
      set net [[$object findITerm Q] getNet]
    }
  }
  set expected "${scan_out_prefix}\[$chain\]"
  if {$ending ne $expected} {
    set chains_ok 0
  }
  puts "  chain $chain: $length flops from [$in_port getName] to $ending"
  lappend lengths $length
  incr chained $length
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
check "scan chains" [expr {$chains_ok && [llength $lengths] == $scan_chain_count && $spread <= 1 \
  && $chained == [llength $scan_flops]}] \
  "[llength $lengths] chains of [lsort -unique -integer $lengths] flops, $chained of [llength $scan_flops] scan flops chained"

# Compare with the reference layout
# The reference goes into a database of its own, so that both layouts pass
# through the same DEF reader and compare in database units.
proc die_units {block} {
  set die [$block getDieArea]
  return "[$die xMin] [$die yMin] [$die xMax] [$die yMax] at [$block getDbUnitsPerMicron] per um"
}
proc macro_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set places [$inst getName] "[$inst getOrient] at [$inst getLocation]"
    }
  }
  return $places
}
proc blockage_boxes {block} {
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  return [lsort $boxes]
}
proc grid_shapes {block net_name} {
  set net [$block findNet $net_name]
  set shapes {}
  if {$net eq "NULL"} {
    return $shapes
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      lappend shapes "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  return [lsort $shapes]
}
proc pin_places {block supply} {
  set die [$block getDieArea]
  set places [dict create]
  foreach bterm [$block getBTerms] {
    if {([$bterm getSigType] in {POWER GROUND}) != $supply} {
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    if {![llength $shapes]} {
      dict set places [$bterm getName] unplaced
      continue
    }
    set bounds [$bterm getBBox]
    if {[$bounds xMin] == [$die xMin]} {
      set edge west
    } elseif {[$bounds xMax] == [$die xMax]} {
      set edge east
    } elseif {[$bounds yMax] == [$die yMax]} {
      set edge north
    } elseif {[$bounds yMin] == [$die yMin]} {
      set edge south
    } else {
      set edge inside
    }
    dict set places [$bterm getName] "$edge [join [lsort $shapes] {, }]"
  }
  return $places
}
proc compare_pins {name places reference} {
  set differ {}
  foreach port [lsort -dictionary -unique [concat [dict keys $places] [dict keys $reference]]] {
    if {![dict exists $reference $port]} {
      lappend differ "$port missing from the reference"
    } elseif {![dict exists $places $port]} {
      lappend differ "$port missing from the layout"
    } elseif {[dict get $places $port] ne [dict get $reference $port]} {
      lappend differ "$port [dict get $places $port], reference [dict get $reference $port]"
    }
  }
  set detail "[dict size $places] ports, [dict size $reference] in the reference, [llength $differ] differ"
  if {[llength $differ]} {
    append detail ": [join [lrange $differ 0 2] {; }]"
  }
  check $name [expr {[dict size $reference] > 0 && ![llength $differ]}] $detail
}
if {[info exists ::env(FLOORPLAN_REFERENCE)]} {
  set reference_file $::env(FLOORPLAN_REFERENCE)
  puts "comparing with $reference_file"

  # Read the reference into its own database
  set reference_block NULL
  set read_error "no such file"
  if {[file readable $reference_file]} {
    set reference_db [odb::dbDatabase_create]
    foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
      odb::read_lef $reference_db $lef
    }
    if {![catch {odb::read_def [$reference_db getTech] $reference_file} read_error]} {
      set read_error "no design in it"
      if {[$reference_db getChip] ne "NULL"} {
        set reference_block [[$reference_db getChip] getBlock]
      }
    }
  }

  if {$reference_block eq "NULL"} {
    check "reference layout" 0 "can't read $reference_file: $read_error"
  } else {
    # Compare the die
    set die [die_units $block]
    set reference_die [die_units $reference_block]
    check "reference die" [expr {$die eq $reference_die}] "{$die}, reference {$reference_die}"

    # Compare each macro by instance name
    set places [macro_places $block]
    set reference_places [macro_places $reference_block]
    foreach name [lsort -unique [concat [dict keys $places] [dict keys $reference_places]]] {
      if {![dict exists $reference_places $name]} {
        check "reference macro $name" 0 "[dict get $places $name], missing from the reference"
      } elseif {![dict exists $places $name]} {
        check "reference macro $name" 0 "missing, reference [dict get $reference_places $name]"
      } else {
        set place [dict get $places $name]
        set reference_place [dict get $reference_places $name]
        check "reference macro $name" [expr {$place eq $reference_place}] "$place, reference $reference_place"
      }
    }

    # Compare every signal port by name
    compare_pins "reference pins" [pin_places $block 0] [pin_places $reference_block 0]

    # Compare the supply ports where the reference has its grid
    # A floorplan is written before the power grid and has no supply ports,
    # so they are compared only against a later layout.
    set reference_supply [pin_places $reference_block 1]
    if {[dict size $reference_supply]} {
      compare_pins "reference supply pins" [pin_places $block 1] $reference_supply
    } else {
      puts "supply pins not compared: the reference has no power grid"
    }

    # Compare the halos and the power grid where they must be the same
    if {[info exists ::env(FLOORPLAN_REFERENCE_GRID)] && $::env(FLOORPLAN_REFERENCE_GRID)} {
      set halos [blockage_boxes $block]
      set reference_halos [blockage_boxes $reference_block]
      check "reference halos" [expr {[llength $reference_halos] && $halos eq $reference_halos}] \
        "[llength $halos] blockages, [llength $reference_halos] in the reference"
      foreach net {VDD VSS} {
        set shapes [grid_shapes $block $net]
        set reference_shapes [grid_shapes $reference_block $net]
        set differ 0
        foreach shape $shapes reference_shape $reference_shapes {
          if {$shape ne $reference_shape} {
            incr differ
          }
        }
        check "reference grid $net" [expr {[llength $reference_shapes] && !$differ}] \
          "[llength $shapes] shapes, [llength $reference_shapes] in the reference, $differ differ"
      }
    }
  }
}

# Close with the verdict
puts "floorplan_check: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
