# Spare cell islands on the routed layout

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spare_settings.tcl]
set base_dir [flow_path SPARE_BASE $project_dir/build/eco/flow]

# Open the routed layout of the start
set_thread_count $threads
read_db $base_dir/eco.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "spares: opened $base_dir/eco.odb with [llength [$block getInsts]] instances"

# Islands of this run
# SPARE_ISLANDS=one places only the island nearest the core's centre, for
# the trial of one island. The mix can drop kinds by SPARE_LEAVE_OUT.
set island_choice [expr {[info exists ::env(SPARE_ISLANDS)] ? $::env(SPARE_ISLANDS) : "grid"}]
set leave_out [expr {[info exists ::env(SPARE_LEAVE_OUT)] ? $::env(SPARE_LEAVE_OUT) : ""}]

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# Find the macros and the areas kept clear around them
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set halo [expr {round(max($macro_halo_pins, $macro_halo_side) * $dbu)}]
proc near_macro {x0 y0 x1 y1 margin} {
  foreach box $::macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x1 > $mx0 - $margin && $x0 < $mx1 + $margin && $y1 > $my0 - $margin && $y0 < $my1 + $margin} {
      return 1
    }
  }
  return 0
}

# Lay out the grid points
set pitch_x [expr {round($spare_pitch_x * $dbu)}]
set pitch_y [expr {round($spare_pitch_y * $dbu)}]
set point_clearance [expr {round($spare_macro_clearance * $dbu)}]
set grid_points {}
set row_index 0
for {set y [expr {$core_y0 + round($spare_offset_y * $dbu)}]} {$y < $core_y1 + $pitch_y / 2} {incr y $pitch_y} {
  set shift [expr {($row_index % 2) ? $pitch_x / 2 : 0}]
  set first [expr {$core_x0 + round($spare_offset_x * $dbu) + $shift}]
  while {$first - $pitch_x >= $core_x0 - $pitch_x / 2} {
    incr first -$pitch_x
  }
  for {set x $first} {$x < $core_x1 + $pitch_x / 2} {incr x $pitch_x} {
    set px [expr {min(max($x, $core_x0), $core_x1)}]
    set py [expr {min($y, $core_y1)}]
    if {![near_macro $px $py $px $py $point_clearance]} {
      lappend grid_points [list $px $py]
    }
  }
  incr row_index
}
if {$island_choice eq "one"} {
  set centre_x [expr {($core_x0 + $core_x1) / 2}]
  set centre_y [expr {($core_y0 + $core_y1) / 2}]
  set grid_points [lrange [lsort -real -index 0 [lmap point $grid_points {
    list [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}] $point
  }]] 0 0]
  set grid_points [list [lindex $grid_points 0 1]]
}
puts "spares: [llength $grid_points] islands"

# Index the rows by their lower edge
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Note the spans that cells other than fill take in each row
set taken [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# Note the spans under other nets' Metal1 and Via1 shapes
# A shape blocks every row whose inside it overlaps, widened by the
# clearance. Vias count by their whole outline.
set clearance [expr {round($spare_shape_clearance * $dbu)}]
set blocked_shapes 0
proc block_shape {box} {
  set y0 [$box yMin]
  set y1 [$box yMax]
  set first [expr {$::core_y0 + (($y0 - $::core_y0) / $::row_height) * $::row_height}]
  for {set y $first} {$y < $y1} {incr y $::row_height} {
    if {$y1 > $y && $y0 < $y + $::row_height} {
      dict lappend ::taken $y [list [expr {[$box xMin] - $::clearance}] [expr {[$box xMax] + $::clearance}]]
    }
  }
  incr ::blocked_shapes
}
# Note also the spans under other nets' Metal2, which a pin needs free
# above it for its via, widened by the Metal2 spacing and half a via pad.
set metal2_spans [dict create]
set metal2_clearance [expr {round($spare_access_clearance * $dbu)}]
proc block_metal2 {box} {
  set y0 [$box yMin]
  set y1 [$box yMax]
  set first [expr {$::core_y0 + (($y0 - $::core_y0) / $::row_height) * $::row_height}]
  for {set y $first} {$y < $y1} {incr y $::row_height} {
    if {$y1 > $y && $y0 < $y + $::row_height} {
      dict lappend ::metal2_spans $y [list [expr {[$box xMin] - $::metal2_clearance}] [expr {[$box xMax] + $::metal2_clearance}]]
    }
  }
}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set items [odb::dbWireShapeItr]
  $items begin $wire
  while {[$items next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      if {[lindex $layers 0] in $spare_shape_layers} {
        block_shape [$shape getBox]
      }
      if {"Metal2" in $layers} {
        block_metal2 [$shape getBox]
      }
    } elseif {[[$shape getTechLayer] getName] in $spare_shape_layers} {
      block_shape [$shape getBox]
    } elseif {[[$shape getTechLayer] getName] eq "Metal2"} {
      block_metal2 [$shape getBox]
    }
  }
}
puts "spares: $blocked_shapes Metal1 and Via1 shapes of other nets block sites"

# Free runs of sites in a row between x0 and x1
proc free_runs {y x0 x1} {
  set row [dict get $::rows $y]
  set origin [[$row getBBox] xMin]
  set row_end [[$row getBBox] xMax]
  set x0 [expr {max($x0, $origin)}]
  set x1 [expr {min($x1, $row_end)}]
  set spans {}
  if {[dict exists $::taken $y]} {
    set spans [lsort -integer -index 0 [dict get $::taken $y]]
  }
  set runs {}
  set start [expr {$origin + (($x0 - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
  foreach span $spans {
    lassign $span span_start span_end
    if {$span_end <= $start} {
      continue
    }
    if {$span_start >= $x1} {
      break
    }
    set end [expr {$origin + (($span_start - $origin) / $::site_width) * $::site_width}]
    if {$end > $start} {
      lappend runs [list $start [expr {min($end, $x1)}]]
    }
    set start [expr {max($start, $origin + (($span_end - $origin + $::site_width - 1) / $::site_width) * $::site_width)}]
  }
  if {$x1 > $start} {
    lappend runs [list $start [expr {$origin + (($x1 - $origin) / $::site_width) * $::site_width}]]
  }
  return $runs
}

# Spans of a master's signal pins on Metal1, from its left edge
proc pin_spans {master} {
  if {[info exists ::pin_span_cache([$master getName])]} {
    return $::pin_span_cache([$master getName])
  }
  set spans {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT" && ![string match *tie* [$master getName]]} {
      continue
    }
    set low ""
    set high ""
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal1"} {
          continue
        }
        if {$low eq "" || [$box xMin] < $low} {
          set low [$box xMin]
        }
        if {$high eq "" || [$box xMax] > $high} {
          set high [$box xMax]
        }
      }
    }
    lappend spans [list $low $high]
  }
  set ::pin_span_cache([$master getName]) $spans
  return $spans
}

# Whether every pin of a cell at x in row y has a free Metal2 track above
proc pins_reachable {master x y} {
  set blocked {}
  if {[dict exists $::metal2_spans $y]} {
    set blocked [dict get $::metal2_spans $y]
  }
  foreach span [pin_spans $master] {
    lassign $span low high
    set free 0
    for {set point [expr {$x + $low + 100}]} {$point <= $x + $high - 100} {incr point 20} {
      set covered 0
      foreach block $blocked {
        if {$point >= [lindex $block 0] && $point <= [lindex $block 1]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        set free 1
        break
      }
    }
    if {!$free} {
      return 0
    }
  }
  return 1
}

# Place a cell on the free sites nearest a point, or return ""
set radius [expr {round($spare_search_radius * $dbu)}]
proc nearest_site {master gx gy} {
  set width [$master getWidth]
  set best ""
  set best_cost 0
  dict for {y row} $::rows {
    if {abs($y + $::row_height / 2 - $gy) > $::radius} {
      continue
    }
    if {[near_macro [expr {$gx - $::radius}] $y [expr {$gx + $::radius}] [expr {$y + $::row_height}] $::halo]} {
      set limit_runs 1
    } else {
      set limit_runs 0
    }
    foreach run [free_runs $y [expr {$gx - $::radius}] [expr {$gx + $::radius}]] {
      lassign $run start end
      if {$end - $start < $width} {
        continue
      }
      for {set x $start} {$x + $width <= $end} {incr x $::site_width} {
        set cost [expr {abs($x + $width / 2 - $gx) + abs($y + $::row_height / 2 - $gy)}]
        if {$best ne "" && $cost >= $best_cost} {
          continue
        }
        if {$limit_runs && [near_macro $x $y [expr {$x + $width}] [expr {$y + $::row_height}] $::halo]} {
          continue
        }
        if {![pins_reachable $master $x $y]} {
          continue
        }
        set best [list $x $y]
        set best_cost $cost
      }
    }
  }
  return $best
}

# Index the fill cells by row
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    dict lappend fill_rows [[$inst getBBox] yMin] $inst
  }
}

# Take the fill cells under a new cell, and note what is left of them
set refill {}
set spare_spans [dict create]
proc clear_fill {x0 y x1} {
  if {![dict exists $::fill_rows $y]} {
    return
  }
  set kept {}
  foreach inst [dict get $::fill_rows $y] {
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
      lappend kept $inst
      continue
    }
    lappend ::refill [list [$box xMin] $y [$box xMax]]
    odb::dbInst_destroy $inst
  }
  dict set ::fill_rows $y $kept
}

# Put a cell at a site in the row's orientation
proc place_cell {name master x y} {
  clear_fill $x $y [expr {$x + [$master getWidth]}]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient [[dict get $::rows $y] getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend ::taken $y [list $x [expr {$x + [$master getWidth]}]]
  dict lappend ::spare_spans $y [list $x [expr {$x + [$master getWidth]}]]
  return $inst
}

# Build each island: gates from the widest, then the ties
set record [open $results_dir/spares.txt w]
puts $record "# island grid_x_um grid_y_um cell master x_um y_um"
set tie_nets {}
set spare_cells 0
set spare_area 0.0
set island_number 0
foreach point $grid_points {
  lassign $point gx gy
  set island [format "spare_i%02d" $island_number]
  incr island_number

  set cells {}
  foreach {kind master_name count} $spare_mix {
    if {$kind in $leave_out} {
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${island}_$kind$index [$db findMaster $master_name]]
    }
  }
  set cells [lsort -integer -decreasing -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
  }}} $cells]

  # Sort the inputs into low and high ties
  set low_pins {}
  set high_pins {}
  set placed {}
  foreach cell $cells {
    lassign $cell name master
    set site [nearest_site $master $gx $gy]
    if {$site eq ""} {
      error "spares: no free site for $name within $spare_search_radius um of the grid point"
    }
    set inst [place_cell $name $master {*}$site]
    lappend placed $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] in $spare_high_pins} {
        lappend high_pins $iterm
      } else {
        lappend low_pins $iterm
      }
    }
  }

  # Tie the inputs, at most the fanout limit on each tie cell
  # The inputs go to ties in order along the row, and each tie cell is
  # placed near the middle of its own inputs.
  foreach {polarity pins tie_master tie_port} [list low $low_pins $spare_tie_low $spare_tie_low_port \
      high $high_pins $spare_tie_high $spare_tie_high_port] {
    set master [$db findMaster $tie_master]
    set pins [lsort -integer -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $pins]
    for {set group 0} {$group * $fanout_limit < [llength $pins]} {incr group} {
      set members [lrange $pins [expr {$group * $fanout_limit}] [expr {($group + 1) * $fanout_limit - 1}]]
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set site [nearest_site $master [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
      if {$site eq ""} {
        error "spares: no free site for the tie cell ${island}_tie$polarity$group"
      }
      set tie [place_cell ${island}_tie$polarity$group $master {*}$site]
      lappend placed $tie
      set net [odb::dbNet_create $block ${island}_$polarity$group]
      [$tie findITerm $tie_port] connect $net
      foreach iterm $members {
        $iterm connect $net
      }
      lappend tie_nets [$net getName]
    }
  }

  foreach inst $placed {
    set master [$inst getMaster]
    set location [$inst getLocation]
    puts $record [format "%s %.2f %.2f %s %s %.2f %.2f" $island [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}] \
      [$inst getName] [$master getName] [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
    incr spare_cells
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
close $record
puts [format "spares: %d cells in %d islands, %.1f um2 with their ties" $spare_cells $island_number $spare_area]

# Fill what is left of the cleared fill cells
# Each cleared fill cell leaves its outline less the spares on it.
set fill_masters [lmap name $fill_cells {$db findMaster $name}]
set fill_number 0
foreach gap $refill {
  lassign $gap gap_start y gap_end
  set pieces [list [list $gap_start $gap_end]]
  foreach span [dict get $spare_spans $y] {
    lassign $span span_start span_end
    set cut {}
    foreach piece $pieces {
      lassign $piece piece_start piece_end
      if {$span_end <= $piece_start || $span_start >= $piece_end} {
        lappend cut $piece
        continue
      }
      if {$span_start > $piece_start} {
        lappend cut [list $piece_start $span_start]
      }
      if {$span_end < $piece_end} {
        lappend cut [list $span_end $piece_end]
      }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    lassign $piece x end
    while {$x < $end} {
      foreach master $fill_masters {
        if {$x + [$master getWidth] <= $end} {
          break
        }
      }
      set inst [odb::dbInst_create $block $master island_fill_$fill_number]
      incr fill_number
      $inst setOrient [[dict get $rows $y] getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
    }
  }
}
puts "spares: $fill_number fill cells close the cleared gaps"
global_connect
check_placement -verbose
lappend stage_order eco_output_hold spares
record_cells spares islands

# Write the placed islands and the nets to route
set listing [open $results_dir/spare_nets.txt w]
puts $listing [join $tie_nets "\n"]
close $listing
write_db $results_dir/spares_placed.odb
write_def $results_dir/spares_placed.def
puts "spares: wrote $results_dir/spares_placed.def with [llength $tie_nets] tie nets to route"
