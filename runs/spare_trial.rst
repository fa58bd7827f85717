One-island spare trial
======================

Before the islands were placed at size, one island went on a copy of the
routed release 1.2 layout and was signed off with sign-off's logic,
gatesim and timing groups twice: as placed, with every input tied, and
with its flop wired in as a change in metal only would do it. The trial
decides whether the islands carry a flop (specification, section Release
1.4, spare cells). ``make spare-trial`` builds both copies in
build/spare_trial, from flow/spares.tcl with ``SPARE_ISLANDS=one`` (the
island nearest the core's centre) and flow/spare_flop_trial.tcl, whose
edits flow/metal_edit.tcl applies.

The wired flop
--------------

The edits of the last trial, as flow/spare_flop_trial.tcl chose them:

- clock from clknet_leaf_108_clk_core_tap_north_east5876, a clk_core leaf
  of six sinks whose buffer stands 43 um from the spare, so that it ends
  with seven, under the fanout limit of 8
- scan enable from net4614, a scan enable net of three sinks, 151 um away
- spliced into chain 5, one of the three chains of 736 flops, between
  u_weight_loop.acc_i[0] and u_settings_sync.g_status_bank[18].bits[147],
  two flops of the core tree, so the chain needs no lockup latch and
  becomes 737 flops long
- data input left tied low, reset tied high

The configurations were signoff/cuyahoga_ifc_spares.toml with
``-D layout=build/spare_trial/placed`` for the placed copy, and
signoff/cuyahoga_ifc_trial.toml, the metal-only configuration with
release 1.2's design, for the wired one.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - Run
     - Groups passed
     - Setup (ns)
     - Hold (ns)
     - What it showed
   * - 1, placed (first mix, 18 cells)
     - 15 of 15
     - 0.4437
     - 0.0682
     - frozen 20 of 20 with spare_* excepted: 18 cells added, 5 nets
       rerouted, the unused flop one change of the clock tree
   * - 1, wired (same island)
     - 15 of 15
     - 0.4439
     - 0.0682
     - frozen 12 of 12 with base layers kept; the wired flop is one
       change of the clock tree, which needs spare_* excepted in the
       metal configuration
   * - 2, placed (final mix, 14 cells)
     - 15 of 15
     - 0.4437
     - 0.0682
     - 14 cells added, 4 nets rerouted, 43,493 endpoints timed
   * - 2, wired
     - 15 of 15
     - 0.4438
     - 0.0682
     - spliced into chain 3 after u_combiner.product_ii[12], which became
       738 flops long against 736 elsewhere: the project's floorplan and
       scan check, run on the copy afterwards, fails it
   * - 3, wired (final mix)
     - 15 of 15
     - 0.4435
     - 0.0682
     - frozen 12 of 12, the wired flop one change of the clock tree; 5
       nets rerouted, 43,496 endpoints timed. Spliced into a chain of 736
       flops, so the project's floorplan and scan check passes 36 of 36 on
       the copy, with chains of 736 and 737 flops

The first trial ran on an earlier island of 18 cells (two buffers, two
inverters and two NOR2s, four tie cells), which the area cap did not
allow at 36 islands, with its flop spliced after u_combiner.product_ii[9].
The second took the final mix and the first link of a chain flop on a
small leaf, which lay in a chain of 737 flops. flow/spare_flop_trial.tcl
now splices only into a chain of the shortest length, between two flops
of the core tree. A first try of that rule, with the leaf, the chain link
and the scan enable taken together, found only a scan enable net of eight
sinks, which the spare would have taken over the fanout limit, and was
not signed off. The script now takes the nearest small leaf, the nearest
small scan enable net and the nearest link of a shortest chain on their
own, which gave run 3.

What was read
-------------

- frozen, clock_tree item: ``frozen.except allows 1 changes`` in both the
  placed and the wired copy. The spare flop is a sink of the tree once its
  clock is wired, and an unused flop with a tied clock counts as a change
  too, so both configurations need spare_* excepted. In release 1.4.1,
  whose change leaves the flops unused, the metal configuration has no
  exception, since an exception that matches no change fails.
- frozen, layer items of the placed copy: the tie nets' wires are the
  only changes on Metal1 to Metal4, and the wired copy kept every base
  layer.
- electrical: 28 of 28 items in both. The leaf and the scan enable net
  stay under the fanout limit, and the tied clock pin raised no
  complaint.
- gatesim and rtl: the bench and the RTL check passed with the tied flop
  and with the wired flop, whose output reaches only a scan input.
- slack and corners: the trial left the worst setup and hold slack of
  release 1.2 where they were, within 0.2 ps.

Not run in the trial: drc, lvs, power, ir and the project's scan shift
simulation through the lengthened chain. The islands carry a flop.
