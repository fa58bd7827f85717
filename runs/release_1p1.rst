Release 1.1 layout runs
=======================

Release 1.1 lays out the frozen netlist of release 1.0 again with shared
ties, new clock trees, setup repair only on failing paths, power recovery
after global routing and an outline derived from the recovered area. Each
build below was made from committed files, or from the working tree
named, with the thread count of flow/settings.tcl, and was judged by
``signoff run --only`` with its own output folder. A, D and E were also
read by tests/clock_insertion.tcl on the parasitics of ``make views`` and
by flow/clock_report.tcl, and H by the whole ``make signoff``; F's layout
is H's. The flow reaches the ECO stage in four to six minutes
here, so each build ran to the end and was judged on sign-off's figures,
with the stage logs read for what each repair did. The builds and their output folders lay outside
the repository and are not kept; the figures below are copied from them.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Build
     - Made from
     - What it adds
   * - A, release 1.0
     - commit 74798ae
     - Nothing: the release 1.0 flow with the cell lists of each step. Its
       final DEF is byte for byte release 1.0's (sha256 ffb42ca8...).
   * - B, shared ties
     - commit df218f8
     - Each tie cell serves up to eight constant pins within 80 um.
   * - C, new trees
     - commit aad438d with the tree changes of commit 257dc79, and the
       power recovery line taken out of flow/global_route.tcl
     - Gate leaves, equal tap groups, balanced taps and SRAM clocks.
   * - D, power recovery
     - the tree changes and the 0.4 ns recovery of commit d936feb
     - Power recovery after global routing, keeping 0.4 ns.
   * - E, derived outline
     - D with the growths 3.4% and 3.2% measured on D
     - The outline of 1769.28 x 1179.36 um.
   * - F, setup repair on failing paths
     - E with setup repair only below the margin (commit 59ab317)
     - Fewer cells; the release 1.1 flow.
   * - G, F with the placement's setup repair kept
     - F with the setup repair of placement run as before
     - Compared with F.
   * - H, release 1.1 candidate
     - commit f8f40d0 (F's growths 3.86% and 3.02% in the settings)
     - Same outline as F; its final DEF is byte for byte F's (sha256
       46a30fbe...).

Figures
-------

Cells and area are the routed layout's without macros and fill
(flow/cell_origins.py); skew is clk_core's at the slow corner on extracted
parasitics (tests/clock_insertion.tcl); setup, hold and power are
sign-off's (``--only power,slack`` and more). Utilization is the cells and
macros over the core.

.. list-table::
   :header-rows: 1
   :widths: 8 11 11 9 9 9 9 11 23

   * - Build
     - Cells
     - Area (um2)
     - Util.
     - Skew (ns)
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Power by group: clock, sequential, combinational, macro (mW)
   * - A
     - 39,368
     - 726,417
     - 52.78%
     - 0.435
     - 0.635
     - 0.057
     - 57.792
     - 13.830, 23.282, 7.711, 12.969
   * - B
     - 38,726
     - 721,796
     - 52.56%
     - not read
     - not read
     - not read
     - 57.255
     - 13.299, 23.279, 7.709, 12.967
   * - C
     - 37,673
     - 685,339
     - 50.84%
     - not read
     - 0.721
     - 0.082
     - 54.892
     - 10.970, 23.282, 7.673, 12.967
   * - D
     - 37,607
     - 682,800
     - 50.72%
     - 0.233
     - 0.416
     - 0.072
     - 54.755
     - 10.967, 23.261, 7.559, 12.967
   * - E
     - 38,553
     - 688,998
     - 53.36%
     - 0.217
     - 0.455
     - 0.087
     - 54.453
     - 10.604, 23.248, 7.634, 12.967
   * - F
     - 37,983
     - 685,034
     - 53.16%
     - 0.230
     - 0.443
     - 0.068
     - 54.557
     - 10.798, 23.251, 7.541, 12.967
   * - G
     - 38,214
     - 686,328
     - 53.22%
     - not read
     - 0.402
     - 0.082
     - 54.398
     - 10.612, 23.221, 7.600, 12.966

A's setup and hold are those of release 1.0's sign-off (runs/signoff_4.rst),
whose layout A repeats.

A: the clock trees of release 1.0
---------------------------------

tests/clock_insertion.tcl, with the trees' own 0.30 ns target added, fails
the release 1.0 layout in func and in shift::

   func     slow   clk_adc       78     1.147     1.409     0.262    pass    pass    pass
   func     slow   clk_core    5188     1.771     2.206     0.435    pass    pass    FAIL
   func     slow   clk_ring     645     1.336     1.436     0.100       -    pass    pass
   CLOCK INSERTION FAIL: 1 figures over their limits in func

flow/clock_report.tcl on the same layout, in func at the slow corner, gave
the arrival at each trunk and tap cell, and at the sinks below each tap::

   clk_core_centre                 sg13g2_buf_16   0.824
   clk_core_branch_west            sg13g2_buf_16   0.986
   clk_core_branch_east            sg13g2_buf_16   0.982
   clk_core_tap_south_west         sg13g2_buf_16   1.129
   clk_core_tap_north_west         sg13g2_buf_16   1.130
   clk_core_tap_south_east         sg13g2_buf_16   1.114
   clk_core_tap_north_east         sg13g2_buf_16   1.112

   tap          kind    sinks    min    mean    max  cells from the root
   south_west   free      963  1.984   2.015  2.041  11
   south_west   gated     123  1.963   1.998  2.020  10
   south_west   sram        1  1.761   1.761  1.761   9
   north_west   free      756  2.006   2.063  2.094  11
   north_west   gated     193  1.932   2.019  2.079  9-11
   north_west   sram        1  1.805   1.805  1.805   9
   south_east   free      589  2.111   2.140  2.167  12
   south_east   gated     826  2.053   2.120  2.182  10-12
   south_east   sram        2  1.836   1.857  1.877  10
   north_east   free      417  2.111   2.154  2.196  12
   north_east   gated    1311  2.079   2.144  2.194  10-12
   north_east   sram        2  1.834   1.850  1.866  10

   tree cells against the floor of the fanout limit (8)
   clock      direct  gates  floor  cells
   clk_adc        78      0     13     40
   clk_core     2736    366    813   1572
   clk_ring      302     44     96    171

The taps arrive within 18 ps of each other. The spread comes from below
them: the east trees are a level deeper than the west ones, and the SRAM
clock pins arrive 0.06 to 0.17 ns before the earliest register. The
specification (section Clock trees) gives the cause and the changes.

B to D: ties, trees and recovery on the release 1.0 outline
-----------------------------------------------------------

B's ties: 665 tie cells were made in the scan stitch and none later, where
A had 610 and then 862 more, one for each SRAM constant pin. B's design
repair of placement made 519 cells where A's made 1,381. The repair
after global routing warns that 153 tie outputs hold too many pins or too
much wire for its own limits and leaves them so, since their nets are held
from repair; each drives eight pins at most within 80 um of half
perimeter. How much crosstalk the shared tie wires into the SRAMs' BIST
pins pick up was not analysed.

C's trees (1,121 cells, as D's) were judged on D, which adds only the
recovery after global routing. C gave 2.36 mW
less than B, 2.33 mW of it in the clock group.

D's recovery to 0.4 ns took 0.14 mW more, 0.11 mW of it combinational,
and the setup slack from 0.721 to 0.416 ns. The recovery margin is 0.4 ns
because an earlier trial on the release 1.0 layout at 0.3 ns kept only
0.15 ns of setup slack after extraction. The worst path of each mode at the
slow corner, from sign-off's slack check, before and after the recovery:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Mode
     - C, no recovery
     - D, recovery to 0.4 ns
   * - func, capture
     - 0.721 ns, u_farrow.scaled_i[1] to u_farrow.farrow_i[1]
     - 0.416 ns, u_farrow.mu_stage[2][3] to u_farrow.h1_i[16]
   * - shift
     - 1.810 ns overall; 7.642 ns on the scan paths, scan_lockup_7_0 to
       g_settings_bank[7].bits[63]
     - 1.332 ns overall; 7.293 ns on the scan paths, scan_lockup_7_1 to
       u_ingress_main.sample_i[0]
   * - output to the demodulator, func
     - 1.692 ns, dem_out_valid
     - 1.705 ns, dem_out_valid

The recovery spent the slack of the Farrow filter's paths,
which set the worst path of func and capture on both layouts, and kept
every mode above its 0.4 ns on the extracted layout. D's clock report gave 971 tree
cells on clk_core against the floor of 813, 29 on clk_adc against 13 and
112 on clk_ring against 96. D came out at 50.72% utilization, under the
52% that the 53% rule allows, so the outline was derived again (E).

E to H: the derived outline and the setup repair
------------------------------------------------

E, on the outline from D's growths, came out at 53.36%. Its logs showed
the three setup repairs working with no failing endpoint: after the trees
the worst setup slack was 0.627 ns and the repair upsized 1,396 cells,
removed 737 buffers and added 436; after global routing it was 0.849 ns
and the repair added 737 buffers.

F runs a setup repair only below the setup margin, so none ran; G kept the
placement's repair. G read 0.16 mW less than F in total, but its clock
group, whose tree flow is the same in both, read 0.19 mW less; on the
combinational group, which the repair acts on, F read 0.06 mW less, with
231 fewer cells, 1,294 um2 less area and 0.04 ns more setup slack. F was
kept.

F's growths, 3.86% from the scan netlist to the placed layout and 3.02%
from placed to routed, give the same outline as D's, and H, with those
growths in the settings, rebuilt F's final DEF byte for byte.

Hold repair
-----------

The hold buffers did not fall with the spread: A 478 (375 after the trees,
103 after global routing), F 524 (364 and 160). A trace of F's routed
netlist followed 252 hold chains to the cell input that each ends on; 148
run from the held status bank to the status copies, 39 from the held
settings bank to the core settings and 9 along the Gray count from
clk_adc to clk_core. These crossings have no hold relation in func; in
shift clk_scan clocks both ends, and the D pin of a scan flop is timed for
hold. On the one path read in full (g_status_bank[9].bits[79] to
g_status_copy[9].bits[79], fast corner, shift, on the global routes), the
launching flop's clock arrived at 0.813 ns and the capturing flop's at
0.900 ns, which the flow's 0.10 ns hold margin, set for the SRAMs' hold
windows, turns into a hold repair. The margin was left as it is.


H: make signoff in the working tree
-----------------------------------

``make signoff`` on commit f8f40d0 in the working tree, with nothing else
running, rebuilt the layout of F byte for byte and ran every check. It
gave SIGNOFF FAIL with 28 checks passed and two failed:

- goals: the pending row named ``cuyahoga_ifc:goals:die_area_um2``, but
  the failing item is ``die_area_um2/min``, so the row matched nothing
  and the goal failed with it. Commit 81c6c3f names the item.
- record: runs/signoff.csv still held release 1.0's figures. Commit
  81c6c3f writes this run's.

Every other check passed, DRC in 2,515 s, and make layout-checks passed
every project check on the final layout. A second ``signoff run --only
placement,bench,goals`` with the corrected row gave the goal OPEN with
its reason. make signoff wrote runs/clock_tree.txt::

   tree cells against the floor of the fanout limit (8)
   clock      direct  gates  floor  cells
   clk_adc        78      0     13     27
   clk_core     2736    366    813    939
   clk_ring      301     44     97    105

The clean clone's runs are in runs/signoff_5.rst.
