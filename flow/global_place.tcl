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

# Spread the cells with room for routing
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} \
  -clock ${min_clock_layer}-${max_clock_layer}
global_placement -density $place_density -routability_driven -timing_driven

record_cells global_place global_placement
save_stage global_place
