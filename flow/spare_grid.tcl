# Spare island grid of the four-SRAM derivative

# Island grid
# The islands stand in 13 columns from the core's west edge to its east
# edge, 143.84 um apart on the derivative's 1726.08 x 1141.56 um core.
# Points lie 430 um apart in a column, every other column is shifted by
# 215 um, and the pattern is centred on the core's height, so that even
# columns hold points 33.28, 463.28 and 893.28 um above the core's lower
# edge and odd columns 248.28, 678.28 and 1108.28 um: 39 points. Inside
# the core each point serves a diamond of (215 + 143.84) / 2 = 179.4 um
# along rows and columns.
# Eight points fall on a macro or its halo, three on the south 2P macro,
# two on the north one and three on the snapshot macros. They move beside
# the macro's pin edge, where they serve its read and write registers. The
# farthest logic cell then lies 184.9 um from a point, in the channel
# corners beside the 2P macros' side halos, and the spread of the islands
# takes that to 190.6 um on the routed layout. The count depends on the
# core alone, and stays 39 for core heights of 1,075 to 1,290 um.
# Staggered grids of 36 points or fewer, the most that release 1.4's mix
# allows under the cap, leave logic cells of this floorplan more than
# 190 um from every point.
set spare_island_columns 13
set spare_island_pitch 430.0

# Distance of a moved point from the halo of its macro's pin edge
# The island's nearest rows then stand clear of the halo.
set spare_island_front 8.0

# Cells of one island, as kind, master and count
# The derivative has release 1.2's output hold and release 1.4.1's
# first-snapshot rule in its logic, so the mix keeps one cell of each of
# release 1.4's kinds, and the area of a second multiplexer goes to the
# three more islands that the distance needs. An island is 43.2 um of row
# and 163.30 um2 with its three tie cells. The 39 islands take 468 cells
# and 6,368.5 um2, 0.93% of the 686,046 um2 of the routed layout's other
# cells, under the cap of 1%.
set spare_island_mix {
  mux2  sg13g2_mux2_1    1
  inv   sg13g2_inv_1     1
  buf   sg13g2_buf_1     1
  nand2 sg13g2_nand2_1   1
  nor2  sg13g2_nor2_1    1
  aoi21 sg13g2_a21oi_1   1
  oai21 sg13g2_o21ai_1   1
  xor2  sg13g2_xor2_1    1
  flop  sg13g2_sdfrbpq_1 1
}

# Kinds kept free of dont_touch
# The tree builder stops on a dont_touch flop (ODB-0370), so the flops
# stay free, and their tie nets hold them.
set spare_island_free_kinds {flop}

# Inputs tied high, by kind
# The flop's reset is tied high to hold it out of reset, and its clock,
# data, scan data and scan enable low. The NAND2 and AOI21 inputs join the
# reset, so that 16 inputs go low on two tie cells and 6 high on one,
# where release 1.4's rule of all gate inputs low needs a third tie low.
set spare_island_high_pins {
  flop  RESET_B
  nand2 {A B}
  aoi21 {A1 A2 B1}
}
set spare_island_tie_low sg13g2_tielo
set spare_island_tie_low_port L_LO
set spare_island_tie_high sg13g2_tiehi
set spare_island_tie_high_port L_HI

# Search radius around a point
set spare_island_search_radius 60.0

# Grid points of a core box, in um
proc spare_island_points {x0 y0 x1 y1} {
  set columns $::spare_island_columns
  set step [expr {$::spare_island_pitch / 2.0}]
  set steps [expr {int(($y1 - $y0) / $step)}]
  set first [expr {$y0 + ($y1 - $y0 - $steps * $step) / 2.0}]
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x0 + ($x1 - $x0) * $column / double($columns - 1)}]
    for {set index [expr {$column % 2}]} {$index <= $steps} {incr index 2} {
      lappend points [list $x [expr {$first + $index * $step}]]
    }
  }
  return $points
}

# Count and area of the islands of a core box, as {count um2}
proc spare_island_need {box} {
  return [list [llength [spare_island_points {*}$box]] [spare_island_area]]
}

# Signal inputs of an island's cell of one kind, split into low and high
proc spare_island_inputs {kind master} {
  set high_pins {}
  if {[dict exists $::spare_island_high_pins $kind]} {
    set high_pins [dict get $::spare_island_high_pins $kind]
  }
  set low {}
  set high {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getName] in $high_pins} {
      lappend high [$mterm getName]
    } else {
      lappend low [$mterm getName]
    }
  }
  return [list $low $high]
}

# Cells of one island as kind and master, ties last
# A tie cell drives at most the kit's fanout limit.
proc spare_island_cells {} {
  set db [ord::get_db]
  set cells {}
  set low_count 0
  set high_count 0
  foreach {kind master_name count} $::spare_island_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare grid: no master $master_name"
    }
    lassign [spare_island_inputs $kind $master] low high
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $kind $master_name]
      incr low_count [llength $low]
      incr high_count [llength $high]
    }
  }
  for {set index 0} {$index * $::fanout_limit < $low_count} {incr index} {
    lappend cells [list tielow $::spare_island_tie_low]
  }
  for {set index 0} {$index * $::fanout_limit < $high_count} {incr index} {
    lappend cells [list tiehigh $::spare_island_tie_high]
  }
  return $cells
}

# Area of one island with its ties, in um2
proc spare_island_area {} {
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set area 0.0
  foreach cell [spare_island_cells] {
    set master [$db findMaster [lindex $cell 1]]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}
