# Spare cell islands of the derivative

# Run at global level
# The procedures below share their tables as globals, so a source from
# inside a procedure is repeated at global level.
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}
source [file join [file dirname [info script]] spare_grid.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Check that no name is taken
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spare islands: instance [$inst getName] exists before the islands"
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    error "spare islands: net [$net getName] exists before the islands"
  }
}

# Sum the cell area before the spares
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Find each macro's pin edge and halo
# The pin edge is the side of the outline nearest the mean of the macro's
# signal pins.
set pin_halo [expr {round($macro_halo_pins * $dbu)}]
set side_halo [expr {round($macro_halo_side * $dbu)}]
set halos {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr pins
    }
  }
  if {!$pins} {
    error "spare islands: macro [$inst getName] has no signal pins"
  }
  set mean_x [expr {$sum_x / $pins}]
  set mean_y [expr {$sum_y / $pins}]
  set edges [list \
    south [expr {$mean_y - [$box yMin]}] north [expr {[$box yMax] - $mean_y}] \
    west [expr {$mean_x - [$box xMin]}] east [expr {[$box xMax] - $mean_x}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
  set grow [dict create west $side_halo south $side_halo east $side_halo north $side_halo]
  dict set grow $edge $pin_halo
  set halo [list [expr {[$box xMin] - [dict get $grow west]}] [expr {[$box yMin] - [dict get $grow south]}] \
    [expr {[$box xMax] + [dict get $grow east]}] [expr {[$box yMax] + [dict get $grow north]}]]
  lappend halos [list [$inst getName] $edge {*}$halo]
}

# Lay out the grid points
# A point on a macro or its halo moves beside the macro's pin edge.
set front [expr {round($spare_island_front * $dbu)}]
set points {}
set moved 0
foreach point [spare_island_points [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]] {
  set x [expr {round([lindex $point 0] * $dbu)}]
  set y [expr {round([lindex $point 1] * $dbu)}]
  foreach halo $halos {
    lassign $halo name edge x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    switch $edge {
      north { set y [expr {$y1 + $front}] }
      south { set y [expr {$y0 - $front}] }
      east { set x [expr {$x1 + $front}] }
      west { set x [expr {$x0 - $front}] }
    }
    puts [format "spare islands: point (%.2f, %.2f) on %s moves to (%.2f, %.2f)" \
      {*}$point $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr moved
    break
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  lappend points [list $x $y]
}
puts "spare islands: [llength $points] grid points, $moved moved beside a pin edge"

# Index the row segments by their lower edge
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Note the spans that cells, blockages and fences take in each row
# Placed cells are not yet legal, so a cell takes every row that its
# outline overlaps, and the spans of a row are kept in bins along it.
# Logic may give way to a spare in legalization, at a price. Blockages,
# fences and other spares may not.
set bin_width [expr {round(50.0 * $dbu)}]
proc take_box {kind x0 y0 x1 y1} {
  set core_y0 [$::core yMin]
  for {set y [expr {$core_y0 + (($y0 - $core_y0) / $::row_height) * $::row_height}]} {$y < $y1} {incr y $::row_height} {
    if {$y + $::row_height <= $y0 || ![dict exists $::rows $y]} {
      continue
    }
    for {set bin [expr {$x0 / $::bin_width}]} {$bin <= $x1 / $::bin_width} {incr bin} {
      dict lappend ::taken_$kind [list $y $bin] [list $x0 $x1]
    }
  }
}
set taken_logic [dict create]
set taken_hard [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    take_box logic [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take_box hard [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    take_box hard [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Mark the sites of a window of a row that spans of one kind cover
proc covered_sites {kind y low count} {
  set cover [lrepeat $count 0]
  set high [expr {$low + $count * $::site_width}]
  for {set bin [expr {$low / $::bin_width}]} {$bin <= $high / $::bin_width} {incr bin} {
    if {![dict exists [set ::taken_$kind] [list $y $bin]]} {
      continue
    }
    foreach span [dict get [set ::taken_$kind] [list $y $bin]] {
      lassign $span span_start span_end
      if {$span_end <= $low || $span_start >= $high} {
        continue
      }
      set first [expr {max(0, ($span_start - $low) / $::site_width)}]
      set last [expr {min($count - 1, ($span_end - 1 - $low) / $::site_width)}]
      for {set site $first} {$site <= $last} {incr site} {
        lset cover $site 1
      }
    }
  }
  return $cover
}

# Find the site nearest a point for a master, or ""
# A site's price is its distance from the point, along rows and columns,
# plus the width of logic that it covers, which legalization must move.
# Rows are tried nearest first, and the search ends where a row's own
# distance exceeds the best price.
set radius [expr {round($spare_island_search_radius * $dbu)}]
proc nearest_site {master point_x point_y} {
  set width [$master getWidth]
  set sites [expr {($width + $::site_width - 1) / $::site_width}]
  set order {}
  dict for {y segments} $::rows {
    set rise [expr {abs($y + $::row_height / 2 - $point_y)}]
    if {$rise <= $::radius} {
      lappend order [list $rise $y]
    }
  }
  set best ""
  set best_cost 0
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry rise y
    if {$best ne "" && $rise >= $best_cost} {
      break
    }
    foreach segment [dict get $::rows $y] {
      lassign $segment origin segment_end orient
      set low [expr {max($origin, $point_x - $::radius)}]
      set low [expr {$origin + (($low - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
      set count [expr {(min($segment_end, $point_x + $::radius) - $low) / $::site_width}]
      if {$count < $sites} {
        continue
      }
      set logic 0
      set hard 0
      set logic_sums {0}
      set hard_sums {0}
      foreach logic_site [covered_sites logic $y $low $count] hard_site [covered_sites hard $y $low $count] {
        lappend logic_sums [incr logic $logic_site]
        lappend hard_sums [incr hard $hard_site]
      }
      for {set site 0} {$site + $sites <= $count} {incr site} {
        if {[lindex $hard_sums [expr {$site + $sites}]] != [lindex $hard_sums $site]} {
          continue
        }
        set x [expr {$low + $site * $::site_width}]
        set overlap [expr {[lindex $logic_sums [expr {$site + $sites}]] - [lindex $logic_sums $site]}]
        set cost [expr {abs($x + $width / 2 - $point_x) + $rise + $overlap * $::site_width}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $x $y $orient]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

# Put a cell on the site nearest a point
proc place_cell {name master point_x point_y} {
  set site [nearest_site $master $point_x $point_y]
  if {$site eq ""} {
    error [format "spare islands: no site for %s within %.1f um of (%.2f, %.2f)" $name \
      $::spare_island_search_radius [expr {double($point_x) / $::dbu}] [expr {double($point_y) / $::dbu}]]
  }
  lassign $site x y orient
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  take_box hard $x $y [expr {$x + [$master getWidth]}] [expr {$y + $::row_height}]
  return $inst
}

# Build each island: gates from the widest, then the ties
# Each tie cell takes at most the fanout limit of inputs of its polarity,
# in order along the row, and stands near the middle of them.
set listing [open $results_dir/spare_islands.txt w]
puts $listing "# island point_x_um point_y_um cell master x_um y_um"
set gate_names {}
set tie_names {}
set net_names {}
set spare_count 0
set spare_area 0.0
set island_cells [spare_island_cells]
for {set number 0} {$number < [llength $points]} {incr number} {
  lassign [lindex $points $number] point_x point_y
  set island [format "spare_i%02d" $number]

  set gates {}
  set counts [dict create]
  foreach cell $island_cells {
    lassign $cell kind master_name
    if {[string match tie* $kind]} {
      continue
    }
    dict incr counts $kind
    lappend gates [list ${island}_$kind[expr {[dict get $counts $kind] - 1}] $kind [$db findMaster $master_name]]
  }
  set gates [lsort -integer -decreasing -command {apply {{a b} {
    expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}
  }}} $gates]

  set placed {}
  set pins [dict create low {} high {}]
  foreach gate $gates {
    lassign $gate name kind master
    set inst [place_cell $name $master $point_x $point_y]
    lappend placed $inst
    if {$kind ni $spare_island_free_kinds} {
      lappend gate_names $name
    }
    lassign [spare_island_inputs $kind $master] low high
    foreach polarity {low high} terms [list $low $high] {
      foreach term $terms {
        dict lappend pins $polarity [$inst findITerm $term]
      }
    }
  }

  foreach {polarity tie_master tie_port} [list low $spare_island_tie_low $spare_island_tie_low_port \
      high $spare_island_tie_high $spare_island_tie_high_port] {
    set master [$db findMaster $tie_master]
    set terms [lsort -integer -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} [dict get $pins $polarity]]
    for {set group 0} {$group * $fanout_limit < [llength $terms]} {incr group} {
      set members [lrange $terms [expr {$group * $fanout_limit}] [expr {($group + 1) * $fanout_limit - 1}]]
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set tie [place_cell ${island}_tie$polarity$group $master \
        [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
      lappend placed $tie
      lappend tie_names [$tie getName]
      set net [odb::dbNet_create $block ${island}_$polarity$group]
      [$tie findITerm $tie_port] connect $net
      foreach iterm $members {
        $iterm connect $net
      }
      lappend net_names [$net getName]
    }
  }

  foreach inst $placed {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $listing [format "%s %.2f %.2f %s %s %.2f %.2f" $island [expr {double($point_x) / $dbu}] \
      [expr {double($point_y) / $dbu}] [$inst getName] [$master getName] [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}]]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr spare_count
  }
}
close $listing

# Keep the gates, ties and tie nets from repair
set_dont_touch [get_cells $gate_names]
set_dont_touch [get_cells $tie_names]
set_dont_touch [get_nets $net_names]

# Connect the supplies of the new cells
global_connect

# Report the islands against the cells before them
puts [format "spare islands: %d cells in %d islands, %.1f um2, %.2f%% of the %.0f um2 of cells before them" \
  $spare_count [llength $points] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts "spare islands: wrote $results_dir/spare_islands.txt"
record_cells scan_stitch spares
