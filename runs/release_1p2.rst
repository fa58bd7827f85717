Release 1.2: output hold ECO
============================

Release 1.2 holds dem_out_i and dem_out_q at the last sample while
dem_out_valid is low, and at 0 from the release of rst_core_n until the
first sample. It is made as an ECO on the routed release 1.1 database
(specification, section Release 1.2 output hold ECO). This record gives
the trials that shaped the ECO and the working tree's run of it. The
clean-clone sign-off is in signoff_7.rst.

The bench's new check on the frozen RTL
---------------------------------------

eco/bench.patch adds a check, in every run of the bench, that the outputs
hold while dem_out_valid is low. It was run once on the frozen RTL with
only the bench patched (a scratch configuration under build/, ``--only
design,bench``), and failed 11 of the 12 runs. The registers run sends no
sample, so it passes there::

   PASS  design       14 of 14 items passed, 2 s
   FAIL  bench        7 of 18 items passed, 37 s
           fail run/test=workload: BENCH FAIL, after: ERROR at 2.432 us: dem_out -3168,3200 with dem_out_valid low, last sample sent 0,0
           fail run/test=resets: BENCH FAIL, after: ERROR at 20.073 us: dem_out 26,-827 with dem_out_valid low, last sample sent 0,0
           fail run/test=capture: BENCH FAIL, after: ERROR at 7.310 us: dem_out 2408,-936 with dem_out_valid low, last sample sent 0,0

The locked bench alone passes on the patched RTL, so no existing check had
to change. The capture run gained checks of the held value at six points.

Where the new logic starts
--------------------------

A first synthesis of the patched RTL merged the hold select into the last
gates of the saturation (an o21ai whose inputs mixed the saturation
tests, the register output and valid_stage). Its netlist also differed
from release 1.1's across the design. Of its 26,742 logic cells, only
2,506 matched a cell of the release 1.1 netlist by cell type and inputs,
so no cut at unchanged nets could be found by structure. The RTL patch
therefore keeps the saturated sums as nets of their own, and the ECO
script pairs each kept net with the net at the register's D pin in
release 1.1. Sign-off's equivalence check proves that pairing: with the
unpatched release 1.1 layout against the patched netlist it failed on
exactly the 32 output registers (44 s), and it passes on the ECO layout.

.. list-table:: Cells in front of the 32 output registers, buffers aside
   :header-rows: 1

   * - Synthesis of the patched RTL
     - Logic cells
     - Cells
   * - Default
     - 65
     - a22oi and inverter, or a21o and nor2b, for each bit
   * - pin_price 1, and 3
     - 65
     - the same forms
   * - wire_price 0.5
     - 33
     - 32 sg13g2_mux2_1 and one sg13g2_inv_1

The ECO's synthesis prices wires (tools/README.rst, section ECO
synthesis).

Placing the new cells
---------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement of a new cell
     - Output registers' setup slack, flow extraction
   * - Release 1.1
     - none
     - 1.017 ns
   * - 1
     - mean of its connections, fill cleared within 8 um, up to 22 um
       of displacement
     - 0.216 ns
   * - 2
     - at its register, fill cleared within 10 um
     - 0.820 ns

In trial 1 the multiplexer took 0.41 ns and the saturation's last gate
0.42 ns, both driving long wires. Two legalization faults came up on the
way: repair's own legalizer moved fill cells of the base, which overlapped
afterwards, and clearing fill destroyed cells that were already on the
list of locked ones. The script now locks every base cell, fill included,
from the first edit to the end of legalization, and releases them by
name.

What the ECO did
----------------

On the working tree, with the ECO script, patches and synthesis of commits
893ed2b and 929d1aa, ``make eco`` gave::

   eco: 32 registers change
   eco: 33 new cells: sg13g2_mux2_1 32 sg13g2_inv_1 1
   eco before: output registers setup 1.017 ns hold 0.303 ns, design setup 0.496 ns hold 0.102 ns
   eco: cleared 246 fill cells around 33 new cells
   eco: 98 nets changed pins; repair may touch only them and the 33 new cells
   [INFO RSZ-0038] Inserted 4 buffers in 1 nets.
   eco edit: output registers setup 0.816 ns hold 0.357 ns on placement estimates
   eco: 37 cells added, 0 resized, 102 nets to route
   eco after: output registers setup 0.820 ns hold 0.350 ns, design setup 0.496 ns hold 0.102 ns

repair_design buffered valid_stage, which now drives 34 pins against the
kit's fanout limit of 8. No output register fell below the setup or hold
margin, so no timing repair ran. The router's log::

   [INFO DRT-9862] 1 nets go on from parts of the wires that an incremental global route took off.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 36 violations.
   Viol/Layer      Metal1 Metal2
   Metal Spacing       18      0
   Short                2     16
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 0 violations.
   [INFO GRT-0012] Found 10 antenna violations.
   [INFO GRT-0302] Inserted 10 jumpers for 10 nets.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 300 filler instances.

The detailed route took 1.8 s. The router mended the antenna faults of ten
rerouted nets with jumpers, so the script's own antenna repair did not run.

Sign-off of the working tree
----------------------------

``signoff run signoff/cuyahoga_ifc_eco.toml --record`` on that layout took
2,553 s (DRC 2,545 s) and wrote the ECO's rows into runs/signoff.csv::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  slack        57 of 57 items passed, 224 s
   PASS  mutants      2 of 2 items passed, 940 s
   PASS  drc          3 of 3 items passed, 2545 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cuyahoga_ifc-eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Frozen figures against the ECO's goals
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - cells_added
     - at most 64
     - 37 (32 sg13g2_mux2_1, 1 sg13g2_inv_1, 4 sg13g2_buf_1)
   * - cells_moved
     - 0
     - 0
   * - cells_resized
     - at most 32
     - 0
   * - cells_removed
     - not a goal
     - 0
   * - nets_rerouted
     - recorded
     - 116, against 102 nets whose pins changed

Release 1.1 against 1.2
-----------------------

Release 1.1's figures come from runs/signoff_6.rst, release 1.2's from
this run, both from sign-off at its corners. Power is that of the
workload at the typical corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Routed cells, without macros and fill
     - 37,983, 685,034 um2
     - 38,020, 685,649 um2
   * - Setup slack, func and capture, slow / fast
     - 0.443 / 2.258 ns
     - 0.444 / 2.258 ns
   * - Setup slack, shift, slow / fast
     - 1.800 / 5.097 ns
     - 1.791 / 5.095 ns
   * - Hold slack, func and capture, slow / fast
     - 0.238 / 0.078 ns
     - 0.238 / 0.078 ns
   * - Hold slack, shift, slow / fast
     - 0.238 / 0.068 ns
     - 0.238 / 0.068 ns
   * - Output registers, func slow: setup / hold (views)
     - 1.006 / 0.811 ns
     - 0.816 / 0.960 ns
   * - Output registers, func fast: setup / hold (views)
     - 4.518 / 0.297 ns
     - 4.444 / 0.338 ns
   * - Power: clock / sequential / combinational / macro
     - 10.798 / 23.251 / 7.541 / 12.967 mW
     - 10.800 / 23.241 / 7.582 / 12.967 mW
   * - Power, total
     - 54.557 mW
     - 54.589 mW
   * - Clock skew, slow corner
     - 0.214 ns
     - 0.214 ns
   * - Utilization
     - 53.16%
     - 53.19%
   * - Wire length, vias
     - 1,766,072 um, 283,323
     - 1,767,231 um, 283,678

The output register slacks come from runs/eco_output_registers.txt, which
times both layouts' views in each mode and corner. The worst setup path
into them after the ECO runs from u_combiner.product_ii[1] through the
adder and saturation to the new multiplexer of dem_out_i[5].

The workload's activity differs between the releases. The outputs no
longer toggle between samples. The combinational group, which holds the
multiplexers and the four buffers of valid_stage, rose by 0.04 mW, and
the sequential group fell by 0.01 mW. The total rose by 0.03 mW, within the
build-to-build spread of 0.19 mW that release 1.1 saw on the clock group,
so the power effect of the change is not resolved by this figure. The
demodulator's own input registers, which the change was also meant to
quieten, lie outside the block and are not in it.

Not checked
-----------

- The bench's shift disarm of the new check never runs, since the bench
  parks clk_scan while scan_en is high.
- In the capture run, release 1.1 passes the new hold checks too, because
  the combiner's inputs do not change between captures. The frozen RTL
  fails there only in the run's functional phase.
- Two survivors of the general draw, 24 and 102 (a reader clear during a
  diversity push, and taps_reload without reset), showed in release 1.1
  only at dem_out while dem_out_valid was low. The hold now blocks that
  path, and no port shows them. The mutant figures are the same as
  release 1.1's (27 of 30, 19 of 20).
