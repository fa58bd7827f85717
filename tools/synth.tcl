# Synthesis script

# Arguments: top module, output folder, constraints, then the sources
lassign $argv top out_dir sdc_file
set sources [lrange $argv 3 end]
file mkdir $out_dir

set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The four-SRAM derivative names its own macros
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
if {[info exists ::env(SYNTH_MACROS)]} {
  set macros $::env(SYNTH_MACROS)
}

# Read the slow corner, cells first since the first library sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the layers and cell outlines for the wire estimate
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}

# Bar the cells that the platform bars, and the scan flops, which the layout
# swaps in; the wrappers still place their own clock gates
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1}

# Keep every register of the source under its name, storing its own value,
# so that equivalence and sign-off pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count 4

# Build for a late derate 5% above the constraints' own, as margin for
# what placement and the clock tree lose
set layout_figures {derate 0.05}

# Price wires when the caller asks for it
# The ECO's synthesis asks for it: only then is a choice built as the
# kit's multiplexer, one cell a bit, where the default builds an AND-OR
# gate and an inverter.
if {[info exists ::env(SYNTH_WIRE_PRICE)]} {
  lappend layout_figures wire_price $::env(SYNTH_WIRE_PRICE)
}
set_layout_estimate -figures $layout_figures

read_rtl -top $top $sources
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the kit cells that the wrappers place, clock gates that never close included
set kit_cells [get_cells -hierarchical *.u_cell]
puts "synth: keeping [llength $kit_cells] placed clock cells"
if {[llength $kit_cells]} {
  set_dont_touch $kit_cells
}

synthesize -stages $out_dir/stages

# Write the netlist, the reference for equivalence and the reports
write_netlist $out_dir/$top.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_self_check > $out_dir/self_check.txt

# Count cells with and without buffers
set cell_count [llength [get_cells *]]
set buffer_count [llength [get_cells -quiet -filter {is_buffer == true} *]]
set register_count [llength [all_registers -cells]]
set area 0.0
foreach cell [get_cells *] {
  set area [expr {$area + [get_property $cell area]}]
}
set summary [open $out_dir/summary.txt w]
puts $summary "cells $cell_count"
puts $summary "buffers $buffer_count"
puts $summary "cells_without_buffers [expr {$cell_count - $buffer_count}]"
puts $summary "registers $register_count"
puts $summary "area_um2 [format %.1f $area]"
close $summary
puts "synth: [expr {$cell_count - $buffer_count}] cells without buffers, $buffer_count buffers, area [format %.1f $area] um2"
puts "synth: wrote $out_dir/$top.v"
