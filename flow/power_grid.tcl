# Power grid stage

source [file join [file dirname [info script]] common.tcl]
open_stage scan_swap

# Connect cell and macro supplies
# The SRAMs bring VDD!, VDDARRAY! and VSS! on Metal4, and both of their
# supplies join the core's VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# TopMetal1 straps carry the block's supply pins, where the chip grid on
# TopMetal2 lands on them. The rails join TopMetal1 by via stacks. Metal5
# straps run only over the macros, because over the rows they block those
# stacks (pdngen leaves channels of rails unconnected).
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_tm1_width \
  -pitch $strap_tm1_pitch -offset $strap_tm1_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Build the macro grid
# Metal5 straps cross the SRAMs' Metal4 supply pins and meet the TopMetal1
# straps above.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro \
  -cells [list $bulk_macro $snapshot_macro] -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer Metal5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2.0}]
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

# Check every supply net
check_power_grid -net VDD
check_power_grid -net VSS

save_stage power_grid
write_def $results_dir/power_grid.def
