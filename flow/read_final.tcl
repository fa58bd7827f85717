# Database and netlist of a layout written as DEF

source [file join [file dirname [info script]] common.tcl]
set final_def [flow_path FINAL_DEF $results_dir/final.def]

# Read the layout and its constraints
set_thread_count $threads
read_corners
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $final_def
set clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
check_placement
puts "read final: [llength [[ord::get_db_block] getInsts]] instances from $final_def"

# Write the database and netlist
save_stage eco
write_verilog $results_dir/final.v

# Report timing on extracted wires
extract_for_timing $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
check_antennas
