==============================
cuyahoga-ifc integration notes
==============================

cuyahoga-ifc sits in the modem chip between the converter interface and the
demodulator. It takes both branches on clk_adc at the west edge, hands the
combined samples to the demodulator on clk_core at the east edge, and takes
the slicer error back on the same edge. Settings and status travel on the
register ring, and the test pins enter at the north edge. The chip carries
one instance. The ports and registers are described in the interface
document, and the derivations of the figures below in the specification.

Hand-off views
==============

Release 1.4.2 is the one to integrate at 140 MHz. You build its views
with ``make GRADE=reacquire views``, which writes them into
build/grade_reacquire/views/. It is release 1.2 with 36 islands of spare
cells (release 1.4), the first-snapshot fix made on three of those spares
in metal only (release 1.4.1, release notes, section Releases 1.4 and
1.4.1, spare cells and a fix in metal only) and the reacquire mend, also
in metal only (section Releases 1.4.2, 1.3.1 and 2.1.1, the reacquire
mend, below). Releases 1.2, 1.4, 1.4.1 and 1.4.2 have the same ports,
pins, outline, clock trees and placement, so their abstracts can take
each other's place. ``make metal-views`` writes release 1.4.1's views into
build/metal/views/, ``make spares-views`` release 1.4's into
build/spares/views/, ``make eco-views`` release 1.2's into
build/eco/views/ and ``make views`` those of release 1.1, the base of the
ECO, into build/views/. Releases 1.1 and 1.2 differ in 37 cells in front
of and beside the demodulator output registers. Nothing in build/ is
committed, so you take the views from a build of the commit that you
receive.

For a chip that runs clk_core at 156.25 MHz, you integrate release 1.3.1,
the grade at 6.4 ns (release 1.3) with the reacquire mend in metal only,
which has neither the spares nor the first-snapshot fix. Its views are
written by ``make GRADE=156_reacquire views`` into
build/grade_156_reacquire/views/. It has release 1.2's function, ports,
die, macro positions and pin positions, so its abstract takes release
1.2's place unchanged, and its Liberty and constraint views are timed at
6.4 ns. Its cells, placement and clock trees are release 1.3's (release
notes, section Release 1.3, the 156.25 MHz grade).

For the smaller chip you integrate release 2.1.1, the four-SRAM
derivative of release 2.0 with the smaller clock tree of release 2.1 and
the reacquire mend, whose outline and pins differ from the block's
(section Release 2.0, the four-SRAM derivative, below, and release notes,
section Release 2.0, the four-SRAM derivative). The release notes give
each release's changes, sign-off figures and open points.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - File
     - View
     - How you read it
   * - cuyahoga_ifc.gds
     - Merged GDS
     - Top cell cuyahoga_ifc, with the kit's standard cell and SRAM layouts
       merged in. Pin shapes are on datatype 2 and their labels on
       datatype 25.
   * - cuyahoga_ifc.lef
     - Abstract
     - CLASS BLOCK, 1769.28 x 1179.36 um. Obstructions cover Metal1 to
       TopMetal1. VDD and VSS are the TopMetal1 straps.
   * - cuyahoga_ifc_slow.lib, cuyahoga_ifc_typ.lib, cuyahoga_ifc_fast.lib
     - Timing model per corner
     - One library per corner (cuyahoga_ifc_slow and so on), each with the
       one cell cuyahoga_ifc, for the functional mode
   * - cuyahoga_ifc.v
     - Final netlist
     - Flat, with kit cells, the six SRAM macros and the stitched scan
       chains
   * - cuyahoga_ifc_slow.spef, cuyahoga_ifc_typ.spef, cuyahoga_ifc_fast.spef
     - Parasitics per corner
     - Read with the netlist under your instance path, with the libraries
       of the same corner
   * - cuyahoga_ifc_func.sdc, cuyahoga_ifc_shift.sdc,
       cuyahoga_ifc_capture.sdc
     - Constraints per mode
     - The constraints that the block was signed off with, one file per
       mode, written out as plain SDC that needs none of the block's
       scripts

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The SRAM macros' fast Liberty is characterized at -55 C.

Each Liberty view is written in a session of its own, because with several
corners loaded a fast view would take the slow corner's clock-to-output.
The Liberty views are timed from the functional constraints without their
driving cells, since a driving cell from one corner's library would be
counted into every arc. Their input arcs therefore take your drivers'
slews from the tables. They model the functional mode only, so you time
shift and capture from the netlist, the SPEF and the mode's SDC.

The block is extracted once with the kit's nominal rules. The slow and fast
SPEF scale every capacitance by 1.12 and 0.88, because the kit's other rule
sets spread about 12% either way. If your flow extracts each corner with
its own rules, extract the block with them too.

Pins and edges
==============

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Pins
     - Count
   * - West
     - adc_main_i[11:0], adc_main_q[11:0], adc_main_valid,
       adc_div_i[11:0], adc_div_q[11:0], adc_div_valid, clk_adc, rst_adc_n
     - 52
   * - East
     - dem_out_i[15:0], dem_out_q[15:0], dem_out_valid, dem_err_i[9:0],
       dem_err_q[9:0], dem_err_valid
     - 54
   * - North
     - clk_core, rst_core_n, clk_ring, rst_ring_n, clk_scan,
       ring_in_frame, ring_in_data, ring_out_frame, ring_out_data,
       test_mode, test_capture_adc, scan_en, scan_in[7:0], scan_out[7:0]
     - 28
   * - South
     - None
     - 0

The north pins sit at a 2.4 um pitch in the middle of the 203 um channel
between u_bulk_div and the north snapshot pair. The floorplan check
(tests/floorplan_check.tcl) finds every pin on its edge. The block routes
signals on Metal1 to Metal5 and TopMetal1 and uses no TopMetal2, which is
left to the chip.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 48

   * - Clock
     - Period
     - Insertion budget
     - Balance with
   * - clk_core
     - 7.142 ns
     - 2.7 ns max, func and capture
     - The demodulator's tree
   * - clk_adc
     - 10.0 ns
     - 2.7 ns max, func and capture
     - The converter interface's tree
   * - clk_ring
     - 40.0 ns
     -
     - The ring's neighbours, within the 22 ns port budget
   * - clk_scan
     - 20.0 ns
     -
     - The tester's chain ends

The insertion delay counts from the clock port to any flop or SRAM clock
pin, the clock controller included, and is measured at every corner with
the late derate. The port budgets count from the mean clock arrival at the
block's registers, not from the clock port. Your tree must therefore
deliver clk_core to the demodulator's registers on the east edge, and
clk_adc to the converter interface's registers on the west edge, at the
block's mean insertion delay for each corner. Skew inside the block is at
most 0.6 ns.

The insertion-delay script (tests/clock_insertion.tcl) measures every sink
of the routed layout with extracted parasitics, and make layout-checks
records its table in runs/clock_insertion.txt. The mean arrival lies within
these ranges of late arrivals, in func and capture alike.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock arrival at the registers
     - Slow corner
     - Fast corner
   * - clk_core
     - 1.99 to 2.22 ns
     - 0.85 to 0.95 ns
   * - clk_adc
     - 1.18 to 1.25 ns
     - 0.49 to 0.53 ns

These figures change with every layout, so you must take them from the
runs/clock_insertion.txt of the layout that you receive. The figures above
are those of the release 1.1 layout (runs/signoff_5.rst), and the ECO of
release 1.2 left them as they are (runs/clock_insertion_eco.txt).

The three functional clocks are asynchronous to each other. The block
handles every crossing between them, so you need no relation between their
phases. clk_scan shares the trees with the functional clocks behind the
clock muxes, and only one of them drives a tree at a time.

Constraints by mode
===================

The per-mode SDC views describe the block alone. Each creates the mode's
clocks on the block's clock ports, holds test_mode and scan_en by case
analysis, and gives each port its budget relative to the mean clock arrival
(written as a delay at the clock pin of a register at that arrival). Each
crossing between clocks is bounded by one clk_core period (7.142 ns) and
has no hold check. No crossing is a false path.

The files carry no driving cells, so that you give each port its real
driver. The block's own reports read the buf_4 drivers of sign-off from a
separate file, cuyahoga_ifc_drive.sdc, which you do not need. Each file
names one reference register for each clock's port budgets, chosen on the
slow and fast parasitics together, where sign-off chooses one for each
corner. The worst slacks of each mode from these files agree with
sign-off's within 2 ps (runs/timing_func.txt, runs/timing_shift.txt and
runs/timing_capture.txt).

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 30 32

   * - Mode
     - test_mode
     - scan_en
     - Clocks
     - Also held
   * - func
     - 0
     - 0
     - clk_core, clk_adc, clk_ring, clk_scan
     -
   * - shift
     - 1
     - 1
     - clk_scan
     - clk_core and clk_adc at 0
   * - capture
     - 1
     - 0
     - clk_core, clk_adc, clk_scan
     - test_capture_adc left free, so both fast trees are timed at full rate

Around these files the chip adds the following:

- The clock sources. Create clk_core at its top-level source, which it
  shares with the demodulator, clk_adc at the converter interface,
  clk_ring at its source and clk_scan at the test clock pin, and propagate
  them, so that the block's clock ports see their real arrivals. The three
  functional clocks are asynchronous, and clk_scan is exclusive with them
  on the block's trees. If you time the block flat, keep its crossing bounds,
  because a set_clock_groups -asynchronous between the functional clocks
  would turn them into false paths.
- The real neighbours. Every port of the block is timed with an
  sg13g2_buf_4 driver and a 20 fF load. Replace them with the converter
  interface's, the demodulator's, the ring neighbours' and the tester's own
  cells and wires. At chip level the ports are hierarchical pins, so the
  port budgets below no longer apply as constraints. They are what your
  neighbours must meet.
- The case analysis of each mode. Drive test_mode and scan_en to the values
  of the table above in each chip mode, and hold test_capture_adc static
  through a capture.
- The chip's own uncertainty and derates. The block was signed off with a
  setup uncertainty of 3% of each period (0.215, 0.30, 1.20 and 0.60 ns
  on clk_core, clk_adc, clk_ring and clk_scan), 50 ps for hold, and a 5%
  derate on cell and net delays. Larger chip figures take from the slack
  left at sign-off, 0.443 ns for setup and 0.068 ns for hold at worst
  (runs/signoff_5.rst).

.. list-table::
   :header-rows: 1
   :widths: 20 12 18 22 28

   * - Ports
     - Clock
     - Modes
     - External delay
     - Left inside
   * - adc_*
     - clk_adc
     - func, capture
     - input 0.5 min, 4.0 max
     - 5.70 ns
   * - dem_err_*
     - clk_core
     - func, capture
     - input 0.5 min, 3.6 max
     - 3.33 ns
   * - dem_out_*
     - clk_core
     - func, capture
     - output 0.0 min, 3.2 max
     - 3.73 ns
   * - ring_in_*, ring_out_*
     - clk_ring
     - func
     - 22 ns in and out
     - 16.8 ns
   * - ring_in_*, ring_out_*
     - clk_scan
     - shift, capture
     - 40% of the period, 8 ns
     - 11.4 ns
   * - adc_*, dem_err_*, dem_out_*
     - clk_scan
     - shift
     - 40% of the period, 8 ns
     - 11.4 ns
   * - scan_en, scan_in
     - clk_scan
     - shift, capture
     - 40% of the period, 8 ns
     - 11.4 ns
   * - scan_out
     - clk_scan
     - shift
     - 40% of the period, 8 ns
     - 11.4 ns

The last column is what is left inside the block for the path between the
pin and its register at the slow corner, after the setup uncertainty.
The resets and test_capture_adc have no clock and are bounded by the same
7.142 ns as the crossings. test_mode is held by case analysis.

Resets
======

Each domain has its own active-low reset pin. You can assert each one
asynchronously, alone or with the others, and release them in any order.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - Release
   * - rst_adc_n
     - 8 clk_adc cycles (80 ns)
     - Samples are accepted from the fourth clk_adc edge after the pin
       rises
   * - rst_core_n
     - 4 clk_ring cycles (160 ns)
     - The core sends nothing until its settings bank arrives from the
       ring, then resumes
   * - rst_ring_n
     - 4 clk_ring cycles (160 ns)
     - A frame is decoded if its first bit comes at the fifth clk_ring
       edge after the pin rises, or later

The clocks must run during a reset of the minimum length, since the other
domains see each reset through synchronizers. rst_ring_n alone returns the
settings to their defaults, which enable acquisition, so the block works
without ring access. The derivations are in the specification, section
Resets.

Test
====

Every flop is a scan flop except the ten flops of the two clock
controllers (instance names contain ``u_occ_``). The flow stitches the
5,893 scan flops into eight chains, from scan_in[i] to scan_out[i], after
placement. Chains follow clock trees where they can, and a lockup latch
joins segments of different trees.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Chains of the routed layout
     - Value
   * - Length
     - 737 flops in chains 0 to 4, 736 in chains 5 to 7
   * - Lockup latches
     - 2, both in chain 7
   * - Inverting chains
     - None

runs/signoff_5.rst records eight chains of 736 and 737 flops. The split by
chain is what tests/scan_chain_lengths.py prints for the routed netlist, in
the log of the scan shift check (build/checks/scan_shift/chains.log).
No chain ends on the first stage of a synchronizer, and each chain ends on
a flop that is known once its reset is released, so scan_out is known after
reset in func. Each scan input is repeated every 300 um on its way to the
first flop of its chain. Functional clock gates are open in shift, because
their test enable is scan_en.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Mode
     - test_mode
     - scan_en
     - What the tester does
   * - shift
     - 1
     - 1
     - Clocks clk_scan at up to 50 MHz. Every flop shifts on clk_scan.
   * - capture
     - 1
     - 0
     - Runs clk_core and clk_adc at full rate, and gives clk_scan pulses
       for the ring domain

test_mode is static in both test modes. You set test_capture_adc before
scan_en falls and hold it until scan_en rises again (1 for the clk_adc
domain, 0 for the clk_core domain). Hold clk_scan low for one scan period
(20 ns) before and after each change of scan_en, so that no pulse is cut
short.

Within a capture, the controller that test_capture_adc selects
synchronizes the fall of scan_en on its own fast clock and then passes
exactly two full-rate pulses. The other controller passes none, so the two
fast domains never capture together. The ring domain captures on
clk_scan through its own clock mux. While scan_en is high both controllers
keep their gates closed, so the fast clocks may run through shift. In the
test modes the reset pins drive the flops' clears directly, so you change
them only while the clocks are stopped.

The controller simulation (tests/controller/run.sh) records the pulse count
and spacing, and shows no pulse shorter than half the fast period when
scan_en changes at the limits of this protocol. It holds scan_en low for
80 ns, and in its record (runs/controller_sim.txt) the second pulse ends at
most 39.3 ns after the fall of scan_en on clk_core and 55.0 ns on clk_adc.
With clk_core at 6.4 ns (runs/controller_sim_156.txt) the second pulse on
clk_core ends at most 35.2 ns after the fall. Keep scan_en low for at
least the 80 ns that it verifies.

Supplies and IR drop
====================

The supply nets are VDD and VSS, and the SRAMs' array supply joins VDD
inside the block. The block's supply pins are its TopMetal1 vertical
straps, 2.2 um wide, with the straps of each rail at a 75.6 um pitch. The
chip's TopMetal2 grid connects to them with vias where its straps cross
them, and those crossings are the feed points.

The block holds its static IR drop to 2% of the supply on each rail (24 mV
at 1.2 V) from these feed points. That figure rests on chip TopMetal2
straps of each rail every 200 um, running east-west, with the first VDD
strap at y = 100 um and the first VSS strap at y = 200 um of the block
(flow/feed_points.py). Each TopMetal1 strap is then fed every 200 um along
its length, six times on VDD and five times on VSS over the core height of
1157 um. The 23 VDD and 23 VSS straps give 138 feed points on VDD and 115
on VSS, which flow/feed_points.py writes into the sign-off configuration
(signoff/cuyahoga_ifc.power.toml). You must confirm the pitch and position
of your straps over the block.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Assumption and result
     - Value
   * - Chip TopMetal2 strap pitch over the block, each rail
     - 200 um (assumed, to be confirmed)
   * - Static IR drop from the feed points, worse rail
     - 0.084% (runs/signoff_5.rst)
   * - Power of the workload, typical corner
     - 54.6 mW (runs/signoff_5.rst)

The drop in the chip's grid up to the feed points comes on top of the
block's, so the chip must hold its own grid to its share of the limit. If
your straps lie at a coarser pitch, the drop inside the block rises and
must be measured again with your feed points.

Fill and density
================

The block carries no metal fill. Its GDS holds no fill shapes and no
no-fill marker, and neither do the kit's SRAM layouts, so the block asks
for no keep-out. The block's DRC ran without the density rules.

The chip's fill must therefore cover the block's area on every layer with
a density rule, and the chip's density check must run over the whole die,
with windows that span the block's edge as well as those inside it.
Fill adds capacitance that the block's SPEF does not hold, so extract the
block again with your fill for chip timing.

Release 2.0, the four-SRAM derivative
=====================================

Release 2.0 is the four-SRAM derivative, for a chip that needs the block
smaller. It has release 1.4.1's function, ports, pin sides, clocks, modes,
resets and port budgets, and everything above holds for it except the
outline, the macros and the figures of its own layout. Each branch keeps
its snapshot ping-pong in one RM_IHPSG13_1P_512x32_c2_bm_bist, so the
block carries four SRAM macros, and its spare cells are placed with its
first layout.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Chip
     - Release
     - Views
   * - Six-macro chip, clk_core at 140 MHz
     - 1.4.2
     - ``make GRADE=reacquire views``, in build/grade_reacquire/views/
   * - Chip with clk_core at 156.25 MHz
     - 1.3.1
     - ``make GRADE=156_reacquire views``, in
       build/grade_156_reacquire/views/
   * - Smaller chip, clk_core at 140 MHz
     - 2.1.1, in place of 2.0 and 2.1
     - ``make GRADE=4sram_reacquire views``, in
       build/grade_4sram_reacquire/views/

The views have the file names and the form of the table under Hand-off
views, with these differences:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Release 2.0
   * - cuyahoga_ifc.lef
     - CLASS BLOCK, 1746.24 x 1164.24 um, 2,033,042 um2. Its abstract does
       not take the place of the other releases', since the die, macro
       positions and pin positions are its own.
   * - cuyahoga_ifc.gds
     - The kit's RM_IHPSG13_1P_512x32_c2_bm_bist layout is merged in
       place of the 256-word single-port macro.
   * - cuyahoga_ifc.v
     - Flat, with two RM_IHPSG13_2P_256x32_c2_bm_bist and two
       RM_IHPSG13_1P_512x32_c2_bm_bist (u_snapshot.u_snap_main.u_macro
       and u_snapshot.u_snap_div.u_macro), the spare cells (spare_*) and
       the stitched scan chains
   * - cuyahoga_ifc_func.sdc, cuyahoga_ifc_shift.sdc,
       cuyahoga_ifc_capture.sdc
     - Written from the derivative's mode files, which add a multicycle
       path of 2 for setup from the snapshot macros' A_DOUT to their read
       registers

If you time the derivative flat, or write your own constraints for it,
keep that two-cycle path with its hold check on the launch edge. Its
reason is given in the specification, section Snapshot read timing, and
it rests on A_DOUT holding its value in every cycle without a read.

The pins keep their edges and counts (west 52, east 54, north 28), and
their positions move with the outline.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Edge
     - Between
     - Positions
   * - West
     - The halos of u_bulk_main and u_bulk_div
     - y = 176.40 to 987.84 um
   * - East
     - The halos of u_snap_main and u_snap_div
     - y = 229.32 to 934.92 um
   * - North
     - u_bulk_div and u_snap_div, a channel of 606.61 um
     - x = 984.00 to 1048.80 um, at a 2.4 um pitch

The positions are the centres of the pin shapes in the derivative's final
DEF, on Metal3 at the west and east edges and on Metal4 at the north edge.

The supply straps are laid as in the block over the derivative's die, 23
TopMetal1 straps of each rail at a 75.6 um pitch. Its IR drop rests on the
same chip TopMetal2 straps every 200 um, which give 138 feed points on VDD
and 115 on VSS, so you must confirm your straps' pitch and position over
the derivative as over the block. From these points the static drop is
0.085% on VDD and 0.083% on VSS at 56.3 mW (runs/release_2p0.rst). The
clock arrivals, the chain lengths and the slack left at sign-off are those
of the derivative's own layout, and you take them from its records in
runs/, such as runs/clock_insertion_4sram.txt for the clock arrivals.

In shift and capture the snapshot macros are held idle, so a capture
covers neither their read path nor their read registers' data inputs at
speed. Their BIST inputs are tied inactive, as in the block.

Release 2.1 in place of release 2.0
-----------------------------------

Release 2.1 is release 2.0 with a smaller clock tree (release notes,
section Release 2.1, clock-tree recovery of the four-SRAM derivative). It
drops into the smaller chip in release 2.0's place, with no change to the
chip's floorplan, scan patterns or clock balance:

- The abstract has release 2.0's size, pins and pin shapes, and the
  supply straps and feed points are release 2.0's. The obstructions over
  the core and the antenna areas of 29 pins follow its own routing, so
  run the chip's antenna check with release 2.1's abstract.
- The netlist keeps release 2.0's logic, register names, scan chains of
  740 and 741 flops and lockup latches, so the test patterns stay.
- Take the timing views (Liberty, SPEF and SDC) of release 2.1, since every
  path's delay has changed.
- The mean clock arrivals at the registers in func lie within 50 ps of
  release 2.0's. At the slow corner clk_core comes 38 ps and clk_adc
  37 ps earlier, at the fast corner 21 and 11 ps earlier (runs/release_2p1.rst).
- The power at the typical workload falls from 56.339 to 55.693 mW, of
  which the clock group from 11.557 to 10.909 mW. The static drop from
  release 2.0's feed points is 0.076% on the worse rail.

Releases 1.4.2, 1.3.1 and 2.1.1 in place of 1.4.1, 1.3 and 2.1
--------------------------------------------------------------

Each of the three is the layout of the release that it replaces with the
reacquire mend in metal only (release notes, section Releases 1.4.2,
1.3.1 and 2.1.1, the reacquire mend). It drops into that release's place:

- The die, pins, pin shapes, macros, supply straps, feed points, cells,
  placement and clock trees are those of the release that it replaces.
  Only wires and vias from Metal1 to Metal4 change, so take its abstract
  for the chip's antenna check.
- The register names, scan chains and lockup latches stay. The logic in
  front of the supervisor's restart changes, and release 1.4.2 uses the
  buffer of spare island spare_i16, so regenerate the test patterns.
- Take its timing views (Liberty, SPEF and SDC), since the supervisor's
  restart path and the rerouted nets have changed.

Not run at block level
======================

Besides the density rules and fill above, the following were not run on
the block and are left to the chip:

- The SRAM macros are black boxes to DRC and LVS.
- The IR drop is static, from ideal supplies at the assumed feed points.
  It was not analysed with the chip's grid and bumps.
- The power comes from a zero-delay simulation of the workload, so it
  leaves out glitch power.
- No timing was run with the chip's clock sources, neighbours, uncertainty
  and derates.
