Release 2.1: clock-tree recovery of the four-SRAM derivative
============================================================

Release 2.0's clk_core tree holds 1,107 cells against a fanout floor of
817, where release 1.4.1's holds 939 against 813, and its clock group
takes 11.557 mW against 10.801 mW. This record traces the cause on the
two final layouts, gives the trials on copies that narrowed it down, and
the two builds that decided release 2.1 (specification, section Release
2.1, clock-tree recovery of the four-SRAM derivative).

The trace reads release 1.4.1's final DEF (0facfdbd...) and release 2.0's
(6aa4426b...), both rebuilt by make from committed files.
``make tree-trace`` (flow/tree_trace.tcl and flow/tree_trace.py) writes
runs/tree_trace.txt from them and from release 2.1's final DEF. The
trials ran the clock-tree stage, or clock_tree_synthesis alone, on copies
of release 2.0's detail_place database and of the trial placements, with
the change named in each row and four threads. Their scripts stayed
outside the repository, and their counts come from the tree builder's own
report of leaf buffers and buffers (CTS-0100 and CTS-0018).

The two trees, leaf by leaf
---------------------------

Below the four taps, release 2.0 has 130 more leaf buffers of the tree
builder than release 1.4.1, and 33 more cells above them, for about the
same sinks. Three of its four taps drive their clusters with drive-2
buffers of five or six sinks on 55 to 63 um of net. Release 1.4.1's four
taps, and release 2.0's north-west tap, drive clusters of seven or eight
with drive-4 buffers on 74 to 95 um (runs/tree_trace.txt):

::

    layout     tap          registers gates leaves sinks  hpwl  buf_2 buf_4 buf_8 buf_16
    1.4.1      north_east        2132   256    130  6.28    95      5    68    51      6
    1.4.1      north_west         941    25    111  7.09    78      5    95     5      6
    1.4.1      south_east        1249    73    108  7.32    87      7    84    10      7
    1.4.1      south_west         856    12    105  7.49    74      4    96     3      2
    2.0        north_east        1557   143    166  4.77    57    119    15    19     13
    2.0        north_west        1544   141    105  7.50    84      2    25    77      1
    2.0        south_east        1138    54    157  5.08    55    140     2     9      6
    2.0        south_west         967    28    156  5.10    63    129    17     4      6

.. list-table:: Tree cells below the four taps (runs/tree_trace.txt)
   :header-rows: 1

   * - Layout
     - Leaf buffers
     - Upper levels
     - Gate leaves
     - Sinks per leaf
     - Leaf half perimeter
   * - Release 1.4.1
     - 454
     - 96
     - 367
     - 7.01
     - 84.1 um
   * - Release 2.0
     - 584
     - 129
     - 378
     - 5.43
     - 63.2 um

The registers are not sparser in release 2.0. Each register has 22 to 27
others within 50 um in every quadrant of release 2.0, against 19 to 28 in
release 1.4.1, and at most 3% of them have fewer than seven. The cell
area around the registers, in 20 um and 40 um bins of the placed DEFs, is
0.50 to 0.56 of the bin on average in both layouts. The gate leaves split
by the 150 um span add 11 cells (378 against 367). The 88 leaves of four
sinks or fewer in release 2.0 hold 154 registers, 14 of them read
registers, and 109 gates, where release 1.4.1's 54 such leaves hold 41
registers and 84 gates. Most of the excess lies in the five-sink
clusters, not in small ones.

Trials at the tree
------------------

Each suspect was tried on a copy of release 2.0's detail_place database.
None of the timing, the skew limit, the tree balance, the spares or the
span split moves the drive-2 clusters:

.. list-table:: Leaf buffers per tap (south-west, south-east, north-west, north-east) and the tree builder's buffers over all six trees
   :header-rows: 1

   * - Trial on release 2.0's placement
     - Leaf buffers
     - Buffers
   * - As built (the stage run again)
     - 157/158/105/166 = 586
     - 808
   * - Without the data paths (-no_timing)
     - 157/163/104/166 = 590
     - 806
   * - Spare islands removed before the tree
     - 157/157/106/157 = 577
     - 814
   * - Gate leaves without the span split
     - 157/157/106/153 = 573
     - 789
   * - Without the time behind the gates (-no_insertion_delay)
     - 151/150/100/108 = 509
     - 707
   * - No tree waits for another (-no_tree_balance)
     - 157/158/105/166 = 586
     - 808
   * - Skew limit 0.6 ns in place of 0.30 ns
     - 157/157/105/151 = 570
     - 783
   * - Cluster diameter 200 um
     - 157/158/106/163 = 584
     - 801
   * - Cluster diameter 100 um
     - 127/113/116/122 = 478
     - 663
   * - Drive-4 buffers named for the clusters
     - 118/113/115/119 = 465
     - 664
   * - Quadrants cut first in y
     - 103/124/111/114 = 452
     - 655

.. list-table:: The same on other placements
   :header-rows: 1

   * - Trial
     - Leaf buffers
     - Buffers
   * - Release 1.1's placement (release 1.4.1's tree), as built
     - 105/108/112/130 = 455
     - 632
   * - The same, cluster diameter 100 um
     - 107/113/116/125 = 461
     - 635
   * - The same, drive-4 buffers named
     - 105/112/122/129 = 468
     - 678
   * - Release 2.0's flow with the read registers free, as built
     - 127/110/106/104 = 447
     - 637
   * - The same, cluster diameter 100 um
     - 157/120/115/110 = 502
     - 711
   * - The same, cluster diameter 130 um
     - 122/114/112/113 = 461
     - 650
   * - The same, cluster diameter 200 um
     - 126/110/105/104 = 445
     - 675

Cause
-----

The tree builder chooses for each tap's tree between two structures:
drive-2 buffers with five or six sinks, or drive-4 buffers with seven or
eight. On release 2.0's placement it chose the first for three of the
four taps, which costs 130 leaf buffers and 33 upper cells. The choice is
not driven by register density, row fill, the spares, the span split,
the data paths, the skew limit or the tree balance. It follows the
placement: with the snapshot read registers left free, as the block
leaves them, the same flow gives drive-4 clusters on every tap at 150 um.
Release 2.0 held the 64 read registers in two rows at the snapshot
macros' pin edges through global placement, and that moved the whole
placement.

The choice is fragile on both placements, so the trace names the held
read registers as the change that sets it off, not as a rule of the
builder. On the free placement a cluster diameter of 100 um turned the
south-west tap back to drive-2 clusters (157 leaves), and listing the same
quadrants' sinks in another order moved the count of a whole tree by 20
cells (trial placement below, 952 and 932 tree cells). What inside the
builder makes the choice was not traced. Naming the drive-4 buffer also
removes the drive-2 clusters, but on the block it costs 46 buffers over
the builder's own choice, so it was not taken as the fix.

Build A1: release 2.0's synthesized netlist placed again
--------------------------------------------------------

The first build started from release 2.0's power grid database, with the
synthesized netlist, placed it with the read registers free, stitched the
scan chains in release 2.0's order and built the trunk in one stage. It
was judged at the tree and at global routing, then through the layout
checks and a sign-off run in the working tree.

- The tree builder gave 131/114/105/104 leaf buffers, and the clock report
  952 clk_core tree cells, 8 over the goal of 944.
- The placer gathered the gated banks below the south-west tap (266 gates
  and 2,194 registers against about 1,000 below each other tap), whose
  tree came out about 0.2 ns later than the others. The taps were delayed
  to it, and the one-stage trunk brought the mean arrivals within 14 ps of
  release 2.0's.
- Sign-off's frozen check failed on logic, with 613 changes:

  ::

      fail logic: 613 changes: u_combiner.dem_out_i[12] (its logic differs from remap5016.Y on),
        u_combiner.dem_out_i[13] (its logic differs from remap5018.Y on), ... and 608 more

  The repairs of release 2.0 rebuilt logic cones on their own paths
  (171 remap cells in its final DEF). A new placement of the synthesized
  netlist repairs other paths, so its logic can never equal release
  2.0's. A1's power was not measured: its sign-off run was stopped once the
  frozen check had failed.

Two trials on A1's placement were not taken up. Weighing each gate by the
registers below it when the quadrants are cut gave 957 tree cells, and
copying the nine clock gates whose registers lie in two places was not
judged, since A2 replaced the start.

Build A2: release 2.0's final netlist placed again
--------------------------------------------------

Release 2.1 starts from release 2.0's final layout (flow/recovery_start.tcl).
The stage reads the final DEF, takes out the fill, the antenna diodes,
every signal wire and every buffer (4,135, the clock trees, port buffers,
repeaters and repairs among them), holds the 468 spare cells in their
places and the 752 tie nets, and places the rest afresh with the read
registers free. Every later repair keeps the logic (setting keep_logic),
so the netlist differs from release 2.0's in buffers and sizes alone. The
chains, lockup latches, ties and islands come with the netlist. The
trunk to the centre keeps one stage (setting core_trunk_span).

.. list-table:: Release 2.0 against build A2 (release 2.1, final DEF ee0bb8ab...)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - clk_core tree cells (clock report), floor 817
     - 1,107
     - 933
   * - Leaf buffers below the taps, sinks per leaf
     - 584, 5.43
     - 439, 7.26
   * - Gate leaves
     - 378
     - 385
   * - Mean arrival, clk_core, func, slow and fast
     - 2.013 and 0.871 ns
     - 1.976 and 0.850 ns (-38 and -21 ps)
   * - Mean arrival, clk_adc, func, slow and fast
     - 1.279 and 0.523 ns
     - 1.242 and 0.512 ns (-37 and -11 ps)
   * - clk_core insertion, func, slow (project's check)
     - 1.886 to 2.090 ns
     - 1.851 to 2.063 ns
   * - clk_core skew, func, slow, and the trees' own target 0.30 ns
     - 0.204 ns
     - 0.212 ns
   * - Worst setup, func and capture, slow (sign-off)
     - 0.192 ns
     - 0.375 ns
   * - Worst hold, every mode and corner (sign-off)
     - 0.0705 ns
     - 0.0707 ns
   * - Placed cells (sign-off)
     - 38,395
     - 38,713
   * - Cell area (sign-off)
     - 693,241 um2
     - 694,910 um2
   * - Utilization (sign-off)
     - 53.05%
     - 53.13%
   * - Power, typical workload: total, clock, sequential, combinational,
       macros
     - 56.339, 11.557, 23.409, 7.623, 13.751 mW
     - 55.693, 10.909, 23.387, 7.645, 13.752 mW
   * - Static IR drop, worse rail (sign-off)
     - 0.085%
     - 0.076%

The mean arrivals come from the clock insertion tables of
tests/clock_insertion.tcl (tests/recovery_goals.py), the tree cells from
flow/clock_report.tcl, the rest from sign-off's report of the record run
below. The clock group falls by 0.648 mW, the total by 0.646 mW.

Sign-off of build A2
--------------------

Build A2 was first run by hand, stage after stage, in the working tree of
47098ae (final DEF ed6021b5...). A sign-off run of its placement, slack,
frozen, clocks and power groups passed, and the layout checks passed. The
first whole run failed the grid check:

::

    fail pins: 161968 supply pins are on no net of their kind (global_connect ties cells that were added late): FILLER_0_1486/VDD, ...

A DEF carries the grid but not the rules that connect later cells to it,
so the fill and every new buffer stood on no supply. The recovery stage
now adds release 2.0's five connection rules (686da5a). Build A2 again
gave the same placement, tree and slacks, with final DEF ee0bb8ab....

The record run (``signoff run signoff/cuyahoga_ifc_4sram_recovery.toml
--record``) on that layout, in the working tree of 686da5a, ended in
43 min with SIGNOFF PASS, 30 checks passed and the configuration's 16
figures written to runs/signoff.csv:

::

    PASS  frozen       5 of 5 items passed, 450 s
    PASS  power        6 of 6 items passed, 971 s
    PASS  ir           2 of 2 items passed, 1128 s
    PASS  drc          3 of 3 items passed, 2594 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cuyahoga_ifc_4sram-recovery: 30 passed; not applicable: rebuilt, levels, faults, record

Its frozen check counts 2,851 cells added, 2,532 removed, 529 resized and
35,368 moved against release 2.0, all of them buffers, sizes and places.
The worst setup slack is 0.375 ns in func and capture and 1.509 ns in
shift at the slow corner, the worst hold 0.0707 ns (shift, fast), and the
static drop 0.076% on the worse rail. The workload's output rate is
100.004 MS/s.

Not checked, and weak points
----------------------------

- What inside the tree builder picks drive-2 or drive-4 clusters was not
  traced. The count of tree cells moves by up to 20 with small changes
  (the order of the sinks), so the 11-cell margin under the goal of 944
  rests on this placement.
- Release 2.1's abstract equals release 2.0's in size, pins, layers and
  pin shapes, and differs in the obstructions over the core (its own
  routing on Metal1 to TopMetal1, which the chip does not route over) and
  in the antenna areas of 113 lines of the pin data. The chip's antenna
  check must read release 2.1's abstract.
- The registers that a macro output drives stand on average 31.1 um from
  the nearest macro edge, against 25.2 um in release 2.0
  (runs/tree_trace.txt). The two-cycle read's margin is in
  runs/snapshot_timing_4sram_recovery.txt.
- Build A1's power and its sign-off beyond the frozen check were not
  measured.
