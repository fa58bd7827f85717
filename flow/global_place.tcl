# Global placement stage

source [file join [file dirname [info script]] common.tcl]
open_stage power_grid

# Spread the cells with room for routing
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} \
  -clock ${min_clock_layer}-${max_clock_layer}
global_placement -density $place_density -routability_driven -timing_driven

save_stage global_place
