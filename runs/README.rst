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

   * - Release 1.0 rebuilt with cell lists (A)
     - 74798ae
     - GDS, --only power
     - 0.635 (release 1.0)
     - 0
     - 0.057 (release 1.0)
     - 0
     - not run
     - 726,417
     - release_1p1.rst
   * - Shared ties (B)
     - df218f8
     - GDS, --only power
     - not read
     - not read
     - not read
     - 0
     - not run
     - 721,796
     - release_1p1.rst
   * - New trees, no power recovery (C)
     - aad438d and the trees of 257dc79, recovery taken out
     - GDS, --only power,slack
     - 0.721
     - 0
     - 0.082
     - 0
     - not run
     - 685,339
     - release_1p1.rst
   * - New trees and recovery, release 1.0 outline (D)
     - d936feb
     - GDS, --only slack,clocks,electrical,power
     - 0.416
     - 0
     - 0.072
     - not read
     - not run
     - 682,800
     - release_1p1.rst
   * - Derived outline (E)
     - d936feb, growths of D
     - GDS, --only slack,clocks,electrical,power
     - 0.455
     - 0
     - 0.087
     - not read
     - not run
     - 688,998
     - release_1p1.rst
   * - Setup repair only on failing paths (F)
     - 59ab317, growths of D
     - GDS, --only power,slack,electrical
     - 0.443
     - 0
     - 0.068
     - 0
     - not run
     - 685,034
     - release_1p1.rst
   * - F with the placement's setup repair (G)
     - F, one line changed
     - GDS, --only power,slack,electrical
     - 0.402
     - 0
     - 0.082
     - not read
     - not run
     - 686,328
     - release_1p1.rst
   * - make signoff, working tree (H)
     - f8f40d0
     - GDS, sign-off FAIL (goals: pending row's key; record)
     - 0.443
     - 0
     - 0.068
     - 0
     - 0
     - 685,034
     - release_1p1.rst
   * - Release 1.1, clean clone
     - 81c6c3f
     - GDS, make signoff SIGNOFF OPEN (die area goal); --release SIGNOFF FAIL on that goal alone
     - 0.443
     - 0
     - 0.068
     - 0
     - 0
     - 685,034
     - signoff_5.rst
   * - Release 1.1 on the release 1.1 die area goal, clean clone
     - b3d4a43
     - GDS, make signoff SIGNOFF PASS (30 checks); --release SIGNOFF PASS
     - 0.443
     - 0
     - 0.068
     - 0
     - 0
     - 685,034
     - signoff_6.rst
   * - Release 1.2 ECO, first placement trial
     - working tree before 893ed2b
     - ECO routed, flow extraction
     - 0.216 (flow, at the output registers)
     - 0
     - 0.102 (flow)
     - 0
     - 0
     - 685,649
     - release_1p2.rst
   * - Release 1.2 ECO, working tree
     - 893ed2b, 929d1aa
     - ECO GDS, SIGNOFF PASS (30 checks, --record)
     - 0.444
     - 0
     - 0.068
     - 0
     - 0
     - 685,649
     - release_1p2.rst
   * - Release 1.2 and its base, clean clone
     - 3383ef1
     - GDS, make signoff SIGNOFF PASS for both (30 and 31 checks); both --release SIGNOFF PASS
     - 0.444
     - 0
     - 0.068
     - 0
     - 0
     - 685,649
     - signoff_7.rst
   * - Release 1.3 grade, first build, working tree
     - 4b074ea
     - GDS, SIGNOFF FAIL on record alone (29 passed); the record run with --record followed
     - 0.088
     - 0
     - 0.075
     - 0
     - 0
     - 689,510
     - release_1p3.rst
   * - Releases 1.1, 1.2 and 1.3, clean clone
     - a68b1ed (61350e4 for the ECO's own checks)
     - GDS, make signoff SIGNOFF PASS for all three (30, 31, 30 checks); all three --release SIGNOFF PASS; the ECO's own checks stopped on a recipe error, then passed
     - 0.088 (grade)
     - 0
     - 0.075 (grade)
     - 0
     - 0
     - 689,510 (grade)
     - signoff_8.rst
   * - Releases 1.1, 1.2 and 1.3, clean clone
     - 5b5809e
     - GDS, make signoff exit 0 with SIGNOFF PASS for all three (30, 31, 30 checks) and every project check passed; all three --release SIGNOFF PASS
     - 0.088 (grade)
     - 0
     - 0.075 (grade)
     - 0
     - 0
     - 689,510 (grade)
     - signoff_9.rst
   * - Releases 1.1, 1.2 and 1.3, clean clone with the unit testbenches in CI
     - 0e59e4f
     - GDS, make signoff exit 0 with SIGNOFF PASS for all three (30, 31, 30 checks) and every project check passed; all three --release SIGNOFF PASS; final DEFs as before
     - 0.088 (grade)
     - 0
     - 0.075 (grade)
     - 0
     - 0
     - 689,510 (grade)
     - signoff_10.rst
   * - One-island spare trial, placed and wired (three trials)
     - working tree, before 3f1c012 to e4ece73
     - sign-off's logic, gatesim and timing groups, 15 of 15 in each; the second wired copy failed the project's scan check on a 738-flop chain
     - 0.4435
     - 0
     - 0.0682
     - 0
     - 0
     - 685,838 (placed copy)
     - spare_trial.rst
   * - Release 1.4, first routing of the tie nets
     - working tree before 3f1c012
     - tie nets routed with every other net held: 45 violations after 24 rounds (32 shorts, 13 spacing at spare pins under Metal2)
     - not run
     - not run
     - not run
     - 0
     - 45
     - 692,442
     - release_1p4.rst
   * - Release 1.4, spares
     - 6c2df55, d2378c9
     - GDS; SIGNOFF FAIL on record alone, then SIGNOFF PASS with --record (30 checks); every project check passed
     - 0.4435
     - 0
     - 0.0682
     - 0
     - 0
     - 692,442
     - release_1p4.rst
   * - Release 1.4.1, metal-only fix
     - 6c2df55, d2378c9
     - GDS; SIGNOFF FAIL on frozen (an exception that matched no change) and record, then SIGNOFF PASS with --record (30 checks); every project check passed
     - 0.4435
     - 0
     - 0.0682
     - 0
     - 0
     - 692,442
     - release_1p4p1.rst
   * - Releases 1.1 to 1.4.1, clean clone
     - d2378c9
     - GDS, make signoff exit 0 in 1 h 59 min with SIGNOFF PASS for all five (30, 31, 30, 31, 31 checks) and every project check passed; all five --release SIGNOFF PASS; final DEFs as in the working tree
     - 0.088 (grade), 0.4435 (1.4, 1.4.1)
     - 0
     - 0.068 (1.4, 1.4.1)
     - 0
     - 0
     - 692,442 (1.4, 1.4.1)
     - signoff_11.rst
   * - Release 2.0, first outline and placement
     - a030f6a's netlist, layout scripts in the working tree
     - detailed placement; die 1746.24 x 1164.24 um; snapshot read registers up to 191 um from their macros
     - +0.86 (flow, ideal clocks)
     - not read
     - not read
     - not run
     - not run
     - not read
     - release_2p0.rst
   * - Release 2.0, first routed layout, no spares, read registers held at the macro pins
     - a030f6a's netlist, layout scripts in the working tree
     - GDS and views; the project's tree target failed (clk_core skew 0.372 ns), 16 snapshot gates without a leaf
     - +0.49 (flow, global route)
     - not read
     - +0.10 (flow, global route)
     - not read
     - not read
     - not read
     - release_2p0.rst
   * - Release 2.0, first sign-off try
     - working tree after 6f23151, DEF 2dddd799
     - GDS, SIGNOFF FAIL (clocks: 8 clock pins at 172 ps, over 150 ps at typical; record)
     - 0.2548
     - 0
     - 0.0742
     - not read
     - 0 (layout read not known)
     - 685,609
     - release_2p0.rst
   * - Release 2.0, working tree
     - da36242 (7024d32 adds only reports), DEF 6aa4426b
     - GDS, SIGNOFF PASS (29 checks, --record); every project check passed
     - 0.1918
     - 0
     - 0.0705
     - 0
     - 0
     - 693,241
     - release_2p0.rst
   * - make signoff, fresh clone, six configurations
     - 181f78a
     - GDS, SIGNOFF PASS for all six (30, 31, 30, 31, 31, 30 checks), exit status 0 in 2 h 16 min; every project check passed on all six layouts
     - 0.1918 (release 2.0)
     - 0
     - 0.0705 (release 2.0)
     - 0
     - 0
     - 693,241 (release 2.0)
     - signoff_12.rst
   * - Release runs, six configurations, the same clone
     - 6575b08 (181f78a's build)
     - all six --release SIGNOFF PASS (30, 31, 30, 31, 31, 30 checks for releases 1.1, 1.2, 1.3, 1.4, 1.4.1, 2.0), one at a time, 797 to 911 s each
     - 0.1918 (release 2.0)
     - 0
     - 0.0705 (release 2.0)
     - 0
     - 0
     - 693,241 (release 2.0)
     - signoff_12.rst
   * - make signoff and release runs, fresh clone, six configurations
     - 6170110
     - GDS, make signoff exit 0 in 2 h 16 min with SIGNOFF PASS for all six and every project check passed; all six --release SIGNOFF PASS one at a time, 745 to 893 s each; final DEFs as before
     - 0.1918 (release 2.0)
     - 0
     - 0.0705 (release 2.0)
     - 0
     - 0
     - 693,241 (release 2.0)
     - signoff_13.rst
   * - Release 2.1, build A1: release 2.0's synthesized netlist placed again
     - working tree after e504a46
     - GDS; layout checks and clock report (952 tree cells, over 944); sign-off frozen FAIL on logic (613 changes), run stopped
     - 0.50 (flow, global route)
     - 0
     - 0.10 (flow)
     - 0
     - 0 (router)
     - not measured
     - release_2p1.rst
   * - Release 2.1, build A2, working tree
     - 686da5a, DEF ee0bb8ab
     - GDS, SIGNOFF PASS (30 checks, --record); 933 tree cells; layout checks passed
     - 0.3753
     - 0
     - 0.0707
     - 0
     - 0
     - 694,910
     - release_2p1.rst
   * - make signoff, fresh clone, seven configurations
     - fb94159
     - GDS, make signoff exit 0 in 2 h 57 min with SIGNOFF PASS for all seven and every project check passed; final DEFs as before, release 2.1's ee0bb8ab; release runs not yet run
     - 0.3753 (release 2.1)
     - 0
     - 0.0707 (release 2.1)
     - 0
     - 0
     - 694,910 (release 2.1)
     - signoff_14.rst
   * - Release 1.4.2, pins moved alone
     - working tree before ba97ed4
     - final DEF and timing reports
     - -0.0065 (views, slow)
     - not measured
     - 0.0704 (views)
     - 0
     - 0 (router)
     - 692,442
     - release_reacquire.rst
   * - Release 1.4.2, compare on a spare XOR
     - working tree before ba97ed4
     - final DEF and timing reports
     - -0.2870 (views, slow)
     - not measured
     - 0.0704 (views)
     - 0
     - 0 (router)
     - 692,442
     - release_reacquire.rst
   * - Release 2.1.1, pins moved alone
     - working tree before ba97ed4
     - held route stopped after 33 iterations with 1 to 3 violations
     - not run
     - not run
     - not run
     - 0
     - 1 to 3 (router)
     - 694,910
     - release_reacquire.rst
   * - Releases 1.4.2, 1.3.1 and 2.1.1, working tree
     - ba97ed4, DEFs 409b4455, 82e2f53d, c7c71cda
     - GDS, SIGNOFF PASS for each (30 checks, --record); layout checks passed
     - 0.0746, 0.0877, 0.3753
     - 0
     - 0.0682, 0.0755, 0.0712
     - 0
     - 0
     - 692,442, 689,510, 694,910
     - release_reacquire.rst
   * - Releases 1.4.2, 1.3.1 and 2.1.1, fresh clone
     - 1fd24c8, brought forward to eefb7f7
     - GDS, make GRADE=... signoff exit 0 for each, SIGNOFF PASS (31 checks); release runs SIGNOFF PASS (31 checks); DEFs as in the working tree
     - 0.0746, 0.0877, 0.3753
     - 0
     - 0.0682, 0.0755, 0.0712
     - 0
     - 0
     - 692,442, 689,510, 694,910
     - release_reacquire.rst
   * - make signoff, fresh clone, ten configurations
     - 28afaca
     - GDS, make signoff exit 0 in 2 h 38 min with SIGNOFF PASS for all ten and every project check passed; all ten final DEFs as released; release runs not run
     - 0.0746, 0.0877, 0.3754 (releases 1.4.2, 1.3.1, 2.1.1)
     - 0
     - 0.0682, 0.0755, 0.0712
     - 0
     - 0
     - 692,442, 689,510, 694,910
     - signoff_15.rst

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
on die area and aspect. Release 1.1 derives its outline from the area of
its own flow (die 1769.28 x 1179.36 um, core 1749.12 x 1156.68 um)
(``release_1p1.rst``), and the specification's die area goal now holds
that outline (``signoff_6.rst``).

Other records: ``controller_sim.txt`` (clock controller simulation),
``clock_insertion.txt`` (insertion and skew of the final layout in each
mode; ``clock_insertion_eco.txt`` for release 1.2), ``signoff.csv`` (the figures that sign-off's record check compares),
``own_checks.rst`` (each of the project's own checks failing on a damaged
copy), ``bench_time.rst`` (bench run times and the checks added to the
bench), ``cell_origins.txt`` (routed cells by the layout step that made
them, written by make signoff; ``cell_origins_1p0.txt`` keeps release
1.0's), ``clock_tree.txt`` (the clock tree report of the final layout in
each mode, written by make signoff), ``release_1p1.rst`` (the builds of
release 1.1 and what each decided),
``release_1p2.rst`` (how the release 1.2 ECO was shaped and what it
did), ``timing_func.txt``, ``timing_shift.txt`` and ``timing_capture.txt``
(excerpts of the per-mode timing reports, written by make
timing-reports; ``timing_eco_*.txt`` for release 1.2, written by make
eco-timing-reports), ``eco_output_registers.txt`` (slacks into the 32
output registers of both releases, written by make eco-timing-reports).
The 156.25 MHz grade of release 1.3 has its own ``timing_156_*.txt``,
``clock_insertion_156.txt``, ``clock_tree_156.txt``,
``cell_origins_156.txt`` and ``controller_sim_156.txt``, written by the
same targets with ``GRADE=156``, ``macro_ties_156.txt`` (the ties of the
macros' constant pins on release 1.2 and on the grade, written by make
GRADE=156 tie-report) and ``release_1p3.rst`` (its build and what it
decided). ``signoff_8.rst``, ``signoff_9.rst`` and ``signoff_10.rst``
record the clean-clone sign-off runs of release 1.3, ``signoff_11.rst``
that of releases 1.4 and 1.4.1, and ``signoff_12.rst`` that of release
2.0 beside the other five, with the release runs of all six, and
``signoff_13.rst`` both again from a fresh clone of 6170110. Releases 1.4 and 1.4.1 have
``spare_trial.rst`` (the one-island trial), ``release_1p4.rst`` and
``release_1p4p1.rst`` (their builds and first sign-offs), and their own
``timing_spares_*.txt``, ``timing_metal_*.txt``,
``clock_insertion_spares.txt``, ``clock_insertion_metal.txt``,
``clock_tree_spares.txt``, ``clock_tree_metal.txt``,
``cell_origins_spares.txt``, ``cell_origins_metal.txt`` and
``metal_changed_paths.txt``, written by the same targets with the
``spares-`` and ``metal-`` prefixes. ``unit_benches.rst``
records the unit testbenches' move into CI and their runs on the
surviving mutants. Release 2.0, the four-SRAM derivative, has
``release_2p0.rst`` (its builds, sign-off, unit testbench and mutants) and
its own ``timing_4sram_*.txt``, ``clock_insertion_4sram.txt``,
``clock_tree_4sram.txt``, ``cell_origins_4sram.txt``,
``controller_sim_4sram.txt`` and ``snapshot_timing_4sram.txt`` (the
snapshot macros' two-cycle read and input slacks), written by the same
targets with ``GRADE=4sram``. Release 2.1, the clock-tree recovery of the derivative, has
``release_2p1.rst`` (the trace of release 2.0's tree, the trials and its
builds), ``tree_trace.txt`` (the clk_core trees of releases 1.4.1, 2.0 and
2.1 by tap, written by make tree-trace) and its own
``clock_tree_4sram_recovery.txt`` and the other files of the same names
with ``4sram_recovery``, written by the same targets with
``GRADE=4sram_recovery``. Releases 1.4.2, 1.3.1 and 2.1.1, the reacquire
mend, have ``release_reacquire.rst`` (the trials, their sign-off and the
fresh clone that rebuilt them) and their own ``timing_reacquire_*.txt``,
``clock_insertion_reacquire.txt``, ``controller_sim_reacquire.txt`` and
the files of the same names with ``156_reacquire`` and
``4sram_reacquire``, written by the same targets with ``GRADE=reacquire``,
``GRADE=156_reacquire`` and ``GRADE=4sram_reacquire``.
``signoff_14.rst`` records make signoff of releases 1.1 to 2.1 from a
fresh clone of fb94159, and ``signoff_15.rst`` that of all ten
configurations from a fresh clone of 28afaca.
