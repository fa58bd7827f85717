# Settings of the four-SRAM derivative

# Constraints of the derivative's modes
set mode_sdc_suffix _4sram

# Macros and their corners
# One 512-word macro holds both halves of a branch's snapshot ping-pong.
set snapshot_macro RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_lefs [list $sram_dir/lef/$bulk_macro.lef $sram_dir/lef/$snapshot_macro.lef]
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

# Floorplan
# The derivative sizes its own die from its netlist, as the block does.
set outline_def ""

# Macro placement
# Each snapshot macro stands alone in its east corner, pins facing the
# centre, so the north row is the 2P macro, the channel and one 416.64 um
# snapshot macro.
set macro_placement {
  u_bulk_main    bulk     south west MX
  u_bulk_div     bulk     north west R0
  u_snap_main    snapshot south east MX
  u_snap_div     snapshot north east R0
}

# Spare islands
# The islands are made after the scan stitch, and the floorplan counts
# their area into the outline, since the synthesized netlist has none.
set spare_islands 1

# Snapshot read registers
# The read over two cycles leaves the read registers free to drift to
# their loads, so they are held at the snapshot macros' output pins
# through global placement.
set macro_register_cells [list $snapshot_macro]

# Functional clock gates
# The snapshot unit's gates of the read and wait registers are named for
# their branch, and each needs its leaf buffer like every other gate.
set functional_gate_pattern {*u_gate.u_cell *u_main_gate.u_cell *u_div_gate.u_cell}

# Span of the registers of one gate leaf, in um of half perimeter
# Placement leaves a few of the derivative's gated banks in two places up
# to 360 um apart, so each place gets a leaf of its own, within the span
# of the tree builder's leaf clusters.
set gate_leaf_span $cts_cluster_diameter
