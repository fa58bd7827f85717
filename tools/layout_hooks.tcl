# laypnr's own commands for the layout flow

# Estimate wires by the extraction rules
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Extract the routed wires for the timer alone
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Give the tree builder its skew limit
proc clock_tree_skew_options {skew} {
  return [list -max_skew $skew]
}

# Repair setup and hold on extracted wires, routing the changes
proc repair_routed {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

# Try an edit and take it back, wires and all
proc start_trial {} {
  begin_trial
}

proc undo_trial {} {
  end_trial -undo
}

# Keep the netlist's logic through every later repair
# Repairs then only buffer and size, and no step swaps pins or rebuilds
# logic.
proc keep_netlist_logic {} {
  set_opt_config -keep_logic 1
}
