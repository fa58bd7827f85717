# Layout settings of cuyahoga_ifc

set design_name cuyahoga_ifc

# Threads of every layout session
# Placement and routing repeat exactly only at a fixed thread count.
set threads 4

# Kit and platform
if {[info exists ::env(PDK_ROOT)]} {
  set pdk_root $::env(PDK_ROOT)
} else {
  set pdk_root /opt/pdk
}
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
} else {
  set platform_dir /opt/orfs/flow/platforms/ihp-sg13g2
}
set sram_dir $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set bulk_macro RM_IHPSG13_2P_256x32_c2_bm_bist
set snapshot_macro RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_lefs [list $sram_dir/lef/$bulk_macro.lef $sram_dir/lef/$snapshot_macro.lef]

# Corners
set corner_libs(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${bulk_macro}_slow_1p08V_125C.lib \
  $sram_dir/lib/${snapshot_macro}_slow_1p08V_125C.lib]
set corner_libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${bulk_macro}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${snapshot_macro}_fast_1p32V_m55C.lib]
set corner_libs(typ) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${bulk_macro}_typ_1p20V_25C.lib \
  $sram_dir/lib/${snapshot_macro}_typ_1p20V_25C.lib]
set corners {slow fast}

# Inputs and results
set project_dir [file normalize [file join [file dirname [info script]] ..]]
proc flow_path {name default} {
  if {[info exists ::env($name)]} {
    return [file normalize $::env($name)]
  }
  return $default
}
set netlist [flow_path FLOW_NETLIST $project_dir/build/synth/cuyahoga_ifc.v]
set flow_sdc [flow_path FLOW_SDC $project_dir/sdc/func.sdc]
# Constraints of a mode are sdc/MODE.sdc, or sdc/MODE_GRADE.sdc for a grade
set mode_sdc_suffix ""
proc mode_sdc {mode} {
  return $::project_dir/sdc/$mode$::mode_sdc_suffix.sdc
}
set results_dir [flow_path FLOW_RESULTS $project_dir/build/flow]
file mkdir $results_dir

# Fanout limit of the kit's cells, which holds in the trees and for ties
set fanout_limit 8

# Cells kept out of logic
# The clock gate and latch cells stay only where the netlist instantiates
# them (the wrappers and the lockup latches).
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_dllrq_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1}
set tie_high_cell sg13g2_tiehi
set tie_high_port L_HI
set tie_cells {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set tie_fanout $fanout_limit

# Span of the pins of one tie cell, in um of half perimeter
# Eight A_BM pins of an SRAM edge (11.24 um apart) span 79 um, as do the
# eight nearest flop resets around nine pins in ten of the placed core.
set tie_span 80.0

# Span of the ties of each macro's own constant pins
# Empty, the macros' constant pins join the pools of the logic.
set macro_tie_span ""

# Routing layers
# TopMetal2 belongs to the chip grid.
set min_signal_layer Metal1
set max_signal_layer TopMetal1
set min_clock_layer Metal2
set max_clock_layer Metal5
set forbidden_layers {TopMetal2}

# Tracks
# The platform's tracks miss the cells' 0.48 x 0.42 um grid, which slows
# the router, so Metal1 to Metal5 get tracks on that grid.
set track_pitch_x 0.48
set track_pitch_y 0.42

# Floorplan
# The six macros take 390,500 um2 (2 x 702.83 x 136.97 plus
# 4 x 416.64 x 118.78). The plan's estimate of 570,000 um2 of cells after
# scan, tree and repair then needs 1,813,000 um2 of core at 53%, which is
# the 1,650 x 1,100 um die at 1.5:1. The outline is derived from the
# netlist's measured cell area instead: the floorplan adds the area of the
# scan flops, grows it by the allowance for the ties, buffers and resizing
# of placement, and divides by the utilization. The plan counts the cells
# after scan, clock tree and repair, so the 53% holds for the final layout:
# the floorplan also grows the placed cells by the growth from the placed
# to the routed layout, and the floorplan check holds the placed layout,
# grown the same way, to 53%.
# Both growths are measured on the layout flow as it stands. Release 1.0
# measured 4.3% (639,700 to 667,200 um2) and 9.0% (666,759 to
# 726,736 um2). The flow of release 1.1, with its shared ties, gate leaves
# and power recovery, first measured 3.4% and 3.2% on the release 1.0
# outline, where its routed layout came out at 50.7%. On the outline that
# those growths give, the flow as it stands, with setup repair only where
# a path fails, measured 3.86% (640,240 to 664,970 um2) and 3.02%
# (664,970 to 685,034 um2), which give the same outline, and its routed
# layout came out at 53.2%.
# The margins keep the rows and tracks on the die's own grid.
set core_utilization 0.53
set die_aspect 1.5
set repair_allowance 1.0386
set final_growth 1.0302
set core_margin_x 10.08
set core_margin_y 11.34

# Outline of another layout to take the die from, in place of the netlist's
# area, so that a grade takes the block's place in the chip
set outline_def ""

# Macro placement
# Both macro types have every pin on their south edge in R0, so MX turns
# the pins north. The snapshot macros of a pair stand 10 um apart, and at
# least 40 um of channel separates a 2P macro from a snapshot pair.
set macro_halo_pins 20.0
set macro_halo_side 10.0
set snapshot_pair_gap 10.0
set macro_channel_min 40.0
set macro_placement {
  u_bulk_main    bulk     south west MX
  u_bulk_div     bulk     north west R0
  u_snap_main0   snapshot south east MX
  u_snap_main1   snapshot south east MX
  u_snap_div0    snapshot north east R0
  u_snap_div1    snapshot north east R0
}

# Pins by edge
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_pitch_north 2.4
set pins_west {adc_main_i* adc_main_q* adc_main_valid clk_adc rst_adc_n
  adc_div_i* adc_div_q* adc_div_valid}
set pins_east {dem_out_i* dem_out_q* dem_out_valid dem_err_i* dem_err_q*
  dem_err_valid}
set pins_north {ring_in_* ring_out_* test_mode test_capture_adc scan_en
  scan_in* clk_core clk_scan clk_ring rst_core_n rst_ring_n scan_out*}

# Clock controllers
# The ring clock mux stands beside the clk_core controller, next to its pin
# and to clk_scan, so that the two test-only clk_scan legs start together.
set occ_core_pattern *u_occ_core*
set occ_adc_pattern *u_occ_adc*
set ring_mux_pattern *u_ring_clock_mux*
set occ_region_size {60.0 40.0}
set ring_mux_region_size {20.0 20.0}

# Power grid
set rail_width 0.44
set strap_m5_width 1.8
set strap_m5_pitch 52.92
set strap_tm1_width 2.2
set strap_tm1_pitch 75.6
set strap_tm1_offset 13.6
set macro_strap_width 1.8
set macro_strap_pitch 20.0

# Scan
# The clock controllers' own flops run on the raw fast clocks and stay
# plain flops.
set scan_chain_count 8
set scan_exclude_pattern *u_occ_*
set scan_swap {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_cells {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1
  sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set lockup_cell sg13g2_dllrq_1
set scan_out_buffer sg13g2_buf_2
set scan_repeater sg13g2_buf_2
set scan_end_cone_limit 400
set scan_repeater_span 300.0
set scan_enable_port scan_en
set scan_in_prefix scan_in
set scan_out_prefix scan_out

# Placement
set place_density 0.60

# Registers held beside their input pins through global placement
# Each register that the named input ports reach first stands this far
# inside the core from its pin, in the pin's row.
set pin_register_ports {}
set pin_register_inset 10.0

# Clock tree
# The kit's fanout limit holds inside the trees too, so a leaf cluster
# takes eight sinks at most. Eight neighbouring registers span about
# 100 um, so clusters up to 150 um across are nearly full, where 60 um left
# a third more tree cells.
set tree_stages {clock_tree global_route fill detail_route eco}
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size $fanout_limit
set cts_cluster_diameter 150
set cts_max_skew 0.30
set functional_gate_pattern *u_gate.u_cell

# Gate leaves
# Each functional clock gate drives one leaf buffer, the smallest size
# whose slowest edge at its registers meets the leaf slew target, which is
# the slew that the tree builder aims at for the kit's registers.
set gate_leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set gate_leaf_buffer [lindex $gate_leaf_sizes 0]
set clock_leaf_slew 0.094

# Clock trunks
# The clk_core trunk runs from its controller at the north edge to the core
# centre and splits there into an H of four taps, one at the centroid of
# each quadrant's sinks. A trunk stage spans at most 400 um. The clk_adc and
# ring trees start at their controller's mux.
set core_mux_pattern *u_occ_core.u_shift_mux.u_cell
set adc_mux_pattern *u_occ_adc.u_shift_mux.u_cell
set ring_mux_cell_pattern *u_ring_clock_mux.u_cell
set trunk_buffer sg13g2_buf_16
set trunk_span 400.0
set scan_leg_buffer sg13g2_buf_8

# Matched clock delays
# The controllers' own flops run on the raw fast clock, and the clk_scan
# legs of the three trees join at their muxes, so each gets delay cells up
# to the mean arrival of the tree that it must match, within the tolerance.
set clock_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_match_tolerance 0.02

# Advance of the clk_core clock pins of the macros
# The macros' clock pins are delayed up to this much before the earliest
# register of their tree.
set macro_clock_advance 0.0

# Timing repair
# The SRAMs' hold windows need the larger hold margin.
set hold_margin 0.10
set setup_margin 0.0
# Power recovery on the global routes keeps this much setup slack above
# the setup margin. The extracted layout has read up to 0.25 ns less setup
# slack than the global routes, and a trial at 0.3 ns kept only 0.15 ns
# after extraction, so the recovery stops at 0.4 ns.
set recovery_margin 0.40

# Global routing
# Capacity is taken off the crowded lower layers, which shortens detailed
# routing.
set route_adjustments {Metal1 0.80 Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode sg13g2_antennanp

# Fill
# Decap cells break rule M1.b next to the rails, so only plain fill is used.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Grade
# A grade of the block reads its own settings over these.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source $project_dir/flow/grade_$::env(FLOW_GRADE).tcl
}
