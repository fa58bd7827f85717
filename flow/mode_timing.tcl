# Timing of one mode and corner from the views

source [file join [file dirname [info script]] common.tcl]
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set views_dir [flow_path VIEWS_DIR $project_dir/build/views]
set report_file [flow_path TIMING_REPORT $project_dir/build/reports/timing_${mode}_$corner.rpt]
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

# Read the constraints of the mode and the drive of the inputs
read_sdc $views_dir/${design_name}_$mode.sdc
read_sdc $views_dir/${design_name}_drive.sdc

# Ports of each interface, with the direction of their paths
set interfaces {
  converter           from {adc_main_* adc_div_*}
  demodulator_error   from {dem_err_*}
  demodulator_output  to   {dem_out_*}
  ring_input          from {ring_in_*}
  ring_output         to   {ring_out_*}
  scan_input          from {scan_in* scan_en}
  scan_output         to   {scan_out*}
}

set report [open $report_file w]

# Write what a report command prints into the file
# Messages of the session stay out of it.
proc report {args} {
  with_output_to_variable text $args
  foreach line [split [string trimright $text] \n] {
    if {![string match {\[INFO *} $line]} {
      puts $::report $line
    }
  }
  puts $::report ""
}

# Find the worst path between the ports of an interface and the registers
proc worst_path {direction ports delay} {
  return [lindex [find_timing_paths -$direction [get_ports $ports] -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
}

# Find the clock pins of the registers next to the ports
proc port_registers {direction ports} {
  set clock_pins {}
  if {$direction eq "from"} {
    foreach end [get_fanout -from [get_ports $ports] -endpoints_only] {
      foreach pin [get_pins -of_objects [get_cells -of_objects $end] -filter is_register_clock] {
        lappend clock_pins $pin
      }
    }
  } else {
    foreach start [get_fanin -to [get_ports $ports] -startpoints_only] {
      if {![get_property $start is_port] && [get_property $start is_register_clock]} {
        lappend clock_pins $start
      }
    }
  }
  return [lsort -unique $clock_pins]
}

puts $report "Timing of $design_name in mode $mode at the $corner corner"
puts $report "Netlist $views_dir/$design_name.v"
puts $report "Parasitics $views_dir/${design_name}_$corner.spef"
puts $report "Constraints $views_dir/${design_name}_$mode.sdc and ${design_name}_drive.sdc"
puts $report ""
report report_parasitic_annotation

# Summarize the worst slacks
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $report "== Summary"
puts $report [format "worst setup slack %.4f" $setup_slack]
puts $report [format "worst hold slack %.4f" $hold_slack]
report report_tns -max -digits 4
report report_tns -min -digits 4
puts [format "timing %s %s: worst setup %.4f, hold %.4f ns" $mode $corner $setup_slack $hold_slack]

# Summarize the worst path of each interface
puts "timing $mode $corner: interfaces"
puts $report [format "%-20s %-6s %9s  %s" interface check slack path]
foreach {name direction ports} $interfaces {
  foreach {check delay} {setup max hold min} {
    set path [worst_path $direction $ports $delay]
    if {$path eq ""} {
      puts $report [format "%-20s %-6s %9s  %s" $name $check none "no timed path"]
      continue
    }
    puts $report [format "%-20s %-6s %9.4f  %s -> %s" $name $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts $report ""

# Summarize the worst path of some groups inside the block
# The clock gate group holds the enable check at every functional gate.
set macro_cells {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in [list $bulk_macro $snapshot_macro]} {
    lappend macro_cells $cell
  }
}
set inner_groups [list \
  "clock gate enable" to [get_pins -quiet [lmap pattern $functional_gate_pattern {string cat $pattern /GATE}]] \
  "SRAM read" through [get_pins -of_objects $macro_cells -filter "direction == output"] \
  "SRAM write" to [get_pins -of_objects $macro_cells -filter "direction == input && !is_clock"] \
  "Farrow filter" from [get_cells -quiet u_farrow.*] \
  "error input" from [get_ports dem_err_*]]
puts "timing $mode $corner: inner paths"
puts $report [format "%-20s %-6s %9s  %s" group check slack path]
foreach {name direction objects} $inner_groups {
  foreach {check delay} {setup max hold min} {
    set path ""
    if {[llength $objects]} {
      set path [lindex [find_timing_paths -$direction $objects -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    }
    if {$path eq ""} {
      puts $report [format "%-20s %-6s %9s  %s" $name $check none "no timed path"]
      continue
    }
    puts $report [format "%-20s %-6s %9.4f  %s -> %s" $name $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts $report ""

# Report the clocks and their insertion
puts "timing $mode $corner: clocks"
puts $report "== Clocks"
report report_clock_properties
report report_clock_latency -digits 4

# Report the insertion at the registers next to each interface
puts $report "Insertion at the registers next to the ports (late arrival at the clock pin, rising edge)"
puts $report [format "%-20s %-9s %9s %9s %9s %9s" interface clock registers minimum mean maximum]
foreach {name direction ports} $interfaces {
  set arrivals [dict create]
  foreach pin [port_registers $direction $ports] {
    foreach clock [get_property $pin clocks] {
      dict lappend arrivals [get_full_name $clock] [get_property $pin arrival_max_rise]
    }
  }
  if {![dict size $arrivals]} {
    puts $report [format "%-20s %-9s %9s" $name none 0]
  }
  dict for {clock times} $arrivals {
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-20s %-9s %9d %9.4f %9.4f %9.4f" $name $clock [llength $times] \
      [lindex $times 0] $mean [lindex $times end]]
  }
}
puts $report ""

# Report the worst setup and hold path of each path group
puts "timing $mode $corner: path groups"
puts $report "== Worst setup path of each path group"
report report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 4
puts $report "== Worst hold path of each path group"
report report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 4

# Report the worst paths of each interface
puts "timing $mode $corner: interface paths"
foreach {name direction ports} $interfaces {
  puts $report "== Ports of $name ($ports)"
  foreach delay {max min} {
    set path [worst_path $direction $ports $delay]
    if {$path eq ""} {
      puts $report "No timed $delay path.\n"
      continue
    }
    report report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] \
      -path_delay $delay -format full_clock_expanded -fields {slew capacitance fanout} -digits 4
  }
}

# Check the constraints for endpoints and ports that nothing times
puts "timing $mode $corner: constraint checks"
puts $report "== Constraint checks"
foreach {check title} {
  -unconstrained_endpoints "unconstrained endpoints"
  -no_clock "registers without a clock"
  -multiple_clock "registers with several clocks"
  -loops "combinational loops"
  -generated_clocks "generated clocks without a master"
  -no_input_delay "inputs without an input delay"
  -no_output_delay "outputs without an output delay"
} {
  with_output_to_variable text {check_setup -verbose $check}
  if {[string trim $text] eq ""} {
    puts $report "$title: none"
  } else {
    puts $report "$title:"
    puts $report [string trimright $text]
  }
}

close $report
puts "wrote $report_file"
