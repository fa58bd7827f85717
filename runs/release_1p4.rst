Release 1.4: spare cells
========================

Release 1.4 adds 36 islands of spare cells to the routed release 1.2
layout, on free sites, with only their tie nets routed (specification,
section Release 1.4, spare cells). This record gives the builds that
shaped the stage and the first sign-off of the result. The one-island
trial that decided the flop is in spare_trial.rst.

Grid, mix and area
------------------

The grid was chosen on release 1.2's 32,390 logic cells, before the
stage was written: a staggered grid of 280 by 200 um with rows shifted by
140 um leaves every cell within 182 um of a grid point, with 36 points
off the macros. Rectangular grids needed 51 points for 212 um, and a
staggered grid of 360 by 210 um, with 28 points, left 199 um, which the
spread of an island would take over 200 um.

The first full build used the trial's first mix of 18 cells an island
and came to 648 cells and 7,903.5 um2, over the cap of 6,856 um2. The
mix was cut to 14 cells (one buffer, inverter and NOR2 in place of two),
which gave 504 cells and 6,793.1 um2, 0.99% of release 1.2's cell area.
The search radius around a grid point went from 40 to 60 um, because the
flop found no free run of 16.8 um within 40 um of the point at
(920.08, 178.01) um beside the south snapshot macros.

Routing the tie nets
--------------------

The first routing of the 504-cell placement, with every other net held as
special wiring, did not converge:

::

    [INFO DRT-0199]   Number of violations = 116.
    ...
    [INFO DRT-0199]   Number of violations = 45.
    violation type: Short             32
    violation type: Metal Spacing     13

The router took 24 rounds and 5 min 53 s. Every violation lay at a spare
pin, against another net's Metal2 wire or via over it, such as
``spare_i21_low2`` against ``u_ingress_div.sample_i[0]`` at the west
edge, where the converter inputs crowd Metal2. The placement had checked
Metal1 and Via1 only, so a spare could sit under Metal2 that left its pin
no room for a via. The stage now also asks, for every signal pin, for a
point with no other net's Metal2 within 0.36 um (the Metal2 spacing of
0.21 um and half a via pad). With that rule the same grid and mix routed
clean in 4 rounds and 5 s:

::

    Completing 100% with 59 violations.
    Completing 100% with 3 violations.
    Completing 100% with 3 violations.
    Completing 100% with 0 violations.

The whole stage, placement, routing, the splice of the 144 tie nets into
the DEF and the read back, takes 36 s. Its final DEF has the sha256
4bece04a0b7e66e9d383a9b416f40fd69930530f39ec355faa6ef1bbef36a1e9, which
flow/release_1p4.sha256 records, and a rebuild after the cell lists were
added to the stage gave the same file.

Distance
--------

tests/spare_distance.py on the final layout, Manhattan distance between
cell centres to the nearest spare of each type:

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - Type
     - Count
     - Worst (um)
     - Logic cell
   * - sg13g2_xor2_1
     - 36
     - 197.6
     - rebuffer3724
   * - sg13g2_inv_1
     - 36
     - 196.3
     - clk_gate_leaf5341
   * - sg13g2_nor2_1
     - 36
     - 195.8
     - a snapshot read register
   * - sg13g2_a21oi_1, sg13g2_buf_1
     - 36 each
     - 195.7
     - clk_gate_leaf5341, a snapshot read register
   * - sg13g2_o21ai_1
     - 36
     - 194.0
     - rebuffer3724
   * - sg13g2_sdfrbpq_1
     - 36
     - 191.2
     - tie_sg13g2_tiehi_561
   * - sg13g2_nand2_1
     - 36
     - 187.6
     - u_write_counter.count_gray[7]
   * - sg13g2_mux2_1
     - 72
     - 187.4
     - hold7378
   * - any spare
     - 504
     - 172.6
     - hold6074

The check fails on a copy of this layout without island i35, the north
channel's (tests/cases/drop_island.py), with every type over 300 um, such
as ``sg13g2_xor2_1: output4569 is 319.7 um from the nearest,
spare_i30_xor20, over 200.0 um`` and ``SPARE DISTANCE FAIL: 9 findings``.
make ci-spare-distance repeats the failing case in CI, on islands laid at
the grid points of the placed layout, where i35's loss leaves a cell
308 um away.

Sign-off
--------

The first whole run of signoff/cuyahoga_ifc_spares.toml, in the working
tree of 6c2df55, passed 30 checks and failed only record, since
runs/signoff.csv had no row for the configuration yet:

::

    PASS  frozen       20 of 20 items passed, 470 s
            note: clock_tree: frozen.except allows 36 changes
            note: layer/Metal1: frozen.except allows 144 changes
            note: layer/Via1: frozen.except allows 144 changes
            note: layer/Metal2: frozen.except allows 144 changes
    PASS  drc          3 of 3 items passed, 2932 s
    SIGNOFF FAIL cuyahoga_ifc-spares (not signed off): 30 passed; failed: record

The 36 clock tree changes are the unused flops with tied clocks, and the
144 changes a layer are the tie nets. nets_rerouted is 144, the tie nets
alone. A second whole run, with --record, wrote the configuration's rows
into runs/signoff.csv and passed every other check:

::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cuyahoga_ifc-spares: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Release 1.2 against release 1.4, sign-off's figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.4
   * - Worst setup, func and capture, slow / typ / fast (ns)
     - 0.4437 / 1.6925 / 2.2579
     - 0.4435 / 1.6925 / 2.2579
   * - Worst setup, shift, slow / typ / fast (ns)
     - 1.7915 / 3.8761 / 5.0945
     - 1.7913 / 3.8760 / 5.0945
   * - Worst hold, func and capture, slow / typ / fast (ns)
     - 0.2376 / 0.1580 / 0.0782
     - 0.2376 / 0.1580 / 0.0782
   * - Worst hold, shift, fast (ns)
     - 0.0682
     - 0.0682
   * - Placed cells; cell area (um2)
     - 38,020; 685,649
     - 38,524; 692,442
   * - Utilization
     - 53.19%
     - 53.53%
   * - Power, workload, typical (mW)
     - 54.589
     - 54.591
   * - Static IR drop, worst rail
     - 0.084%
     - 0.084%
   * - Nets rerouted against the start
     - 116 (against release 1.1)
     - 144, the tie nets

The project's checks passed on the layout (make spares-layout-checks):
the floorplan and scan check with 36 unused spare flops and chains of 736
and 737 flops, the spare distance check, the controller simulation, the
scan shift through the eight chains, the four-state check, the weight
loop depth of 4 edges, and clock insertion and skew in every mode
(runs/clock_insertion_spares.txt: clk_core 2.216 ns and 0.229 ns, clk_adc
1.252 ns, clk_scan in shift 0.247 ns at the slow corner). The scan chain
and clock insertion checks failed on the first try, because they took
the unused spare flops for flops that a chain or a clock had missed, and
now take a spare flop whose clock is on a spare tie net as unused. The
cell origins of release 1.4 were not written in this working tree,
whose spare stage ran before the stage recorded its cell list.
