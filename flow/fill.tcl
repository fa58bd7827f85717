# Fill stage

source [file join [file dirname [info script]] common.tcl]
open_stage global_route

# Fill the rows before detailed routing
# Fill placed now routes clean, and the router sees the final rows.
filler_placement $fill_cells
check_placement
global_connect

save_stage fill
