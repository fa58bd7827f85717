Release 1.0 sign-off
====================

A fresh clone of commit 744abd3, with an empty build folder and the locked
limits beside it, ran ``make signoff`` and then
``signoff run signoff/cuyahoga_ifc.toml --release`` with its own output
folder. This commit adds the ECO stage after detailed routing, the SDC of
each mode and the per-mode timing reports, the table of cells by class,
the locked outline goals and the shorter bench with its new checks.

make signoff
------------

::

   PASS  bench        18 of 18 items passed, 50 s
   PASS  mutants      2 of 2 items passed, 570 s
   PASS  drc          3 of 3 items passed, 1358 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cuyahoga_ifc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make: every check of the final layout passed

The whole target took 26 minutes on the 15-core machine: synthesis and
the layout to the ECO stage 1.5 minutes, the views and timing reports
under one, the sign-off run 23 (its DRC alone 1,358 s, beside the other
checks) and the own checks 1.3. The ECO stage found nothing to
repair and kept the routed database::

   eco before:
     instances                122772
     setup_slack              0.778 ns
     hold_slack               0.102 ns
   eco: no endpoint below the setup margin (0.0 ns) or the hold margin (0.10 ns), and no slew, capacitance or fanout violation; the layout is unchanged

A first clean-clone make signoff, of commit 83a6353, passed every check
but record, which found the die aspect of the new outline goal missing
from runs/signoff.csv; commit 7c35ebf recorded it from the same layout.

The routed DEF is the same file, byte for byte, as the one of
runs/signoff_2.rst and runs/signoff_3.rst (sha256 ffb42ca8...), so every
layout figure is unchanged. The clock insertion figures moved because the
views' parasitics, which tests/clock_insertion.tcl reads, now come from the
extraction that sign-off runs.

Release run
-----------

``signoff run signoff/cuyahoga_ifc.toml --release --out
build/signoff_release``, in the same clone right after make signoff, judged
the same layout against the release bars, with nothing pending::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 91 s
   PASS  drc          3 of 3 items passed, 649 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 745 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cuyahoga_ifc: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 13 minutes. Its DRC left out the kit's extra rules, as a release
of this size does; the make signoff run before it ran them and found
nothing. A clean-clone CI run (``.ci/run`` with an empty HOME) shared the
machine with it, which slowed its bench check to 91 s.

The clone's working tree after both runs differed from 744abd3 only in
runs/clock_insertion.txt and the new runs/cell_classes.txt, which make
signoff writes; both are committed after this record. The commits after
744abd3 change only documents and run records, so the release is built
from 744abd3.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - runs/signoff_3.rst (ff8c791)
     - This run (744abd3)
   * - Setup slack, worst mode and corner
     - 0.635 ns
     - 0.635 ns
   * - Hold slack, worst mode and corner
     - 0.057 ns
     - 0.057 ns
   * - Insertion, clk_core and clk_adc, slow corner
     - 2.153 and 1.389 ns
     - 2.206 and 1.409 ns
   * - Skew, worst domain
     - 0.443 ns
     - 0.435 ns
   * - Utilization
     - 52.78%
     - 52.78%
   * - Die area and aspect
     - 2,180,894 um2, not judged
     - 2,180,894 um2, 1.4999
   * - Synthesized and routed cells
     - 32,982 and 39,368
     - 32,982 and 39,368
   * - Power, workload, typical corner
     - 57.8 mW
     - 57.8 mW
   * - IR drop, worst rail
     - 0.088%
     - 0.088%
   * - Coverage, lines and branches
     - 99.0% and 96.6%
     - 99.0% and 96.6%
   * - Mutants, general and control
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Bench runs together, inside sign-off
     - 41.1 s
     - 33.6 s
   * - DRC markers, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

The worst slacks of each mode and corner in the per-mode timing reports
(runs/timing_func.txt, runs/timing_shift.txt, runs/timing_capture.txt)
agree with these within 2 ps.

Surviving mutants
-----------------

Three mutants of the general draw and one of the control draw survive.
None was proved harmless; each reason comes from reading the RTL and from
runs aimed at it.

- 6, ``magnitude_valid`` ignores a sweep cancel. It moves by one core cycle
  the last cycle in which a cancel still keeps the previous peak. The
  specification allows either outcome at that boundary, and the
  cancel_sweep run checks the outcome of each of its four cancels. An
  aimed cancel gave the previous peak on the RTL and the cancelled sweep's
  on the mutant, and both are allowed.
- 14, one weight-history clock gate on an inverted clock. Its entry is
  written half a cycle early from registered data that holds over the
  whole cycle, and is read at least seven cycles later.
- 24, ``div_push`` during a reader clear. After every clear the reader's
  first output is a full tap reload, which pushes four fresh samples
  before any output, so only dem_out_i and dem_out_q change while
  dem_out_valid is low, where the interface defines no value.
- 102 (control), ``taps_reload`` without reset. Only the Farrow filter's
  delayed main sample changes, when a core reset lands on a reload cycle,
  and the reload ahead of the first output overwrites it.

Not run
-------

DRC left out the density rules, since the block carries no fill, and the
SRAM macros are black boxes to DRC and LVS. Power comes from a simulation
without cell delays. The IR drop rests on chip TopMetal2 straps assumed
every 200 um. Gate-level simulation ran without delays, as sign-off runs
it. The ECO stage's repair path was seen only on a tightened copy
(runs/eco_stage.rst), not on this layout.
