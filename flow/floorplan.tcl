# Floorplan stage

source [file join [file dirname [info script]] common.tcl]
open_stage setup

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# Sum the cell and macro area
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[dict exists $scan_swap $name] && ![string match $scan_exclude_pattern [$inst getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_swap $name]]
    set scan_growth [expr {$scan_growth + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
  }
}
puts [format "netlist cells %.0f um2, scan flops add %.0f um2, macros %.0f um2" \
  $cell_area $scan_growth $macro_area]

# Add the area of the spare islands
# The islands are made after the scan stitch, so the netlist has none of
# them. Their count follows the core, and is taken on a core of the cells
# and macros alone at the die's aspect, since the grid changes its count
# only in steps of its pitch.
set spare_area 0.0
if {[info exists spare_islands] && $spare_islands} {
  source $project_dir/flow/spare_grid.tcl
  set estimate_area [expr {(($cell_area + $scan_growth) * $repair_allowance * $final_growth + $macro_area) \
    / $core_utilization}]
  set estimate_height [expr {sqrt($estimate_area / $die_aspect)}]
  set estimate_box [list $core_margin_x $core_margin_y [expr {$core_margin_x + $die_aspect * $estimate_height}] \
    [expr {$core_margin_y + $estimate_height}]]
  lassign [spare_island_need $estimate_box] spare_count island_area
  set spare_area [expr {$spare_count * $island_area}]
  puts [format "spare islands %d of %.1f um2 add %.0f um2" $spare_count $island_area $spare_area]
}

# Size the die for the target utilization and aspect
# The die height solves (aspect * height - 2 * margin_x) *
# (height - 2 * margin_y) = core area, then snaps to rows and sites.
set placed_area [expr {($cell_area + $scan_growth) * $repair_allowance * $final_growth + $spare_area + $macro_area}]
set core_area [expr {$placed_area / $core_utilization}]
set linear [expr {2 * $die_aspect * $core_margin_y + 2 * $core_margin_x}]
set constant [expr {4 * $core_margin_x * $core_margin_y - $core_area}]
set die_height_estimate [expr {($linear + sqrt($linear * $linear - 4 * $die_aspect * $constant)) / (2 * $die_aspect)}]
set core_height [expr {round(($die_height_estimate - 2 * $core_margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_width [expr {round(($die_aspect * $die_height - 2 * $core_margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]

# Take the die of another layout instead, where the settings name one
# The macros and pins are placed from the die alone, so they come out
# where that layout has them.
if {$outline_def ne ""} {
  set source [open $outline_def]
  set text [read $source]
  close $source
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]
      || ![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> width_units height_units]} {
    error "no units or die area in $outline_def"
  }
  set die_width [expr {$width_units / double($def_units)}]
  set die_height [expr {$height_units / double($def_units)}]
  set core_width [expr {$die_width - 2 * $core_margin_x}]
  set core_height [expr {$die_height - 2 * $core_margin_y}]
  puts [format "die taken from %s" $outline_def]
}
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

# Make the die and rows
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] \
    [expr {$core_margin_y + $core_height}]]

# Make tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Find the macros by master and name
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]
foreach {key kind vertical horizontal orient} $macro_placement {
  set master [expr {$kind eq "bulk" ? $bulk_macro : $snapshot_macro}]
  set master_cell [[ord::get_db] findMaster $master]
  set match {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match *${key}* [$inst getName]]} {
      lappend match $inst
    }
  }
  if {[llength $match] != 1} {
    error "expected one $master named *${key}*, found [llength $match]"
  }
  set macro($key) [lindex $match 0]
  set width($key) [expr {[$master_cell getWidth] / double($dbu)}]
  set height($key) [expr {[$master_cell getHeight] / double($dbu)}]
}

# Find the snapshot macros of each east corner
# The block has a pair in each corner. Where the settings name one macro
# for each, it holds both halves of its branch's ping-pong.
set snapshot_keys [dict create south {} north {}]
foreach {key kind vertical horizontal orient} $macro_placement {
  if {$kind eq "snapshot"} {
    dict lappend snapshot_keys $vertical $key
    set planned_orient($key) $orient
  }
}
set snapshot_single [expr {[llength [dict get $snapshot_keys south]] == 1 && [llength [dict get $snapshot_keys north]] == 1}]

# Check that the north row fits
# The row is the 2P macro, the channel and the snapshot pair or macro.
if {$snapshot_single} {
  set snap_south [dict get $snapshot_keys south]
  set snap_north [dict get $snapshot_keys north]
  set row_length [expr {$width(u_bulk_div) + $macro_channel_min + $width($snap_north)}]
  if {$row_length > $core_width} {
    error [format "north macro row %.2f um does not fit a %.2f um core" $row_length $core_width]
  }
  set snapshot_standing 0
} else {
  set row_length [expr {$width(u_bulk_div) + $macro_channel_min + $width(u_snap_div0) + $snapshot_pair_gap + $width(u_snap_div1)}]
  set snapshot_standing [expr {$row_length > $core_width}]
}
puts [format "north macro row %.2f um in a %.2f um core" $row_length $core_width]

# Snap a coordinate to the site grid
proc snap {value} {
  return [expr {round($value / 0.48) * 0.48}]
}

# Place the 2P macros in the west corners
place_macro -macro_name [$macro(u_bulk_main) getName] -orientation MX -exact \
  -location [list $core_left $core_bottom]
place_macro -macro_name [$macro(u_bulk_div) getName] -orientation R0 -exact \
  -location [list $core_left [expr {$core_top - $height(u_bulk_div)}]]

# Place the snapshot macros in the east corners
# A single macro in each corner faces its pins to the centre. A pair that
# does not fit in the north row stands turned in its corner, pins facing
# west, the two 10 um apart along the edge.
if {$snapshot_single} {
  set east_x [expr {$core_right - $width($snap_south)}]
  place_macro -macro_name [$macro($snap_south) getName] -orientation $planned_orient($snap_south) -exact \
    -location [list $east_x $core_bottom]
  set east_x [expr {$core_right - $width($snap_north)}]
  place_macro -macro_name [$macro($snap_north) getName] -orientation $planned_orient($snap_north) -exact \
    -location [list $east_x [expr {$core_top - $height($snap_north)}]]
} elseif {!$snapshot_standing} {
  set east_x [expr {$core_right - $width(u_snap_main1)}]
  set west_x [snap [expr {$east_x - $snapshot_pair_gap - $width(u_snap_main0)}]]
  place_macro -macro_name [$macro(u_snap_main0) getName] -orientation MX -exact \
    -location [list $west_x $core_bottom]
  place_macro -macro_name [$macro(u_snap_main1) getName] -orientation MX -exact \
    -location [list $east_x $core_bottom]
  place_macro -macro_name [$macro(u_snap_div0) getName] -orientation R0 -exact \
    -location [list $west_x [expr {$core_top - $height(u_snap_div0)}]]
  place_macro -macro_name [$macro(u_snap_div1) getName] -orientation R0 -exact \
    -location [list $east_x [expr {$core_top - $height(u_snap_div1)}]]
} else {
  puts "snapshot pairs stand turned in the east corners"
  set east_x [expr {$core_right - $height(u_snap_main1)}]
  set west_x [snap [expr {$east_x - $macro_channel_min - $height(u_snap_main0)}]]
  place_macro -macro_name [$macro(u_snap_main0) getName] -orientation R90 -exact \
    -location [list $west_x $core_bottom]
  place_macro -macro_name [$macro(u_snap_main1) getName] -orientation MXR90 -exact \
    -location [list $east_x $core_bottom]
  place_macro -macro_name [$macro(u_snap_div0) getName] -orientation R90 -exact \
    -location [list $west_x [expr {$core_top - $width(u_snap_div0)}]]
  place_macro -macro_name [$macro(u_snap_div1) getName] -orientation MXR90 -exact \
    -location [list $east_x [expr {$core_top - $width(u_snap_div1)}]]
}

# Read back the macro outlines
foreach key [array names macro] {
  set box [$macro($key) getBBox]
  set outline($key) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  $macro($key) setPlacementStatus FIRM
}

# Keep cells off the halos
# The halo is 20 um on the pin edge and 10 um on the other edges that face
# logic. Edges on the core boundary need none.
proc halo_box {box pin_edge} {
  lassign $box x1 y1 x2 y2
  set side $::macro_halo_side
  set pins $::macro_halo_pins
  set left [expr {$pin_edge eq "west" ? $pins : $side}]
  set right [expr {$pin_edge eq "east" ? $pins : $side}]
  set below [expr {$pin_edge eq "south" ? $pins : $side}]
  set above [expr {$pin_edge eq "north" ? $pins : $side}]
  return [list [expr {max($x1 - $left, $::core_left)}] [expr {max($y1 - $below, $::core_bottom)}] \
    [expr {min($x2 + $right, $::core_right)}] [expr {min($y2 + $above, $::core_top)}]]
}
proc pin_edge {inst} {
  switch [$inst getOrient] {
    R0 { return south }
    MX { return north }
    R90 { return west }
    MXR90 { return east }
    R180 { return north }
    MY { return south }
    R270 { return east }
    MYR90 { return west }
  }
}
foreach key [lsort [array names macro]] {
  set halo($key) [halo_box $outline($key) [pin_edge $macro($key)]]
  create_blockage -region $halo($key) -inst [$macro($key) getName]
}

# Close the gap inside each snapshot pair
if {!$snapshot_single && !$snapshot_standing} {
  create_blockage -region [list [lindex $outline(u_snap_main0) 2] $core_bottom \
    [lindex $outline(u_snap_main1) 0] [lindex $halo(u_snap_main1) 3]]
  create_blockage -region [list [lindex $outline(u_snap_div0) 2] [lindex $halo(u_snap_div1) 1] \
    [lindex $outline(u_snap_div1) 0] $core_top]
}

# Cut the rows under the macros and their side halos
# Rails of rows that run up to a macro would short to its Metal1
# obstruction.
cut_rows -halo_width_x $macro_halo_side -halo_width_y $macro_halo_side

# Place pins evenly along a stretch of one edge
proc place_edge_pins {patterns edge begin end layer} {
  set ports {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    if {![llength $group]} {
      error "no port matches $pattern"
    }
    set group [lsort -dictionary $group]
    lappend ports {*}$group
  }
  set pitch [expr {($end - $begin) / double([llength $ports])}]
  set position [expr {$begin + $pitch / 2.0}]
  foreach port $ports {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $::die_width $position] }
      north { set location [list $position $::die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set ::pin_position($port) $position
    set position [expr {$position + $pitch}]
  }
  puts [format "placed %d pins on the %s edge at %.2f um pitch" [llength $ports] $edge $pitch]
}

# Place converter pins on the west between the 2P macros
place_edge_pins $pins_west west [lindex $halo(u_bulk_main) 3] [lindex $halo(u_bulk_div) 1] \
  $pin_layer_horizontal

# Place demodulator pins on the east between the snapshot macros
if {$snapshot_single} {
  place_edge_pins $pins_east east [lindex $halo($snap_south) 3] [lindex $halo($snap_north) 1] \
    $pin_layer_horizontal
} else {
  place_edge_pins $pins_east east [lindex $halo(u_snap_main1) 3] [lindex $halo(u_snap_div1) 1] \
    $pin_layer_horizontal
}

# Place ring, test, clock and reset pins in the north channel
# The north pins keep to the middle of the channel, clear of the halos.
set channel_left [lindex $halo(u_bulk_div) 2]
if {$snapshot_single} {
  set channel_right [lindex $halo($snap_north) 0]
} else {
  set channel_right [lindex $halo(u_snap_div0) 0]
}
set north_span [expr {min($channel_right - $channel_left, [llength [get_ports $pins_north]] * $pin_pitch_north)}]
set channel_middle [expr {($channel_left + $channel_right) / 2.0}]
place_edge_pins $pins_north north [expr {$channel_middle - $north_span / 2.0}] \
  [expr {$channel_middle + $north_span / 2.0}] $pin_layer_vertical

# Fence the clock controllers next to their clock pins
proc fence_instances {name pattern x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members [find_insts $pattern]
  if {![llength $members]} {
    puts "no instance matches $pattern, no fence $name"
    return
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "fenced %d instances of %s in {%.1f %.1f %.1f %.1f}" [llength $members] $pattern $x1 $y1 $x2 $y2]
}
lassign $occ_region_size fence_width fence_height
set fence_x [expr {min(max($pin_position(clk_core) - $fence_width / 2.0, $channel_left), $channel_right - $fence_width)}]
fence_instances occ_core $occ_core_pattern $fence_x [expr {$core_top - $fence_height}] \
  [expr {$fence_x + $fence_width}] $core_top
set fence_y [expr {$pin_position(clk_adc) - $fence_height / 2.0}]
fence_instances occ_adc $occ_adc_pattern $core_left $fence_y \
  [expr {$core_left + $fence_width}] [expr {$fence_y + $fence_height}]

# Fence the ring clock mux beside the clk_core controller
lassign $ring_mux_region_size mux_width mux_height
set mux_x [expr {$fence_x + $fence_width}]
fence_instances ring_mux $ring_mux_pattern $mux_x [expr {$core_top - $mux_height}] \
  [expr {$mux_x + $mux_width}] $core_top

# Record the outline
puts [format "utilization planned %.1f%% of a %.0f um2 core" [expr {100.0 * $placed_area / ($core_width * $core_height)}] [expr {$core_width * $core_height}]]

save_stage floorplan
write_def $results_dir/floorplan.def
