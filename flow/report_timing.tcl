# Timing report of a stage

source [file join [file dirname [info script]] common.tcl]
set stage $::env(REPORT_STAGE)
set mode_sdc $::env(REPORT_SDC)
open_stage $stage $mode_sdc slow

# Estimate wires from the placement or the global routes, or extract them
# once they are routed in detail
if {$stage in {setup floorplan scan_swap power_grid global_place scan_stitch detail_place clock_tree}} {
  estimate_parasitics -placement
} elseif {$stage in {global_route fill}} {
  estimate_parasitics -global_routing
} else {
  extract_for_timing $platform_dir/rcx_patterns.rules
}

# Report the slow corner
puts "stage $stage, constraints $mode_sdc, slow corner"
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
