First whole sign-off
====================

The first whole run of the sign-off command on a routed layout, made by
``make signoff`` from commit dbceacb (two correlator lanes, the clock trunk
and H of the clk_core tree, scan chains ending on reset flops).

Result
------

``SIGNOFF FAIL``: 26 checks passed; mutants, structure, crossings and
record failed; frozen, rebuilt, levels and faults did not apply. The
project's own checks on the final layout (floorplan and scan, scan shift,
four-state, weight-loop depth, clock insertion and skew in three modes) all
passed.

::

   FAIL  structure    5 of 6 items passed
           fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_7_0, scan_lockup_7_1
   FAIL  crossings    2 of 4 items passed
           fail unlisted/func: 366 crossings with no [[crossing]] entry: ...
   FAIL  mutants      1 of 2 items passed
           fail all: 60 % (at least 85), 18 of 30 caught
   PASS  drc          3 of 3 items passed, 1768 s
   PASS  lvs          11 of 11 items passed
   PASS  slack        57 of 57 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of all modes and corners
     - 0.586 ns (func and capture, slow)
   * - Hold slack, worst
     - 0.076 ns (shift, fast)
   * - Clock latency, worst; skew
     - 2.005 ns; 0.234 ns
   * - Router violations; DRC markers; LVS
     - 0; 0; clean
   * - Static IR drop
     - 0.088% (fed over every TopMetal1 strap, the command's default)
   * - Utilization of the final layout
     - 55.95%
   * - Bench output rate
     - 99.998 MS/s
   * - Line and branch coverage
     - 98.5%, 95.9%

Diagnosis and fixes
-------------------

- structure: the two lockup latches of chain 7 are intended. They were
  listed under ``[[allow]]`` with their reason.
- crossings: the configuration had no ``[[crossing]]`` entries yet. Each
  crossing was listed with its scheme: the Gray count (four stages), the
  request and acknowledge toggles, the out-of-reset flags, the two held
  banks (qualified), the reset pins (reset in func, other in the test
  modes) and test_capture_adc (static). A run of crossings and structure
  alone then passed, 12 of 12 and 7 of 7.
- mutants: 12 survivors of the general draw. The bench was sharpened
  (exact sweep check with saturating samples, an acquisition started by a
  converter reset, the recovery hold-off, loss of lock in the fourth large
  window, status read as 0 before any sweep) and a capture-mode run was
  added. The draw then caught 26 of 30, and the control draw 19 of 20.
  Four mutants still survive; they are listed in ``signoff_2.rst``.
- record: ``runs/signoff.csv`` did not exist. The next whole run records it.
- Utilization: the plan counts the cells after scan, the clock tree and
  repair, so its 53% is a figure of the final layout, which here was 55.95%.
  The floorplan now grows the placed cells by the growth measured in this
  run (9.0%) when it sizes the core, and a goal holds the final figure to
  53% within a point.
- IR drop: the feed points now lie where chip TopMetal2 straps every 200 um
  would cross the block's TopMetal1 straps (``flow/feed_points.py``), in
  place of every strap.
