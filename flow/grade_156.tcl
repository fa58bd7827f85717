# Settings of the 156.25 MHz grade

# Constraints of the grade's modes
set mode_sdc_suffix _156

# Floorplan
# The grade takes the block's place in the chip, so its die, and with it
# every macro and pin, comes from the block's own floorplan.
set outline_def [flow_path FLOW_OUTLINE_DEF $project_dir/build/flow/floorplan.def]

# Ties of the macros' constant pins
# Each macro's BIST, delay select and bit mask pins get ties of their own,
# grouped within 40 um, where the logic's ties span 80 um.
set macro_tie_span 40.0

# Error input registers
# The error inputs leave about 2.3 ns of the 6.4 ns cycle to the first
# register, so those registers stand at the east pins.
set pin_register_ports {dem_err_i* dem_err_q* dem_err_valid}

# Clock tree
# The SRAM read path leaves 0.2 to 0.35 ns for wire and skew at 6.4 ns,
# so the macros' clk_core pins come 0.25 ns before the earliest register.
# The tree's registers spread about 0.2 ns, which keeps the domain within
# the 0.6 ns skew limit.
set macro_clock_advance 0.25
