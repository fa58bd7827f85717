# Snapshot read over two cycles

# The 512-word macros' clock-to-output (about 6.8 ns at the slow corner with
# the late derate) leaves no room in one 7.142 ns cycle, so each read
# register loads two clk_core edges after its read. The sweep never reads
# a macro in two successive cycles and the wrapper never issues a
# write-through. A cycle without a read, a write or an idle one, leaves
# A_DOUT as it was, as the kit's behavioural model shows by loading its
# output register only on a read; the Liberty arc from A_CLK to A_DOUT has
# no such condition, so the timer cannot see it. In shift and capture the
# wrapper holds A_MEN low through test_mode, so A_DOUT never changes there
# and the two-cycle path holds in every mode. Assertions beside the macro
# pins check the read cadence, the test-mode gate and the load two cycles
# after each read on every RTL run of the testbench.
set snapshot_macros [get_cells {*u_snap_main.u_macro *u_snap_div.u_macro}]
set snapshot_outputs [get_pins -of_objects $snapshot_macros -filter "direction == output"]
set_multicycle_path -setup 2 -from $snapshot_macros -through $snapshot_outputs
# Keep the hold check on the launch edge, as for a one-cycle path
set_multicycle_path -hold 1 -from $snapshot_macros -through $snapshot_outputs
