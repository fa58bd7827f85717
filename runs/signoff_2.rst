Clean rebuild and sign-off
==========================

A fresh clone of commit 066d1d3 was built from nothing (``make gds views``
and the feed points, 8 layout threads, about 2 minutes), signed off with
``signoff run signoff/cuyahoga_ifc.toml --record`` (about 32 minutes, most
of it the DRC deck), and then checked with ``make layout-checks``. The
clone had no copy of the locked limits beside it, so the lock check did
not apply there; in the working checkout it passes (2 of 2).

Result
------

::

   PASS  design, size, placement, structure, grid, antenna, bench, equiv,
         crossings, macros, parasitics, electrical, slack, corners,
         coverage, constrained, clocks, exceptions, sdc, power, gatesim,
         routing, lvs, ir, rtl, mutants, drc, goals
   N/A   lock (no locked copy beside the clone), frozen, rebuilt, levels,
         faults, record (figures written to runs/signoff.csv)
   SIGNOFF PASS cuyahoga_ifc: 28 passed

   make: every check of the final layout passed
   (floorplan and scan 36 of 36, scan shift through 8 chains of 736 and
   737 flops, four-state on the routed netlist, weight-loop depth 4 edges,
   clock insertion and skew in func, capture and shift)

Worst paths of each mode (slack in ns)::

   func     setup slow   0.635  u_farrow.farrow_i[6]      -> u_combiner.product_ii[26]
   func     hold  fast   0.062  u_snapshot even bank      -> u_snapshot.u_snap_div1 macro
   capture  setup slow   0.635  u_farrow.farrow_i[6]      -> u_combiner.product_ii[26]
   capture  hold  fast   0.062  u_snapshot even bank      -> u_snapshot.u_snap_div1 macro
   shift    setup slow   1.396  rst_core_n (input port)   -> u_snapshot.main_load[1]
   shift    hold  fast   0.057  u_write_counter.count_gray[4] -> u_bulk_read count synchronizer

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (first sign-off, dbceacb)
     - This run (066d1d3)
   * - Setup slack, worst
     - 0.586 ns
     - 0.635 ns
   * - Hold slack, worst
     - 0.076 ns
     - 0.057 ns
   * - Clock latency, worst; skew (sign-off)
     - 2.005 ns; 0.234 ns
     - 2.002 ns; 0.252 ns
   * - Utilization of the final layout
     - 55.95%
     - 52.78%
   * - Die
     - 1757.8 x 1171.8 um
     - 1808.6 x 1205.8 um
   * - Placed cells; synthesized cells
     - 39,276; 32,982
     - 39,368; 32,982
   * - Static IR drop, worst rail
     - 0.088% (every strap fed)
     - 0.088% (258 feed points at a 200 um pitch)
   * - Mutants caught, general; control
     - 60%; 85%
     - 86.7%; 95%
   * - Line and branch coverage
     - 98.5%; 95.9%
     - 99.0%; 96.6%
   * - Power of the workload (typical corner)
     - 57.3 mW
     - 57.8 mW
   * - DRC markers; router violations; LVS
     - 0; 0; clean
     - 0; 0; clean

Not checked or weak
-------------------

- Four mutants of the general draw survive, which the bar allows (26 of 30
  caught, 26 needed, so one more survivor would fail it). A
  ``magnitude_valid`` that ignores a sweep cancel shows only when the
  cancel lands in the one core cycle in which the last magnitude of a
  sweep is in flight, which no port can aim at. Three change nothing at
  the ports: an inverted clock on one weight-history gate (the data is
  stable over the whole cycle), ``div_push`` held during a reader clear
  (the taps are reloaded before any output), and the reader's main-sample
  select on a reload finish cycle (Dm never changes within three cycles of
  a reload). One control mutant survives (``taps_reload`` without reset,
  cleared synchronously before any use).
- The bench's twelve runs took 30 to 45 s together in Verilator, depending
  on the machine's load, against the 40 s the sign-off command asks for.
- The DRC run left out the density rules (no metal fill), and the SRAM
  macros are black boxes to DRC and LVS.
- Power comes from a zero-delay simulation, so glitch power is left out.
