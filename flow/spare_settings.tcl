# Spare cell settings

# Island grid
# Islands stand on a staggered grid: every other row is shifted by half
# the pitch in x, so that each island serves a diamond of the core. With
# these pitches the farthest logic cell of release 1.2 lies 182 um from
# the nearest grid point, along rows and columns, which leaves the spread
# of an island within 200 um. Points beyond the core's edge are drawn in
# to it, and points on a macro are left out.
set spare_pitch_x 280.0
set spare_pitch_y 200.0
set spare_offset_x 70.0
set spare_offset_y 166.67

# Keep-out of a grid point around each macro outline
set spare_macro_clearance 15.0

# Cells of one island, as kind, master and count
# The mix follows the changes that the block has needed: multiplexers
# for a hold select on a register, an inverter and a buffer for the
# polarity and reach of a moved net, and the small gates of a changed
# decode. The flop can take a new register.
set spare_mix {
  mux2  sg13g2_mux2_1    2
  inv   sg13g2_inv_1     1
  buf   sg13g2_buf_1     1
  nand2 sg13g2_nand2_1   1
  nor2  sg13g2_nor2_1    1
  aoi21 sg13g2_a21oi_1   1
  oai21 sg13g2_o21ai_1   1
  xor2  sg13g2_xor2_1    1
  flop  sg13g2_sdfrbpq_1 1
}

# Tie cells of an island
# Every spare input is tied low but the flop's reset, which is tied high
# to hold the flop out of reset. One tie cell drives at most the kit's
# fanout limit.
set spare_tie_low sg13g2_tielo
set spare_tie_low_port L_LO
set spare_tie_high sg13g2_tiehi
set spare_tie_high_port L_HI
set spare_high_pins {RESET_B}

# Search for free sites around a grid point
# A site is free where only fill stands and no other net has a Metal1 or
# Via1 shape. Shapes keep this clearance from a spare's outline.
set spare_search_radius 60.0
set spare_shape_clearance 0.30
set spare_shape_layers {Metal1 Via1}

# Room that each pin needs on Metal2 above it for a via
# Other nets' Metal2 keeps the Metal2 spacing plus half a via pad from a
# point of the pin.
set spare_access_clearance 0.36

# Routing of the tie nets and of a later change on the spares
# Metal5 and the top metal stay out of reach, so that their masks keep
# what they have.
set spare_route_bottom Metal1
set spare_route_top Metal4
