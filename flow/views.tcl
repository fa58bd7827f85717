# Hand-off views of the routed layout

source [file join [file dirname [info script]] common.tcl]
set views_dir [flow_path VIEWS_DIR $project_dir/build/views]
file mkdir $views_dir
set view_sdc $views_dir/$design_name.sdc

# Scale the extracted capacitance to each corner
# The kit's extraction rules are nominal, and its other rule sets spread
# about 12% either way, so the slow view takes the high and the fast view
# the low capacitance.
set capacitance_scale(slow) 1.12
set capacitance_scale(typ) 1.0
set capacitance_scale(fast) 0.88

if {![info exists ::env(VIEW_CORNER)]} {
  open_stage eco $project_dir/sdc/func.sdc slow

  # Write the abstract and the netlist
  write_abstract_lef $views_dir/$design_name.lef
  write_verilog $views_dir/$design_name.v

  # Write the constraints without driving cells
  # A driving cell from one corner's library would be counted into every
  # arc of the timing views, so the views' constraints leave them out.
  write_sdc $views_dir/written.sdc
  set source [open $views_dir/written.sdc]
  set target [open $view_sdc w]
  set dropped 0
  while {[gets $source line] >= 0} {
    if {[string match set_driving_cell* $line]} {
      incr dropped
      continue
    }
    puts $target $line
  }
  close $source
  close $target
  file delete $views_dir/written.sdc
  puts "wrote $view_sdc without $dropped driving cell lines"

  # Extract once and write the parasitics of each corner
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
} else {

  # Time one corner alone and write its Liberty view
  # With several corners loaded, a fast view would take the slow corner's
  # clock-to-output, so each corner has a session of its own.
  set corner $::env(VIEW_CORNER)
  open_stage eco $view_sdc $corner
  read_spef $views_dir/${design_name}_$corner.spef
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $views_dir/${design_name}_$corner.lib
  puts "wrote $views_dir/${design_name}_$corner.lib"
}
