# Hand-off views of the routed layout

source [file join [file dirname [info script]] common.tcl]
set views_dir [flow_path VIEWS_DIR $project_dir/build/views]
file mkdir $views_dir
set step $::env(VIEW_STEP)

switch $step {
  abstract {

    # Write the abstract and the netlist
    open_stage eco [mode_sdc func] slow
    write_abstract_lef $views_dir/$design_name.lef
    write_verilog $views_dir/$design_name.v
    puts "wrote $views_dir/$design_name.lef and $design_name.v"
  }
  parasitics {

    # Read the final layout as DEF
    set_thread_count $threads
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
      read_lef $lef
    }
    read_def $results_dir/final.def

    # Extract once and write the parasitics of each corner
    # The kit's extraction rules are nominal, and its other rule sets spread
    # about 12% either way, so the slow view takes the high and the fast
    # view the low capacitance.
    set capacitance_scale(slow) 1.12
    set capacitance_scale(typ) 1.0
    set capacitance_scale(fast) 0.88
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views_dir/nominal.spef
    set source [open $views_dir/nominal.spef]
    set nominal [read $source]
    close $source
    foreach corner {slow typ fast} {
      set target [open $views_dir/${design_name}_$corner.spef w]
      puts -nonewline $target [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $capacitance_scale($corner) PF"]
      close $target
      puts "wrote $views_dir/${design_name}_$corner.spef"
    }
    file delete $views_dir/nominal.spef
  }
  constraints {

    # Read the layout with the parasitics of the views
    # The port delays count from the mean clock arrival, so the parasitics
    # are in place before the constraints measure it.
    set mode $::env(VIEW_MODE)
    set_thread_count $threads
    read_corners
    read_db $results_dir/eco.odb
    foreach corner $corners {
      read_spef -corner $corner $views_dir/${design_name}_$corner.spef
    }
    set clock_tree_built 1
    read_sdc [mode_sdc $mode]
    set_propagated_clock [all_clocks]

    # Write the constraints of the mode without the driving cells
    # The chip drives the ports, and a driving cell would be counted into
    # every arc of the Liberty views. The block's own timing reads the
    # driving cells from a file of their own.
    write_sdc -digits 6 $views_dir/written_$mode.sdc
    set source [open $views_dir/written_$mode.sdc]
    set target [open $views_dir/${design_name}_$mode.sdc w]
    set drive {}
    while {[gets $source line] >= 0} {
      if {[string match set_driving_cell* $line]} {
        lappend drive $line
        continue
      }
      puts $target $line
    }
    close $source
    close $target
    file delete $views_dir/written_$mode.sdc
    puts "wrote $views_dir/${design_name}_$mode.sdc without [llength $drive] driving cell lines"

    # Write the driving cells, which are alike in every mode
    # The library name goes, so that each corner takes its own cell.
    if {$mode eq "func"} {
      set target [open $views_dir/${design_name}_drive.sdc w]
      foreach line $drive {
        puts $target [regsub -- {-library \S+ } $line {}]
      }
      close $target
      puts "wrote $views_dir/${design_name}_drive.sdc"
    }
  }
  timing_model {

    # Time one corner alone and write its Liberty view
    # With several corners loaded, a fast view would take the slow corner's
    # clock-to-output, so each corner has a session of its own.
    set corner $::env(VIEW_CORNER)
    open_stage eco $views_dir/${design_name}_func.sdc $corner
    read_spef $views_dir/${design_name}_$corner.spef
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
      $views_dir/${design_name}_$corner.lib
    puts "wrote $views_dir/${design_name}_$corner.lib"
  }
  default {
    error "unknown view step $step"
  }
}
