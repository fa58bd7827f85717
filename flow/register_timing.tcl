# Timing into a group of registers from the views

source [file join [file dirname [info script]] common.tcl]
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set views_dir [flow_path VIEWS_DIR $project_dir/build/views]
set report_file [flow_path TIMING_REPORT $project_dir/build/reports/registers_${mode}_$corner.rpt]
set register_patterns $::env(TIMING_REGISTERS)
file mkdir [file dirname $report_file]

# Read the kit, the block's netlist and the parasitics of the corner
set_thread_count $threads
read_corners $corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $views_dir/$design_name.v
link_design $design_name
read_spef $views_dir/${design_name}_$corner.spef
read_sdc $views_dir/${design_name}_$mode.sdc
read_sdc $views_dir/${design_name}_drive.sdc

# Find the data pins of the registers
set data_pins {}
foreach pattern $register_patterns {
  set found [get_pins -quiet $pattern/D]
  if {[llength $found] == 0} {
    error "no register data pin matches $pattern/D"
  }
  set data_pins [concat $data_pins $found]
}
puts "register_timing: [llength $data_pins] data pins match $register_patterns"

# Write the worst slacks and the worst paths into the pins
set setup 1e30
set hold 1e30
foreach pin $data_pins {
  set setup [expr {min($setup, [get_property $pin slack_max])}]
  set hold [expr {min($hold, [get_property $pin slack_min])}]
}
set report [open $report_file w]
puts $report [format "mode %s corner %s pins %d setup %.3f hold %.3f" \
  $mode $corner [llength $data_pins] $setup $hold]
puts $report ""
close $report
report_checks -path_delay max -to $data_pins -format full_clock_expanded -digits 3 >> $report_file
report_checks -path_delay min -to $data_pins -format full_clock_expanded -digits 3 >> $report_file
puts "register_timing: wrote $report_file"
