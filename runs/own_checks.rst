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
   * - ``tests/clock_insertion.tcl``, trees' own skew target
     - the release 1.0 layout, rebuilt from commit 74798ae with a final DEF
       byte for byte the released one, whose clk_core skew was known to be
       over the target
     - ``func slow clk_core 5188 1.771 2.206 0.435 pass pass FAIL`` and
       ``CLOCK INSERTION FAIL: 1 figures over their limits in func``; the
       same in shift for clk_scan, exit 1
   * - ``flow/cell_origins.py``
     - copies of the cell lists of the release 1.1 layout: one list taken
       out; one older than the list before it; one list cut to its first
       40 lines and its end line; the same list with only its end line
       taken off
     - ``FAIL, stage global_route has steps [1, 2, 4, 5], not 1 to 4``;
       ``FAIL, ...0804_hold_repair.txt is older than
       ...0803_power_recovery.txt, so it is left from an earlier run``;
       ``FAIL, ...0804_hold_repair.txt lists 40 cells where its end line
       gives 37985``; ``FAIL, ...0804_hold_repair.txt has no end line, so
       it was cut short``; exit 1 each. Before the lists carried an end
       line, a list cut to 40 lines passed and gave the missing cells to
       the next step; the end line was added for that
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
   * - ``tests/floorplan_check.tcl`` against a reference layout
     - ``damage_floorplan.tcl`` with ``DAMAGE_MOVE_PIN='dem_err_i[0]'``:
       that pin moved ten tracks (4.2 um) along the east edge of the
       grade's placed layout, checked against the block's placed layout
     - ``FAIL reference pins: 134 ports, 134 in the reference, 1 differ:
       dem_err_i[0] ...``, exit 1. ``make GRADE=156 floorplan-check``
       repeats this in CI and fails if the copy passes.
   * - ``tests/clock_insertion.tcl``, trees' own target with the macro
       clock advance
     - the grade's final layout judged with the block's settings, which
       give the SRAM clock pins no advance
     - ``func slow clk_core 5188 1.735 2.130 0.395 pass pass FAIL`` and
       ``CLOCK INSERTION FAIL: 1 figures over their limits in func``
       (runs/release_1p3.rst)
   * - ``tests/controller/run.sh`` at a given period
     - the bench run with clk_core at 7.142 ns while its checks expect
       6.4 ns (``+core_expect_ns=6.4``)
     - ``FAIL ... core pulses 7.142 ns apart`` in each of 18 captures and
       ``CONTROLLER SIM FAIL (20 errors)``, exit 1
   * - ``tests/unit/run.sh``
     - ``UNIT_RTL`` pointed at a copy of ``rtl/`` in which bit 7 of the I
       sample read from weight-history entry 11 is inverted, outside the
       repository (runs/unit_benches.rst)
     - ``FAIL edge 159: weight 4838,-7907 expected 4838,-7908`` and
       ``FAIL weight_loop: exit status 1``, ``unit testbenches: 1 passed,
       1 failed``, exit 1, at seeds 1, 2 and 3. The reader's new strobe
       checks failed in the same way on two more changed copies
       (runs/unit_benches.rst, section The other survivors)
   * - ``tests/spare_distance.py``
     - ``tests/cases/drop_island.py``: island i35 left out of a copy of
       the islands that ``tests/cases/grid_spares.py`` lays at the grid
       points of the placed layout; also release 1.2's DEF, with no
       spares, and DEFs cut short in COMPONENTS and in NETS
     - ``sg13g2_xor2_1: rebuffer12 is 327.7 um from the nearest,
       spare_i30_xor20, over 200.0 um`` and ``SPARE DISTANCE FAIL: 9
       findings``, exit 1; ``no spare cells in ...``; ``... ends inside
       COMPONENTS``. ``make ci-spare-distance`` repeats the first in CI
       and fails if the copy passes. On release 1.4's final layout with
       island i35 left out the check failed with every type over 300 um
       (runs/release_1p4.rst).
   * - ``tests/floorplan_check.tcl``, scan chains with a wired spare flop
     - the first one-island trial, whose spare flop was spliced into a
       chain that was already 737 flops long (runs/spare_trial.rst)
     - ``FAIL scan chains: 8 chains of 736 737 738 flops, 5894 of 5894
       scan flops chained``, exit 1
   * - the metal stage's start check (flow/metal_edit.tcl)
     - release 1.4's final DEF with one comment line added
     - ``metal edit: ... has sha256 ..., the released layout has
       4bece04a...``, exit 1. ``make metal-start-check`` repeats this in
       make signoff and fails if the stage takes the copy.
   * - ``tests/first_snapshot_miss.sh``
     - release 1.2's RTL with the first-snapshot fix applied, where the
       patched bench passes, so the script must fail
     - ``FIRST SNAPSHOT MISS FAIL: the bench passed, so no converter reset
       phase missed output 9``, exit 1

Each script also fails when its simulator, a file, or a section of its
input is missing. These runs were made on the layouts of the day they were
written and not repeated on the final layout, except the floorplan check's,
which ``make ci`` repeats.
