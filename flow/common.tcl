# Shared layout steps

source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)

# Read the libraries of the corners
proc read_corners {{corners ""}} {
  if {$corners eq ""} {
    set corners $::corners
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Open the database of an earlier stage with its constraints
proc open_stage {stage {sdc ""} {corners ""}} {
  if {$sdc eq ""} {
    set sdc $::flow_sdc
  }
  set_thread_count $::threads
  read_corners $corners
  read_db $::results_dir/$stage.odb
  if {[info exists ::keep_logic] && $::keep_logic} {
    keep_netlist_logic
  }
  set ::clock_tree_built [expr {$stage in $::tree_stages}]
  read_sdc $sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  puts "opened $stage with [llength [[ord::get_db_block] getInsts]] instances"
}

# Repair setup only when an endpoint is below the setup margin
# With every endpoint met, the repair still resizes and rebuffers cells
# across the block, most of them upwards, on paths that need nothing; the
# power recovery after global routing is the step that trades slack for
# area.
proc repair_setup {} {
  set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
  if {$worst >= $::setup_margin} {
    puts [format "setup repair skipped: worst setup slack %.3f ns, margin %.3f ns" $worst $::setup_margin]
    return
  }
  puts [format "setup repair: worst setup slack %.3f ns, margin %.3f ns" $worst $::setup_margin]
  repair_timing -setup -setup_margin $::setup_margin
}

# Record the cells after a step of a stage
# The list of instances and their cells after each step traces every cell
# of the layout to the step that made or changed it. A stage that runs
# again first removes its earlier lists.
set stage_order {setup floorplan scan_swap power_grid global_place scan_stitch detail_place
  clock_tree global_route fill detail_route eco}
proc record_cells {stage step} {
  set directory $::results_dir/cells
  set index [lsearch $::stage_order $stage]
  if {$index < 0} {
    error "record_cells: unknown stage $stage"
  }
  if {![info exists ::recorded_steps]} {
    set ::recorded_steps 0
    file mkdir $directory
    file delete {*}[glob -nocomplain [format "%s/%02d??_*.txt" $directory $index]]
  }
  incr ::recorded_steps
  set path [format "%s/%02d%02d_%s.txt" $directory $index $::recorded_steps $step]
  set file [open $path w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_fill_* $master]} {
      puts $file "[$inst getName] $master"
      incr count
    }
  }
  # The last line gives the count, so that a list cut short shows
  puts $file "# end $count cells"
  close $file
  puts "recorded $count cells after $stage $step"
}

# Write the database of a stage
proc save_stage {stage} {
  write_db $::results_dir/$stage.odb
  puts "wrote $::results_dir/$stage.odb"
}

# Find the instances whose names match a pattern
proc find_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
