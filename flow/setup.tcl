# Setup stage

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

# Read technology, cells and macros
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

# Read the slow and fast corners
read_corners

# Read and link the netlist
read_verilog $netlist
link_design $design_name
record_cells setup synthesis

# Check the constraints against the netlist
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
check_setup

save_stage setup
