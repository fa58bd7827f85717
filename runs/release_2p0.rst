Release 2.0: the four-SRAM derivative
=====================================

Release 2.0 is the block with one 512-word single-port snapshot macro per
branch in place of two 256-word ones, laid out on a die of its own with
spare islands from its first layout (specification, section Release 2.0,
the four-SRAM derivative). This record gives the runs that shaped its
layout, from the first outline to the final sign-off, and the checks of
its RTL and bench.

The derivative's RTL is that of a030f6a, and its bench patch that of
db33df2, applied from 76a7f92 on. Every layout below was built from
a030f6a's synthesized netlist. The layout's scripts were changed in the
working tree over these runs and committed in 232a5fd and bb2ab6a, the
spare islands in fa6a22a and the sign-off configuration in da36242. With
the committed scripts make rebuilt the stages from global placement on
(the floorplan's inputs were unchanged) and wrote the final DEF byte for
byte as before, sha256
6aa4426b0da6c3e091b990889c86253661c5ff064a02ab993d2a4f8734f06e27. The
final sign-off ran in the working tree of da36242, and 7024d32 added only
the generated reports in runs/ and the layout picture.

Bench and synthesis
-------------------

Synthesis of the derivative's RTL gave 33,219 cells, 909,024 um2 with the
four macros, and equivalence proved the netlist equal to the RTL with the
four macros compared at their pins. Sign-off's bench on the RTL, with
release 1.4.1's bench unchanged, failed one run of twelve:

::

    FAIL  bench        17 of 18 items passed, 38 s
            fail run/test=cancel_sweep: BENCH FAIL, after: ERROR at 599.065 us: the cancels did not straddle the end of the sweep; the placement figures need measuring again

The cancel_sweep run aims a reacquire write and a fade a few cycles before
and after the end of a sweep, from the figure SWEEP_END_CYCLES. The
derivative's sweep ends later (the idle cycle at each of the 128 pass
boundaries, the two-cycle read and the snapshot marked ready a cycle after
its last write), so even the cancels aimed after the end fell before it.
The end was measured
on the derivative's RTL, and derivative/bench.patch moves the figure on a
copy of release 1.4.1's patched bench.

.. list-table::
   :header-rows: 1

   * - Bench on the derivative's RTL
     - Release 1.4.1's bench
     - With derivative/bench.patch
   * - SWEEP_END_CYCLES
     - 33158
     - 33288
   * - cancel_sweep
     - FAIL at 599.065 us
     - PASS, cancels at -3, +3, -5 and +5 cycles from the end
   * - Bench runs passed
     - 11 of 12
     - 12 of 12

The unpatched bench was run once more after the patch was written and
failed in the same way, so the change of figure alone makes the
difference. No other check of the bench was changed.

Outline
-------

The floorplan stage sized the die from the synthesized netlist, with the
block's growths and the spare islands' area added before the division by
53%. The first runs took a stand-in of 36 islands of 188.7 um2, before the
derivative's grid was written. With the grid's own count (39 islands of
163.30 um2) the die is the same, because the 424 um2 between the two is
far less than one row of core (6,525 um2):

::

    netlist cells 557211 um2, scan flops add 85944 um2, macros 351973 um2
    spare islands 39 of 163.3 um2 add 6369 um2
    core 1726.08 x 1141.56 um, die 1746.24 x 1164.24 um
    north macro row 1159.47 um in a 1726.08 um core
    utilization planned 53.1% of a 1970424 um2 core

The die is 2,033,042 um2 at an aspect of 1.4999, inside the derivative's
goals of 2,013,000 to 2,054,000 um2 and 1.49 to 1.51, and the core is
1,970,424 um2. Each snapshot macro stands alone in an east corner, and
both channels between a 2P macro and a snapshot macro are 606.6 um. The
changed floorplan stage, run on the
setup databases of the block and the grade, wrote their floorplan DEFs
byte for byte as before, and whole rebuilds of both with every changed
script gave their final DEFs 46a30fbe... and 79f79be4....

Read registers at the macro pins
--------------------------------

After the first placement the 2P macros' read registers stood beside
their pins, as in the block, but the snapshot macros' read registers had
drifted toward the correlator lanes. Distance from each A_DOUT pin to its
register's D input, in the placed DEF:

::

    u_bulk_div.u_macro            R0 loads 24 median 29 max 49
    u_bulk_main.u_macro           MX loads 24 median 28 max 37
    u_snapshot.u_snap_div.u_macro R0 loads 32 median 72 max 159
    u_snapshot.u_snap_main.u_macro MX loads 32 median 133 max 191

The read path is a multicycle path of 2 with about 7 ns to spare, so
timing-driven placement no longer pulls the register to the macro, and
wire length pulls it toward the lanes that it feeds. Global placement
now holds the registers on the outputs of the macros that the setting
macro_register_cells names (only the derivative sets it) in the pin's
column, just past the 20 um halo of the pin edge, in two rows, fixed
through global placement and free again for legalization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - u_snap_div A_DOUT to read register, median and max
     - 72 and 159 um
     - 30 and 33 um
   * - u_snap_main A_DOUT to read register, median and max
     - 133 and 191 um
     - 30 and 33 um
   * - Setup after placement, func, slow, ideal clocks (flow)
     - +0.86 ns
     - +0.56 ns
   * - Setup and hold after global routing (flow)
     - +0.48 and +0.10 ns
     - +0.49 and +0.10 ns

The setup lost at placement is on other paths (Farrow filter, weight
loop) that the fixed registers crowd, and it stays positive through
routing. On the final layout the two-cycle read has 6.995 ns of setup
slack at the slow corner and 2.180 ns of hold at the fast corner
(runs/snapshot_timing_4sram.txt).

The snapshot unit's clock gates
-------------------------------

The first routed layout, without spares, met the specification's limits
on insertion and skew but failed the trees' own target of 0.30 ns at the
slow corner (tests/clock_insertion.tcl, the same in capture and shift):

::

    func slow clk_core 5214 1.865 2.237 0.372 pass pass FAIL u_weight_loop.cycle[2]$_DFF_PP0_/CLK
    CLOCK INSERTION FAIL: 1 figures over their limits in func

The registers of the north-east quadrant arrived about 0.17 ns after those
of the west. The derivative's snapshot unit names the gates of its read
and wait registers u_main_gate and u_div_gate, 16 gates that the flow's
pattern for functional gates (``*u_gate.u_cell``) did not match. They got
no leaf buffer, so a drive-1 gate drove eight flops (up to 290 ps of slew
at a register), and the tap balance took their early CLK pins for
registers, so that the middle of two taps' arrivals read low and those
taps were delayed too far. The derivative's settings now give the pattern
as a list that names both, and the tree and timing scripts take a list
(one pattern for the block and the grade, as before).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Functional gates and leaf buffers
     - 394 and 395
     - 410 and 411
   * - Arrivals of the south-east and north-east taps' registers
       before balancing
     - 1.517 to 1.911 and 1.683 to 2.095 ns
     - all four taps 1.897 to 2.016 ns
   * - clk_core, func, slow, all sinks
     - 1.865 to 2.237 ns, skew 0.372 ns
     - 1.895 to 2.079 ns, skew 0.184 ns
   * - Trees' own target
     - FAIL
     - pass

First sign-off try and gate leaves split by span
------------------------------------------------

The first whole sign-off run, on the layout with the gate fix (final DEF
2dddd799...) in the working tree after 6f23151, failed the clocks check
and the record check:

::

    FAIL  clocks       24 of 27 items passed, 567 s
            fail slew/func/typ_1p20V_25C: 172.01 ps (at most 150), u_settings_sync.g_settings_bank[13].bits[105]$_DFF_P_/CLK; 8 of 5933 pins over
            fail slew/shift/typ_1p20V_25C: 172.01 ps (at most 150), u_settings_sync.g_settings_bank[13].bits[105]$_DFF_P_/CLK; 8 of 5923 pins over
            fail slew/capture/typ_1p20V_25C: 172.01 ps (at most 150), u_settings_sync.g_settings_bank[13].bits[105]$_DFF_P_/CLK; 8 of 5933 pins over
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cuyahoga_ifc_4sram: run once with --record, and commit it
    SIGNOFF FAIL cuyahoga_ifc_4sram (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, rebuilt, levels, faults

The eight pins over the limit are the eight registers of one gated
settings bank. Placement left two of them at (886, 539) um and six at
(530, 470) um, and the gate's single leaf (sg13g2_buf_2 at their centroid)
drove a net about 450 um long. The leaf is sized while the clocks are
still ideal, when a pin's slew is the driver's alone (0.089 ns at all
eight pins). With the clock propagated the same leaf gave 0.29 ns at the
slow corner on the placement's wires and 172 ps at typical in sign-off.
Where the setting gate_leaf_span exists, the tree stage now splits a
gate's registers into groups, each starting from the westmost register
left and taking the nearest others while its box stays within the span
and the fanout limit, and gives each group its own leaf. The derivative
sets the span to the tree builder's cluster diameter, 150 um of half
perimeter. The block and the grade do not set it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (2dddd799...)
     - After (e181709f..., no spares)
   * - Leaf buffers for 410 gates
     - 411
     - 426
   * - Worst clock pin slew at typical, sign-off
     - 172.01 ps, 8 pins over 150 ps
     - 101.42 ps, none over
   * - Sign-off's clocks check
     - 24 of 27
     - 27 of 27
   * - clk_core, func, slow, skew (project's check)
     - 0.184 ns
     - 0.210 ns, target 0.30 ns
   * - Worst setup and hold, sign-off
     - 0.2548 and 0.0742 ns
     - 0.3381 and 0.0716 ns

The after column comes from a run of sign-off's layout groups alone
(placement, macros, grid, routing, antenna, slack, clocks and
electrical). The first try's other 28 checks passed, among them power
(55.785 mW at typical) and IR (0.074% on the worse rail). The flow rebuilt
the layout while the try ran, so its report names a DEF and GDS written
after it started (DEF 6aa4426b...). Its layout figures (37,908 cells,
685,609 um2, 52.66%) are those of 2dddd799..., as in the layout groups'
own run of that DEF, but which layout its later checks (routing, DRC and
LVS) read is not known. The final run repeats them.

Spare islands
-------------

The scan stitch stage makes the islands after its ties, where the
settings set spare_islands, and the floorplan counts the grid's islands
into the outline. The whole flow was then run again from the floorplan.

::

    spare islands: point (10.08, 44.62) on u_bulk_main.u_macro moves to (10.08, 176.31)
    spare islands: point (1448.48, 44.62) on u_snapshot.u_snap_main.u_macro moves to (1448.48, 230.68)
    spare islands: point (1592.32, 1119.62) on u_snapshot.u_snap_div.u_macro moves to (1592.32, 933.56)
    spare islands: 39 grid points, 8 moved beside a pin edge
    spare islands: 468 cells in 39 islands, 6368.5 um2, 0.96% of the 661612 um2 of cells before them

The stage counts its share against the cells at the scan stitch. Against
the routed layout's 686,872 um2 of other cells the islands are 0.93%,
under the cap of 6,869 um2. The spare distance check on the placed layout
reads a worst distance of 190.6 um (sg13g2_buf_1), and 185.4 um
(sg13g2_mux2_1) to 190.6 um by kind. It fails on a copy without island
i18, whose loss leaves a logic cell 315.0 um from every island and every
kind over 200 um:

::

    sg13g2_inv_1: _44533_ is 317.0 um from the nearest, spare_i15_inv0, over 200.0 um
    sg13g2_sdfrbpq_1: _44533_ is 332.7 um from the nearest, spare_i24_flop0, over 200.0 um
    SPARE DISTANCE FAIL: 9 findings

.. list-table::
   :header-rows: 1

   * - Figure (flow, unless marked)
     - Without spares
     - With spares
   * - Die
     - 1746.24 x 1164.24 um
     - the same
   * - Placed cells, cell area and utilization (sign-off)
     - 37,974; 685,921 um2; 52.67%
     - 38,395; 693,241 um2; 53.05%
   * - Setup after placement, func, slow
     - +0.56 ns
     - +0.56 ns
   * - Setup and hold after global routing
     - +0.51 and +0.10 ns
     - +0.50 and +0.10 ns
   * - Overflow after global routing; router violations
     - 0; 0
     - 0; 0
   * - Worst setup and hold, sign-off
     - 0.3381 and 0.0716 ns
     - 0.1918 and 0.0705 ns
   * - clk_core, func, slow, skew (project's check)
     - 0.210 ns
     - 0.204 ns

With the spares the worst setup slack fell by 0.146 ns, to the path from
u_farrow.farrow_i[8] to u_combiner.product_ii[26]. Why that path lost its
slack was not traced. The floorplan check finds the 39 spare flops unused
and the eight chains at 740 and 741 flops.

Final layout
------------

The final layout was built with ``make GRADE=4sram final gds views`` at
four threads. The clock tree stage takes 202 s and detailed routing 33 s,
and global routing leaves no overflow (18.21% of the resources used), with
no violation or antenna fault after detailed routing and no TopMetal2 in
the DEF. The ECO stage found nothing to repair.

.. list-table:: Worst slack from the views (flow/mode_timing.tcl), ns
   :header-rows: 1

   * - Mode
     - Slow, setup
     - Slow, hold
     - Fast, setup
     - Fast, hold
   * - func
     - 0.1919
     - 0.2267
     - 2.1319
     - 0.0706
   * - shift
     - 1.1732
     - 0.2268
     - 4.8137
     - 0.0706
   * - capture
     - 0.1919
     - 0.2267
     - 2.1319
     - 0.0706

The layout checks (make GRADE=4sram layout-checks, at 0e5ebfb) all
passed on it:
the floorplan and scan check (28 passed), the spare distance check, the
controller simulation, the scan shift through eight chains, the
four-state check, the weight-loop depth (4 edges) and clock insertion in
every mode (runs/clock_insertion_4sram.txt: clk_core 1.886 to 2.090 ns,
skew 0.204 ns, clk_adc 1.292 ns, clk_scan in shift 0.276 ns, at the slow
corner). The scan shift, four-state and weight-loop depth checks first
failed on this netlist, because their models and Liberty lists held only
the 256-word snapshot macro. They now take the 512-word macro's as well
(0e5ebfb). The snapshot macros' timing report stopped in shift and
capture, where test_mode holds A_MEN low and the macros' input checks time
nothing, and now reports none for such a group (48c9ff5).

Final sign-off
--------------

The whole sign-off of the final layout (``signoff run
signoff/cuyahoga_ifc_4sram.toml --record``, 43 min, in the working tree of
da36242) passed every check that applies, and wrote the configuration's 16
rows into runs/signoff.csv:

::

    PASS  clocks       27 of 27 items passed, 382 s
    PASS  ir           2 of 2 items passed, 783 s
            note: static, with ideal supplies: VDD at the 138 points of power.sources; VSS at the 115 points of power.sources
    PASS  drc          3 of 3 items passed, 2354 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cuyahoga_ifc_4sram: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its report names the final DEF 6aa4426b... and the GDS 4a10fe3e..., the
files that the working tree still holds. The record check compared
nothing, since this run wrote the rows (committed in 181f78a), so a later
run is the first that compares with them.

.. list-table:: The first try against the final run, sign-off's figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First try (2dddd799...)
     - Final (6aa4426b...)
   * - Worst setup, func and capture, slow / typ / fast (ns)
     - 0.2548 / 1.5665 / 2.1818
     - 0.1918 / 1.4901 / 2.1291
   * - Worst setup, shift, slow / typ / fast (ns)
     - 1.8723 / 3.9085 / 5.0742
     - 1.1740 / 3.4831 / 4.8138
   * - Worst hold, func, slow / typ / fast (ns)
     - 0.2378 / 0.1449 / 0.0742
     - 0.2262 / 0.1544 / 0.0705
   * - Worst hold, shift, fast (ns)
     - 0.0836
     - 0.0705
   * - Worst clock pin slew at typical
     - 172.01 ps, 8 pins over 150 ps
     - 97.74 ps
   * - Mean clk_core arrival, func, slow (ns)
     - 1.889
     - 1.912
   * - Clock skew, sign-off's figure (ns)
     - 0.192
     - 0.257
   * - Placed cells; cell area (um2)
     - 37,908; 685,609
     - 38,395; 693,241
   * - Utilization
     - 52.66%
     - 53.05%
   * - Power, workload, typical (mW)
     - 55.785
     - 56.339
   * - Static IR drop, VDD / VSS
     - 0.074% on the worse rail
     - 0.085% / 0.083%
   * - Verdict
     - FAIL, 28 passed (clocks, record)
     - PASS, 29 passed

The final power is 11.557 mW of clock, 23.409 mW sequential, 7.623 mW
combinational and 13.751 mW in the macros. The die (2,033,042 um2, aspect
1.4999) and the utilization meet the derivative's goals. The setup slack
in shift at the slow corner fell by 0.698 ns between the two layouts,
which was not traced. It stays over 1.1 ns.

Unit testbench and its broken copies
------------------------------------

tests/unit/run_4sram.sh runs the snapshot unit with the correlator bank
at L = 2 on the derivative's RTL, and tests/snapshot_assertions.sh runs it
on the unbroken RTL and on four copies, each with one rule broken. In CI
(make derivative-unit, at da36242) the bench checked seven sweeps of
33,295 cycles and 5,376 macro words, with 553 and 1,495 writes held for a
read, and every broken copy failed with its own assertion and no other:

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Assertion that failed, first at
   * - unbroken
     -
     - none, PASS
   * - no_pass_gap
     - the correlator bank's idle cycle between passes removed
     - ``a snapshot macro was read in two successive cycles``,
       ifc_snapshot.sv:367, 896 messages
   * - write_through
     - A_REN driven high on writes
     - ``a write-through was issued to a snapshot macro``,
       ifc_snapshot.sv:370, 4,864 messages
   * - no_test_gate
     - the test_mode gate on A_MEN removed
     - ``a snapshot macro was accessed in test mode``, ifc_snapshot.sv:372,
       1,995 messages
   * - early_load
     - read registers loaded one cycle after the read
     - ``a read register loaded other than two cycles after its read``,
       ifc_snapshot.sv:374, 235,990 messages

Mutants
-------

Sign-off's mutants on the derivative's RTL and patched bench (76a7f92)
passed both bars: 26 of 30 of the general draw (86.7%, at least 85%) and
19 of 20 of the control draw (95%, at least 70%), with one more control
mutant proved equivalent. The first sign-off try and the final run gave
the same scores and survivors. The survivors, as sign-off lists them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
   * - 6
     - general
     - ifc_correlator_bank.sv:535, ``!cancel`` stuck at 1 in
       ``absolute_valid && !cancel`` (u_correlator_bank.magnitude_valid)
   * - 14
     - general
     - ifc_clock_gate.sv:10, the clock of
       u_weight_loop.g_history[59].g_gate[1].u_gate.u_cell inverted
   * - 24
     - general
     - ifc_bulk_read.sv:286, bit 0 of a constant inverted under the clear
       (u_bulk_read.div_push)
   * - 26
     - general
     - ifc_correlator_bank.sv:179, u_correlator_bank.pass_base[4] inverted
       under a cancel
   * - 104
     - control
     - ifc_bulk_read.sv:278, u_bulk_read.taps_reload never reset

Mutants 6, 14 and 24 are the block's changes under the block's numbers,
and 104 is the change that the block's draw numbers 102
(runs/unit_benches.rst). Mutant 26 is new to the derivative. The unit set's
checks that catch the block's 24 and 102 were not run against the
derivative's mutants, and mutant 26 was not traced.

What failed or went unchecked
-----------------------------

- The first sign-off try failed on clock slew at typical and on record.
  Its DRC and LVS cannot be tied to one layout.
- The first layout without spares failed the project's own tree target,
  and the scan shift, four-state and weight-loop depth checks and the
  snapshot timing report failed on the final layout until they were
  given the 512-word macro and the idle test modes.
- The snapshot macros' read path and the read registers' data inputs are
  not tested at speed, since no access happens in test mode.
- The two-cycle read rests on A_DOUT holding its value in every cycle
  without a read, which the kit's behavioural model and datasheet show and
  static timing cannot.
- The spare distance check's failure with one island left out was run for
  island i18 alone.
- Sign-off's mutants count only the top-level bench, and mutant 26 was
  not examined.
