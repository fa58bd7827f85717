# Timing of the snapshot macros from the views

source [file join [file dirname [info script]] common.tcl]
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set views_dir [flow_path VIEWS_DIR $project_dir/build/views]
set report_file [flow_path TIMING_REPORT $project_dir/build/reports/snapshot_${mode}_$corner.rpt]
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

# Find the snapshot macros and their pins
set macros [get_cells *u_snap_*.u_macro]
if {[llength $macros] != 2 && [llength $macros] != 4} {
  error "expected two or four snapshot macros, found [llength $macros]"
}
set outputs [get_pins -of_objects $macros -filter "direction == output"]
set inputs {}
foreach pattern {A_ADDR* A_DIN* A_MEN A_WEN A_REN} {
  foreach macro $macros {
    set inputs [concat $inputs [get_pins [get_full_name $macro]/$pattern]]
  }
}
puts "snapshot_timing: [llength $outputs] output pins, [llength $inputs] input pins"

# Find the read registers, the endpoints of the output pins
set read_registers {}
foreach pin $outputs {
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    lappend read_registers $load
  }
}
if {[llength $read_registers] != [llength $outputs]} {
  error "expected one register pin on each of [llength $outputs] output pins, found [llength $read_registers]"
}

# Take the worst slack of each group
# In shift and capture, test_mode holds A_MEN low, and the macro's input
# checks, which the Liberty conditions on A_MEN, time nothing. A group
# without a path is an error in func alone.
proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    if {$::mode eq "func"} {
      error "no $kind path for $args in func"
    }
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set read_setup [worst max -from $macros -through $outputs]
set read_hold [worst min -from $macros -through $outputs]
set input_setup [worst max -to $inputs]
set input_hold [worst min -to $inputs]

set report [open $report_file w]
puts $report "mode $mode corner $corner read_setup $read_setup read_hold $read_hold input_setup $input_setup input_hold $input_hold"
puts $report ""
close $report
report_checks -path_delay max -from $macros -through $outputs -format full_clock_expanded -digits 3 >> $report_file
report_checks -path_delay min -from $macros -through $outputs -format full_clock_expanded -digits 3 >> $report_file
report_checks -path_delay max -to $inputs -format full_clock_expanded -digits 3 >> $report_file
report_checks -path_delay min -to $inputs -format full_clock_expanded -digits 3 >> $report_file
puts "snapshot_timing: wrote $report_file"
