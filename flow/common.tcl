# Shared layout steps

source [file join [file dirname [info script]] settings.tcl]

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
  set ::clock_tree_built [expr {$stage in $::tree_stages}]
  read_sdc $sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  puts "opened $stage with [llength [[ord::get_db_block] getInsts]] instances"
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
