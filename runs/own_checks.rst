The project's own checks on bad inputs
======================================

Each check that the project writes was run once on a damaged copy and
seen to fail. The damage commands are kept in ``tests/cases/``; they work
on copies and never on the build's own files.

.. list-table::
   :header-rows: 1

   * - Check
     - Damage
     - What the check printed
   * - ``tests/floorplan_check.tcl``
     - ``damage_floorplan.tcl``: u_bulk_main turned to R0, one scan input
       pin opened
     - ``floorplan_check: 31 passed, 5 failed`` (orientation, corner and
       halo of u_bulk_main, west pins, scan chains), exit 1. ``make
       floorplan-check`` repeats this on every run and fails if the
       damaged copy passes.
   * - ``tests/clock_insertion.tcl``
     - ``damage_clock_tree.tcl``: four delay cells behind clk_core, two
       ahead of one clk_ring flop
     - clk_core insertion 5.90 to 6.48 ns at the slow corner, clk_ring skew
       1.34 ns, FAIL
   * - ``tests/weight_loop_depth.py``
     - ``damage_weight_loop.py``: two flops ahead of dem_err_i[0]
     - ``dem_err_i[0] needs 6 clk_core edges, over the limit of 5``, FAIL
   * - ``tests/four_state.sh``
     - ``damage_four_state.py``: an unknown value into the dem_out_valid
       flop, its reset held off
     - dem_out_valid unknown in 3784 of 3784 samples, FAIL
   * - ``tests/scan_shift.sh``
     - ``damage_scan_chain.py``: one flop's scan enable tied low
     - chain 7 measured 0 flops with 96 errors, FAIL
   * - ``tests/controller/run.sh``
     - a capture window shortened to 50 ns, outside the repository
     - clk_adc pulses cut to 0.001 ns, caught; the protocol's window was
       then set to 80 ns

Each script also fails when its simulator, a file, or a section of its
input is missing. These runs were made on the layouts of the day they were
written and not repeated on the final layout, except the floorplan check's,
which ``make ci`` repeats.
