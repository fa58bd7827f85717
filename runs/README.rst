Runs
====

One line for each run that decided something. WNS and hold are the worst
setup and hold slack at sign-off's corners where sign-off ran, else the
flow's own report at the slow corner. Area is the cell area without macros,
fill and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Lane count 3
     - c1a8e7a
     - detailed placement
     - -8.74
     - -67.88
     - -0.60 (ideal clocks)
     - not run
     - not run
     - 697,490
     - lane_count.rst
   * - Lane count 2
     - c1a8e7a, L = 2
     - detailed placement
     - -8.74
     - -67.96
     - -0.61 (ideal clocks)
     - not run
     - not run
     - 667,230
     - lane_count.rst
   * - First whole sign-off
     - dbceacb
     - GDS, sign-off FAIL
     - 0.586
     - 0
     - 0.076
     - 0
     - 0
     - 726,736
     - signoff_1.rst
   * - Clean rebuild
     - 066d1d3
     - GDS, SIGNOFF PASS
     - 0.635
     - 0
     - 0.057
     - 0
     - 0
     - 726,417
     - signoff_2.rst
   * - make signoff, clean clone
     - ff8c791
     - GDS, SIGNOFF PASS (30 checks)
     - 0.635
     - 0
     - 0.057
     - 0
     - 0
     - 726,417
     - signoff_3.rst
   * - ECO stage, first run
     - 846c19e
     - ECO, nothing to repair
     - 0.778 (flow)
     - 0
     - 0.102 (flow)
     - 0
     - 0
     - 726,417
     - eco_stage.rst
   * - make signoff, clean clone
     - 83a6353
     - GDS, sign-off FAIL (record)
     - 0.635
     - 0
     - 0.057
     - 0
     - 0
     - 726,417
     - signoff_4.rst
   * - Release 1.0, clean clone
     - 744abd3
     - GDS, SIGNOFF PASS, make signoff and --release
     - 0.635
     - 0
     - 0.057
     - 0
     - 0
     - 726,417
     - signoff_4.rst

Overflow counts global-routing edges over their real track count. Every
routed run so far leaves one Metal2 edge one track over the reduced
capacity that the route adjustments set, with free tracks on it, which the
column does not count.

The WNS of both lane trials comes from scan_in timed into the first flop
of each chain against a functional clock, which the constraints then did
not bound; ``sdc/crossings.tcl`` now bounds it by one scan period, and the
functional endpoints of those trials had no negative slack. Their area is
the flow's design area less the 390,487 um2 of the six macros.

RTL freeze is declared at commit 6802f96, the last change to ``rtl/``. The
outline derived from the measured area at that point (die 1808.64 x
1205.82 um, core 1788.48 x 1183.14 um) is held by the locked limits' goals
on die area and aspect.

Other records: ``controller_sim.txt`` (clock controller simulation),
``clock_insertion.txt`` (insertion and skew of the final layout in each
mode), ``signoff.csv`` (the figures that sign-off's record check compares),
``own_checks.rst`` (each of the project's own checks failing on a damaged
copy), ``bench_time.rst`` (bench run times and the checks added to the
bench), ``cell_origins.txt`` (routed cells by the layout step that made
them, written by make signoff),
``timing_func.txt``, ``timing_shift.txt`` and ``timing_capture.txt``
(excerpts of the per-mode timing reports, written by make
timing-reports).
