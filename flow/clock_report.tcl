# Clock tree report

source [file join [file dirname [info script]] common.tcl]

# Read a stage database, or the final DEF with its extracted parasitics
if {[info exists ::env(REPORT_SPEF)]} {
  set_thread_count $threads
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_corners slow
  read_def $::env(REPORT_DEF)
  set source "[file tail $::env(REPORT_DEF)] with [file tail $::env(REPORT_SPEF)]"
} else {
  set_thread_count $threads
  read_corners slow
  read_db $results_dir/$::env(REPORT_STAGE).odb
  set source "$::env(REPORT_STAGE).odb on placement estimates"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(REPORT_MODE)
# The report is written to a part file and renamed at the end, so that a
# session that stops early leaves no report behind
set report_part $::env(REPORT_FILE).part
set report [open $report_part w]

# Read one mode's constraints and wires
proc read_mode {mode} {
  cd $::project_dir
  read_sdc [mode_sdc $mode]
  set_propagated_clock [all_clocks]
  if {[info exists ::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
  } else {
    source $::platform_dir/setRC.tcl
    use_extraction_rules $::platform_dir/rcx_patterns.rules
    estimate_parasitics -placement
  }
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
proc is_macro_pin {pin} {
  return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}

# Find the clock cell that drives a pin, or nothing at the root
proc clock_driver {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Sort the sinks of each clock, and write their spread
proc clock_sinks {} {
  array set sinks {}
  foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
      lappend sinks([get_full_name $clock]) $pin
    }
  }
  return [array get sinks]
}

read_mode $mode
puts $report "mode $mode, slow corner, $source"
puts $report [format "%-10s %6s %8s %8s %8s %13s  %s" clock sinks min max spread macros "earliest, latest"]
foreach {clock pins} [clock_sinks] {
  set arrivals {}
  set macro_arrivals {}
  foreach pin $pins {
    lappend arrivals [list [arrival $pin] $pin]
    if {[is_macro_pin $pin]} {
      lappend macro_arrivals [arrival $pin]
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set first [lindex $arrivals 0 0]
  set last [lindex $arrivals end 0]
  set macro_range "-"
  if {[llength $macro_arrivals]} {
    set macro_range [format "%.3f-%.3f" [tcl::mathfunc::min {*}$macro_arrivals] \
      [tcl::mathfunc::max {*}$macro_arrivals]]
  }
  puts $report [format "%-10s %6d %8.3f %8.3f %8.3f %13s  %s" $clock [llength $pins] $first $last \
    [expr {$last - $first}] $macro_range [get_full_name [lindex $arrivals 0 1]]]
  puts $report [format "%-52s  %s" "" [get_full_name [lindex $arrivals end 1]]]
}

# Follow the core tree from each register to the root
if {$mode ne "func"} {
  close $report
  file rename -force $report_part $::env(REPORT_FILE)
  puts "wrote $::env(REPORT_FILE)"
  exit
}
set branches [dict create]
foreach {clock pins} [clock_sinks] {
  set tree_cells($clock) [dict create]
  set gates($clock) [dict create]
  set direct($clock) 0
  foreach pin $pins {
    set path {}
    set gated 0
    set current $pin
    while {[set driver [clock_driver $current]] ne ""} {
      set master [[$driver getMaster] getName]
      if {[string match *mux* $master]} {
        break
      }
      lappend path $driver
      if {[string match *lgcp* $master]} {
        set gated 1
        dict incr gates($clock) [$driver getName]
        set current [get_pins [$driver getName]/CLK]
      } else {
        dict set tree_cells($clock) [$driver getName] $master
        set current [get_pins [$driver getName]/A]
      }
    }
    if {!$gated} {
      incr direct($clock)
    }
    if {$clock ne "clk_core"} {
      continue
    }
    set tap "-"
    foreach driver $path {
      if {[string match clk_core_tap_* [$driver getName]]} {
        set tap [$driver getName]
        break
      }
    }
    set kind [expr {[is_macro_pin $pin] ? "sram" : ($gated ? "gated" : "free")}]
    dict lappend branches [list $tap $kind] [list [arrival $pin] [llength $path]]
  }
}

# Compare each tree with the fewest cells that the fanout limit allows
# Every gate needs one leaf buffer for each fanout_limit of its registers,
# the sinks outside the gates one leaf for each fanout_limit of them, and
# each level above one cell for each fanout_limit cells or gates below, up
# to a single root cell.
puts $report ""
puts $report "tree cells against the floor of the fanout limit ($fanout_limit)"
puts $report [format "%-10s %6s %6s %6s %6s" clock direct gates floor cells]
foreach clock [lsort [array names tree_cells]] {
  set gate_count [dict size $gates($clock)]
  set level [expr {($direct($clock) + $fanout_limit - 1) / $fanout_limit}]
  set floor $level
  dict for {gate registers} $gates($clock) {
    incr floor [expr {($registers + $fanout_limit - 1) / $fanout_limit}]
  }
  set level [expr {$level + $gate_count}]
  while {$level > 1} {
    set level [expr {($level + $fanout_limit - 1) / $fanout_limit}]
    incr floor $level
  }
  puts $report [format "%-10s %6d %6d %6d %6d" $clock $direct($clock) $gate_count $floor \
    [dict size $tree_cells($clock)]]
}

puts $report ""
puts $report "clk_core below each tap: sinks, arrival min mean max, cells from the root"
foreach key [lsort [dict keys $branches]] {
  set values [dict get $branches $key]
  set arrivals {}
  set depths {}
  foreach value $values {
    lappend arrivals [lindex $value 0]
    lappend depths [lindex $value 1]
  }
  set sum 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
  }
  puts $report [format "%-36s %-6s %5d %7.3f %7.3f %7.3f  %d-%d" [lindex $key 0] [lindex $key 1] \
    [llength $values] [tcl::mathfunc::min {*}$arrivals] [expr {$sum / [llength $arrivals]}] \
    [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
}

# Write the arrival at the trunk, taps and their delay cells
puts $report ""
puts $report "clk_core trunk cells: output arrival"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match clk_core_* [$inst getName]]} {
    puts $report [format "%-44s %-22s %7.3f" [$inst getName] [[$inst getMaster] getName] \
      [arrival [get_pins [$inst getName]/X]]]
  }
}
close $report
file rename -force $report_part $::env(REPORT_FILE)
puts "wrote $::env(REPORT_FILE)"
