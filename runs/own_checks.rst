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
   * - ``tests/doc_paths.py``
     - a copy of the README in the repository root with four names
       changed: the picture's link to ``doc/layout_metal2.png``,
       ``runs/signoff_31.rst`` (named twice), ``runs/timing_metl_MODE.txt``
       and ``build/metall/``
     - one line for each of the five names (``link doc/layout_metal2.png:
       does not exist``, ``quoted runs/timing_metl_MODE.txt: no file for
       MODE func shift capture``, ``quoted build/metall/: make writes no
       folder build/metall``), then ``DOC PATHS FAIL: 5 of the names
       match no rule, 0 documents are missing``, exit 1. A name of a
       document that does not exist fails the same way. In a clean-clone
       CI of 3942408, ``make doc-paths`` gave ``DOC PATHS PASS: 389 names
       in 7 documents``, and ``make ci`` passed 26 of 26 in 1,160 s.

Each script also fails when its simulator, a file, or a section of its
input is missing. These runs were made on the layouts of the day they were
written and not repeated on the final layout, except the floorplan check's,
which ``make ci`` repeats.

The four-SRAM derivative
------------------------

The project's checks were run on release 2.0's final layout (final DEF
6aa4426b...) by ``make GRADE=4sram layout-checks``, and its CI checks by
the derivative's make targets, in the tree of 0e5ebfb and da36242. Every
check passed on the layout. The last column gives the failure that each
check was seen to give on the derivative, on a damaged copy or on an
earlier layout.

.. list-table::
   :header-rows: 1

   * - Check
     - On the derivative's layout
     - Failure seen
   * - ``tests/floorplan_check.tcl``, scan chains included
     - ``floorplan_check: 28 passed, 0 failed`` on the placed layout: one
       snapshot macro in each east corner, channels of 606.6 um, 8 chains
       of 740 and 741 flops, 5921 of 5921 scan flops chained, 39 unused
       spare flops
     - ``damage_floorplan.tcl`` on the placed layout: ``FAIL orientation
       u_bulk_main: R0, planned MX``, the corner and halo of u_bulk_main,
       ``FAIL pins west: 52 ports, 7 off the edge`` and ``FAIL scan chains:
       8 chains of 677 740 741 flops, 5858 of 5921 scan flops chained``,
       ``floorplan_check: 23 passed, 5 failed``. ``make GRADE=4sram
       floorplan-check`` fails if the copy passes.
   * - ``tests/spare_distance.py``
     - ``SPARE DISTANCE PASS: every spare type within 200.0 um (worst
       190.6 um, sg13g2_buf_1)``, 185.4 to 190.6 um by kind, on the placed
       and on the final layout
     - ``tests/cases/drop_island.py``, island i18 left out of the placed
       layout: ``island i18: without it a logic cell is 315.0 um from the
       nearest island``, every kind 317.0 to 332.7 um, such as
       ``sg13g2_sdfrbpq_1: _44533_ is 332.7 um from the nearest,
       spare_i24_flop0, over 200.0 um``, and ``SPARE DISTANCE FAIL: 9
       findings``. ``make GRADE=4sram spare-distance-check`` fails if the
       copy passes.
   * - ``tests/scan_shift.sh``
     - ``SCAN SHIFT PASS: 8 chains of 741 740 740 740 740 740 740 740
       flops``, 941 cycles, no errors
     - the final netlist before the check was given the 512-word macro's
       model: it failed, since its model list held no module
       RM_IHPSG13_1P_512x32_c2_bm_bist (runs/release_2p0.rst)
   * - ``tests/four_state.sh``
     - ``FOUR STATE PASS: netlist``, no control output unknown in 3784
       to 4452 samples
     - the same netlist before the check was given the 512-word macro's
       model: failed in the same way
   * - ``tests/weight_loop_depth.py``
     - ``WEIGHT LOOP DEPTH PASS: at most 4 clk_core edges``
     - the same netlist before the check was given the 512-word macro's
       Liberty: failed, since RM_IHPSG13_1P_512x32_c2_bm_bist was in no
       Liberty file
   * - ``tests/controller/run.sh``
     - ``CONTROLLER SIM PASS``, two pulses 7.142 and 10.000 ns apart in
       each of 18 captures a clock (runs/controller_sim_4sram.txt)
     - not run on a bad input for the derivative. The controllers are the
       block's, and the block's bad inputs above stand.
   * - ``tests/clock_insertion.tcl``
     - ``CLOCK INSERTION PASS`` in func, capture and shift
       (runs/clock_insertion_4sram.txt): clk_core 1.886 to 2.090 ns with
       a skew of 0.204 ns at the slow corner
     - the derivative's first routed layout, whose snapshot gates had no
       leaf: ``func slow clk_core 5214 1.865 2.237 0.372 pass pass FAIL``
       and ``CLOCK INSERTION FAIL: 1 figures over their limits in func``,
       the same in capture and shift
   * - ``tests/unit/run_4sram.sh`` and ``tests/snapshot_assertions.sh``
     - ``PASS snapshot_4sram``: seven sweeps of 33,295 cycles, 5,376 macro
       words checked, 0 errors
     - four broken copies of the derivative's RTL, each failing with its
       own assertion and no other: ``no_pass_gap`` (``a snapshot macro was
       read in two successive cycles``), ``write_through`` (``a
       write-through was issued to a snapshot macro``), ``no_test_gate``
       (``a snapshot macro was accessed in test mode``) and
       ``early_load`` (``a read register loaded other than two cycles
       after its read``), then ``PASS snapshot assertions: 5 copies``.
       The script itself was seen to fail on a copy of the derivative's
       RTL with the read-after-read assertion taken out
       (``DERIVATIVE_RTL=<copy> tests/snapshot_assertions.sh``): the
       no_pass_gap copy then failed on the bench's data checks alone, and
       the script ended with ``FAIL snapshot assertions: 1 of 5 copies``
       and exit status 1. On an edit that matches nothing it was not seen
       to fail.

Release 2.1
-----------

Release 2.1's own checks were run on its layout from the working tree of
686da5a (final DEF ee0bb8ab...) and on damaged inputs.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.1
     - Bad input
   * - ``tests/floorplan_check.tcl`` with ``FLOORPLAN_REFERENCE_GRID=1``
       against release 2.0's placed layout
     - ``floorplan_check: 38 passed, 0 failed``: die, four macros, 134
       signal ports, 2 supply ports, 4 halos, 18,784 VDD and 19,105 VSS
       grid shapes equal to release 2.0's
     - ``tests/cases/shift_grid.py`` on release 2.0's placed layout (one
       Metal5 point moved by 0.48 um, one halo corner by 1 um):
       ``FAIL reference halos: 4 blockages, 4 in the reference``, ``FAIL
       reference grid VDD: 18784 shapes, 18784 in the reference, 2
       differ`` and the halo of u_bulk_main, ``floorplan_check: 35
       passed, 3 failed``, exit 1
   * - ``tests/abstract_compare.py``
     - ``ABSTRACT COMPARE PASS``: header and 136 pins equal to release
       2.0's; 12,278 obstruction shapes against 12,542 and the antenna
       areas of 29 pins, not compared
     - release 2.1's abstract with one shape of adc_main_valid moved by
       0.48 um: ``pin adc_main_valid differs``, ``ABSTRACT COMPARE FAIL: 1
       differences in the header and pins``, exit 1. Release 1.4.1's
       abstract against release 2.0's: 136 differences, exit 1
   * - ``tests/recovery_goals.py``
     - ``RECOVERY GOALS PASS``: 933 clk_core tree cells (floor 817), mean
       arrivals -38 and -21 ps (clk_core, slow and fast) and -37 and -11 ps
       (clk_adc) from release 2.0's
     - release 2.0's own clock report: ``clk_core tree cells 1107 (floor
       817), at most 944: FAIL``, exit 1. Release 1.4.1's arrivals against
       release 2.0's: +84 ps on clk_core and -51 ps on clk_adc at the slow
       corner, ``RECOVERY GOALS FAIL: 2 goals missed``, exit 1
   * - release 2.1's settings (``flow/grade_4sram_recovery.tcl``), start
       check
     - ``release 2.1: ... matches the released sha256 6aa4426b...`` in
       every session
     - ``make GRADE=4sram_recovery recovery-start-check``, a copy of release
       2.0's final DEF with one line added: ``has sha256 2be098bc...,
       the released layout has 6aa4426b...``, exit 1
   * - ``flow/tree_trace.py``
     - ``tree_trace: wrote runs/tree_trace.txt`` from three layouts
     - a trace folder that does not exist: a FileNotFoundError, exit 1

Releases 1.4.2, 1.3.1 and 2.1.1
-------------------------------

The checks of the reacquire mend were run on the three mended layouts
and sources in the working tree, and on damaged inputs.

.. list-table::
   :header-rows: 1

   * - Check
     - Mended releases
     - Bad input
   * - ``tests/reacquire_miss.sh``
     - On the RTL of releases 1.4.1, 1.3 (``--period 6.4``) and 2.0, with
       the bench patched: both writes from IDLE raise ACQUISITIONS by 2,
       ``REACQUIRE MISS PASS``. With ``--mended``: rises of 1, BENCH PASS,
       ``REACQUIRE MISS PASS``
     - the mended RTL without ``--mended``: ``REACQUIRE MISS FAIL: the
       bench passed, so a reacquire write from IDLE counted one start``; a
       bench patch with one context line changed: ``does not apply to the
       bench of build/metal/src``; the simulator off the path:
       ``REACQUIRE MISS FAIL: simulator not installed``. Each exit 1
   * - the edit stage's start check (``flow/metal_edit.tcl`` with
       ``flow/release_1p4p1.sha256``, ``flow/release_1p3.sha256`` and
       ``flow/release_2p1.sha256``)
     - ``metal edit: start ... matches the released sha256`` for 0facfdbd...,
       79f79be4... and ee0bb8ab...
     - ``make GRADE=reacquire fix-start-check`` and the same for the other
       two, on copies of the released DEFs with one line added: ``has
       sha256 590c111d..., the released layout has 0facfdbd...`` (and
       c9d5b3d6... against 79f79be4..., b97a56cd... against ee0bb8ab...),
       exit 1
   * - ``flow/reacquire_edits.tcl``, its limit of 40 cells of next-state
       logic
     - 4 to 6 cells in the three layouts
     - its first version, which took a register from the master's
       sequential flag, which no timing view had set: ``the next-state
       logic of the toggle passes 40 cells``, exit 1
   * - the feed-point comparison of ``make layout-checks``
     - ``feed points equal those of signoff/cuyahoga_ifc.power.toml`` (and
       of the 156 and 4sram files)
     - a copy of release 1.4.2's feed points with one point moved by
       1 um: ``differ``, exit 1
   * - ``tests/doc_paths.py`` with the mended releases' build folders
     - ``DOC PATHS PASS``
     - ``build/grade_4sram_reacquir/`` in the building document: ``make
       writes no folder build/grade_4sram_reacquir``, ``DOC PATHS FAIL``
