Release 1.1 sign-off
====================

A fresh clone of commit 81c6c3f, with an empty build folder and the locked
limits beside it, ran ``make signoff`` and then
``signoff run signoff/cuyahoga_ifc.toml --release`` with its own output
folder. The builds that led to this layout are in runs/release_1p1.rst.

make signoff
------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        18 of 18 items passed, 82 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  slack        57 of 57 items passed, 179 s
   PASS  clocks       27 of 27 items passed, 325 s
   PASS  power        6 of 6 items passed, 573 s
   PASS  ir           2 of 2 items passed, 719 s
   PASS  mutants      2 of 2 items passed, 764 s
   PASS  lvs          11 of 11 items passed, 776 s
   PASS  rtl          7 of 7 items passed, 798 s
   PASS  drc          3 of 3 items passed, 2265 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail die_area_um2/min: 2.0866e+06 (at least 2.159e+06) [open: release 1.1 lays out the frozen netlist on a smaller outline: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN cuyahoga_ifc (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   floorplan_check: 36 passed, 0 failed
   SCAN SHIFT PASS: 8 chains of 737 737 737 737 737 736 736 736 flops
   FOUR STATE PASS: netlist
   WEIGHT LOOP DEPTH PASS: at most 4 clk_core edges
   CLOCK INSERTION PASS: func
   CLOCK INSERTION PASS: capture
   CLOCK INSERTION PASS: shift
   make: every check of the final layout passed
   cell_origins: the steps account for every one of the 37983 cells of the DEF

The lines above are an excerpt; the other 17 checks of the run passed
too. The whole target took 46 minutes on the 15-core machine, the
sign-off run 38 of them (its DRC alone 2,265 s, beside the other checks).
A clean-clone CI run (``.ci/run`` with an empty HOME, 8 checks passed, 0
failed, 9 minutes) shared the machine with the run's first minutes, which
slowed its bench check to 82 s. The ECO stage found nothing to repair::

   eco before:
     instances                118014
     setup_slack              0.496 ns
     hold_slack               0.102 ns
   eco: no endpoint below the setup margin (0.0 ns) or the hold margin (0.10 ns), and no slew, capacitance or fanout violation; the layout is unchanged

The one open item is the specification's goal on die area, which holds
release 1.0's outline; signoff/pending lists it with the measured die and
its derivation (the specification, section Outline). The routed DEF is
the same file, byte for byte, as the one of the working tree's run in
runs/release_1p1.rst (sha256 46a30fbe...), and the clone's working tree
after the run had no change: every file that make signoff writes into
runs/ and signoff/ came out as committed.

Release run
-----------

``signoff run signoff/cuyahoga_ifc.toml --release --out
build/signoff_release``, in the same clone right after make signoff, judged
the same layout against the release bars, under which nothing may be
open::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        18 of 18 items passed, 83 s
   PASS  slack        57 of 57 items passed, 177 s
   PASS  clocks       27 of 27 items passed, 300 s
   PASS  power        6 of 6 items passed, 432 s
   PASS  rtl          7 of 7 items passed, 674 s
   PASS  mutants      2 of 2 items passed, 721 s
   PASS  drc          3 of 3 items passed, 740 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          11 of 11 items passed, 806 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail die_area_um2/min: 2.0866e+06 (at least 2.159e+06) [open: release 1.1 lays out the frozen netlist on a smaller outline: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL cuyahoga_ifc (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

It took 14 minutes. Its verdict is SIGNOFF FAIL, and its only failing item
is the die area goal that signoff/pending lists: a release run takes no
pending row, so the item that make signoff gave as OPEN fails here. The
29 other checks passed, 19 of them not shown above. Its DRC left out the
kit's extra rules, as a release of this size does; the make signoff run
before it ran them and found nothing. Release 1.1 is therefore not signed
off by the release bars; it stands with that one goal open, as the
specification's section Outline and signoff/pending give.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0, runs/signoff_4.rst (744abd3)
     - Release 1.1, this run (81c6c3f)
   * - Setup slack, worst mode and corner
     - 0.635 ns
     - 0.443 ns
   * - Hold slack, worst mode and corner
     - 0.057 ns
     - 0.068 ns
   * - Insertion, clk_core and clk_adc, slow corner
     - 2.206 and 1.409 ns
     - 2.216 and 1.252 ns
   * - Skew, worst domain, slow corner
     - 0.435 ns
     - 0.247 ns (clk_scan in shift; clk_core 0.230 ns)
   * - Utilization
     - 52.78%
     - 53.16%
   * - Die area and aspect
     - 2,180,894 um2, 1.4999
     - 2,086,618 um2, 1.5002 (goal open)
   * - Synthesized and routed cells
     - 32,982 and 39,368
     - 32,982 and 37,983
   * - Power, workload, typical corner
     - 57.8 mW
     - 54.6 mW
   * - IR drop, worst rail
     - 0.088%
     - 0.084%
   * - Wire length
     - 1,809,100 um
     - 1,766,072 um
   * - Coverage, lines and branches
     - 99.0% and 96.6%
     - 99.0% and 96.6%
   * - Mutants, general and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - DRC markers, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

The surviving mutants are those of release 1.0 (runs/signoff_4.rst,
section Surviving mutants): 6, 14 and 24 of the general draw and 102 of
the control draw, since the RTL and the bench are unchanged.
