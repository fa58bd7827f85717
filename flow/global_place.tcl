# Global placement stage

source [file join [file dirname [info script]] common.tcl]
open_stage power_grid

# Keep the constant nets whole
# Placement would buffer the single tie net of all flops without a reset
# across the die. The stitching step splits it into local tie cells.
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $tie_cells $master_name]} {
    set net [[$inst findITerm [dict get $tie_cells $master_name]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > $tie_fanout + 1} {
      $net setDoNotTouch 1
      puts "held constant net [$net getName] with [llength [$net getITerms]] pins"
    }
  }
}

# Fix the first registers of some input ports beside their pins
# The placer then draws the logic between pin and register to the pin,
# and the registers are freed again for legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pin_registers {}
if {[llength $pin_register_ports]} {
  set register_ports [get_ports $pin_register_ports]
} else {
  set register_ports {}
}
foreach port $register_ports {
  set bterm [$block findBTerm [get_full_name $port]]
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set inset [expr {round($pin_register_inset * $dbu)}]
  set offset 0
  foreach end [get_fanout -from $port -endpoints_only -flat] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $end]]]
    if {[$inst isFixed] || [lsearch -exact $pin_registers $inst] >= 0} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset - $width) - $offset}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $row_height)}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend pin_registers $inst
    incr offset $width
  }
}
if {[llength $pin_registers]} {
  puts "fixed [llength $pin_registers] registers beside the pins of $pin_register_ports"
}

# Fix the registers on the outputs of some macros beside their pins
# A read over two cycles has time to spare, so the placer would leave its
# register among its loads, far from the macro. Each register that a
# macro output drives stands in the pin's column just past the halo of
# the pin edge, in two rows, since the pins are closer than a flop is wide.
if {[info exists macro_register_cells]} {
  set halo [expr {round($macro_halo_pins * $dbu)}]
  set macro_registers 0
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ni $macro_register_cells} {
      continue
    }
    set box [$macro getBBox]
    set pins_north [expr {[$macro getOrient] in {MX R180}}]
    set outputs {}
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lassign [$iterm getAvgXY] found x y
        lappend outputs [list $iterm $x]
      }
    }
    set index 0
    foreach output [lsort -integer -index 1 $outputs] {
      lassign $output iterm pin_x
      foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {$inst eq $macro || ![[$inst getMaster] isSequential] || [$inst isFixed]} {
          continue
        }
        set width [[$inst getMaster] getWidth]
        set x [expr {$pin_x - $width / 2}]
        set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
        set lane [expr {$index % 2}]
        if {$pins_north} {
          set rows_in [expr {([$box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height + $lane}]
        } else {
          set rows_in [expr {([$box yMin] - $halo - [$core yMin]) / $row_height - 1 - $lane}]
        }
        $inst setLocation $x [expr {[$core yMin] + $rows_in * $row_height}]
        $inst setPlacementStatus FIRM
        lappend pin_registers $inst
        incr macro_registers
        incr index
      }
    }
  }
  puts "fixed $macro_registers registers beside the outputs of $macro_register_cells"
}

# Spread the cells with room for routing
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} \
  -clock ${min_clock_layer}-${max_clock_layer}
global_placement -density $place_density -routability_driven -timing_driven
foreach inst $pin_registers {
  $inst setPlacementStatus PLACED
}

record_cells global_place global_placement
save_stage global_place
