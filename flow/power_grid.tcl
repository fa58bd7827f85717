# Power grid stage

source [file join [file dirname [info script]] common.tcl]
open_stage scan_swap

# Connect cell and macro supplies
# The SRAMs bring VDD!, VDDARRAY! and VSS! on Metal4, and both of their
# supplies join the core's VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw Metal5 straps over the rows
# Each strap runs midway between two rails, clear of the rails' via
# stacks, and stops at the macro halos, where the macro grid's straps lie.
# pdngen cannot take these straps into the core grid: parallel to the
# rails, they leave bands of rails that it reports as unconnected.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strap_layer [[$block getTech] findLayer Metal5]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {round($macro_halo_pins * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set nets [list [$block findNet VSS] [$block findNet VDD]]
set strap_half [expr {round($strap_m5_width * $dbu / 2.0)}]
set pitch [expr {round($strap_m5_pitch * $dbu)}]
set row_step [expr {round(3.78 * $dbu)}]
set straps 0
foreach net $nets offset [list 0 $row_step] {
  set wire [odb::dbSWire_create $net ROUTED]
  for {set y [expr {[$core yMin] + $row_step * 3 / 2 + $offset}]} {$y < [$core yMax] - $row_step} {incr y $pitch} {
    set start [$core xMin]
    set cuts {}
    foreach box $macro_boxes {
      lassign $box x1 y1 x2 y2
      if {$y + $strap_half > $y1 && $y - $strap_half < $y2} {
        lappend cuts [list $x1 $x2]
      }
    }
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut x1 x2
      if {$x1 - $start > $pitch} {
        odb::dbSBox_create $wire $strap_layer $start [expr {$y - $strap_half}] $x1 [expr {$y + $strap_half}] STRIPE
        incr straps
      }
      set start [expr {max($start, $x2)}]
    }
    if {[$core xMax] - $start > $pitch} {
      odb::dbSBox_create $wire $strap_layer $start [expr {$y - $strap_half}] [$core xMax] [expr {$y + $strap_half}] STRIPE
      incr straps
    }
  }
}
puts "drew $straps Metal5 straps over the rows"

# Build the core grid
# TopMetal1 straps carry the block's supply pins, where the chip grid on
# TopMetal2 lands on them. The rails join TopMetal1 by via stacks.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_tm1_width \
  -pitch $strap_tm1_pitch -offset $strap_tm1_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Build the macro grid
# Metal5 straps cross the SRAMs' Metal4 supply pins and meet the TopMetal1
# straps above.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro \
  -cells [list $bulk_macro $snapshot_macro] -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer Metal5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2.0}]
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

# Join the row straps to TopMetal1
define_pdn_grid -name row_straps -existing
add_pdn_connect -grid row_straps -layers {Metal5 TopMetal1}

pdngen

# Check every supply net
check_power_grid -net VDD
check_power_grid -net VSS

save_stage power_grid
write_def $results_dir/power_grid.def
