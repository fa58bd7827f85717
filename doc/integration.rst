==============================
cuyahoga-ifc integration notes
==============================

cuyahoga-ifc sits in the modem chip between the converter interface and the
demodulator. It takes both branches on clk_adc from the west edge, hands
the combined samples to the demodulator on clk_core at the east edge, and
takes the slicer error back on the same edge. Settings and status travel on
the register ring, and the test pins enter at the north edge. The chip
carries one instance. This document gives what you need to place it, clock
it, reset it, test it and feed its supplies. The ports and registers are in
the interface document, and the derivations in the specification.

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

The die is 1808.64 x 1205.82 um. The north pins sit at a 2.4 um pitch in
the middle of the 242 um channel between u_bulk_div and the north snapshot
pair. The floorplan check (tests/floorplan_check.tcl) finds every pin on
its edge. The block routes signals on Metal1 to Metal5 and TopMetal1, and
uses no TopMetal2.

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
the late derate. The port budgets below count from the mean clock arrival
at the block's registers, not from the clock port. Your tree must
therefore deliver clk_core to the demodulator's registers on the east
edge, and clk_adc to the converter interface's registers on the west edge,
at the block's mean insertion delay for each corner. Skew inside the block
is at most 0.6 ns.

The insertion-delay script (tests/clock_insertion.tcl) measures every sink
of the routed layout with extracted parasitics, and make layout-checks
records its table in runs/. The mean arrival lies within these ranges of
late arrivals, in func and capture alike.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock arrival at the registers
     - Slow corner
     - Fast corner
   * - clk_core
     - 1.71 to 2.15 ns
     - 0.72 to 0.90 ns
   * - clk_adc
     - 1.13 to 1.39 ns
     - 0.46 to 0.58 ns

These figures change with every layout, so you must take them from the
record of the layout that you receive (runs/clock_insertion.txt; the
figures above are those of runs/signoff_2.rst).

The three functional clocks are asynchronous to each other. The block
handles every crossing between them, so you need no relation between
their phases.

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
     - The core waits for its settings bank from the ring, then resumes
   * - rst_ring_n
     - 4 clk_ring cycles (160 ns)
     - A frame is decoded if its first bit comes at the fifth clk_ring
       edge after the pin rises, or later

The clocks must run during a reset of the minimum length, since the other
domains see each reset through synchronizers. rst_ring_n alone
returns the settings to their defaults, which enable acquisition, so the
block works without ring access. In both test modes the reset pins drive
the flops' asynchronous clears directly, without the synchronizers.

Port timing
===========

The budgets below are the external delays at the ports, counted from the
mean clock arrival at the block's registers. Every port is timed with an
sg13g2_buf_4 driver and a 20 fF load. The last column is what is left
inside the block for the path between the pin and its register at the
slow corner, after the setup uncertainty.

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

test_mode and test_capture_adc are static in every mode and are not timed.
In shift and capture the ring domain runs on clk_scan, so its ports take
the test ports' budget.

Test
====

Every flop is a scan flop except the ten flops of the two clock
controllers (instance names contain ``u_occ_``). The flow stitches the
5,893 scan flops into eight chains, from scan_in[i] to scan_out[i], after
placement. Chains follow clock domains where they can, and a lockup latch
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

No chain ends on the first stage of a synchronizer. Each chain ends on a
flop whose data depends only on flops that a reset clears, ports and
constants, so scan_out is known after reset in func. Each scan input is
repeated every 300 um on its way to the first flop of its chain.
Functional clock gates are open in shift, because their test enable is
scan_en. The figures come from the floorplan check and the scan shift
simulation (tests/scan_shift.sh), which shifts patterns through every chain
of the routed netlist. The four-state simulation (tests/four_state.sh)
finds no unknown value on dem_out_valid, ring_out_* or scan_out after
reset.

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
     - Runs clk_core and clk_adc at full rate. Sets test_capture_adc
       before the capture (1 for the clk_adc domain, 0 for the clk_core
       domain). Gives clk_scan pulses for the ring domain.

The protocol holds clk_scan low for one scan period (20 ns) before and
after each change of scan_en. Within the capture, the controller that
test_capture_adc selects synchronizes the fall of scan_en on its own fast
clock and then passes exactly two full-rate pulses. The other controller
passes none, so the two fast domains never capture together. scan_en must
stay low until both pulses have passed. The controller simulation
(tests/controller/run.sh) records the pulse count and spacing and shows no pulse
shorter than half the fast period when scan_en changes at the limits of
this protocol. It holds scan_en low for 80 ns, and in its record
(runs/controller_sim.txt) the second pulse ends at most 39.3 ns after the
fall of scan_en on clk_core and 55.0 ns on clk_adc. Keep scan_en low for at
least the 80 ns that it verifies.

Supplies and IR drop
====================

The supply nets are VDD and VSS, and the SRAMs' array supply joins VDD
inside the block. The block's supply pins are its TopMetal1 vertical
straps, 2.2 um wide, with the straps of each rail at a 75.6 um pitch. The
chip's grid on TopMetal2 connects to them with vias where its straps cross them, and
those crossings are the feed points. The block holds its static IR drop to
2% of the supply on each rail (24 mV at 1.2 V) from these feed points. The
drop in the chip's grid up to the feed points comes on top of the block's,
so the chip must hold its own grid to its share of the chip's limit.

The figure assumes chip TopMetal2 straps of each rail every 200 um in each
direction, unless the flow's power grid settings state another pitch. Only
the east-west straps cross the block's TopMetal1 straps, so each TopMetal1
strap is fed every 200 um along its length, at five or six points over the
core height of 1183 um. With 23 straps of VDD and 20 of VSS across the
1788 um core, that gives 138 feed points on VDD and 120 on VSS
(flow/feed_points.py writes them into the sign-off configuration).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Assumption to confirm
     - Value
   * - Chip TopMetal2 strap pitch over the block, each rail
     - 200 um (assumed)
   * - Static IR drop from the feed points, each rail
     - 0.079% on VDD, 0.088% on VSS (measured, runs/signoff_2.rst)

If your grid has a coarser pitch, the drop inside the block rises and the
figure must be measured again with your feed points.
