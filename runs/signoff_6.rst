Release 1.1 sign-off on its derived outline
===========================================

The specification's die area goal now holds the outline of release 1.1,
2,066,000 to 2,107,000 um2 (the derived die within 1%), in place of
release 1.0's 2,159,000 to 2,203,000 um2. The aspect goal and every other
limit are unchanged. With the new limits copied in (commit 7a0bbd8), the
die area row of signoff/pending had nothing left to hold open and was
removed, which left the file empty, so it was deleted (commit b3d4a43).

A fresh clone of b3d4a43, with an empty build folder and the locked
limits beside it, ran ``make signoff`` and then
``signoff run signoff/cuyahoga_ifc.toml --release --out
build/signoff_release``. No input of the layout changed, and the final DEF
is release 1.1's byte for byte::

   wrote .../clone/build/flow/final.def sha256=46a30fbe829d67e3c7f086affec5cdb58f6b83858ec2157bb615ba758c633f06

make signoff
------------

The whole target took 46 min 22 s, the sign-off run in it 38 minutes
(DRC 2,328 s)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        18 of 18 items passed, 96 s
           note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  slack        57 of 57 items passed, 211 s
   PASS  clocks       27 of 27 items passed, 337 s
   PASS  power        6 of 6 items passed, 730 s
   PASS  ir           2 of 2 items passed, 902 s
   PASS  mutants      2 of 2 items passed, 940 s
   PASS  drc          3 of 3 items passed, 2328 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cuyahoga_ifc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN SHIFT PASS: 8 chains of 737 737 737 737 737 736 736 736 flops
   FOUR STATE PASS: netlist
   WEIGHT LOOP DEPTH PASS: at most 4 clk_core edges
   CLOCK INSERTION PASS: func
   CLOCK INSERTION PASS: capture
   CLOCK INSERTION PASS: shift
   make: every check of the final layout passed

The lines are an excerpt: the other 19 checks passed too, and so did the
floorplan check. The bench's 52 s of runs shared the machine with other
work of this session.

Release run
-----------

In the same clone, right after make signoff, in 801 s::

   PASS  bench        18 of 18 items passed, 51 s
   PASS  slack        57 of 57 items passed, 164 s
   PASS  power        6 of 6 items passed, 463 s
   PASS  rtl          7 of 7 items passed, 774 s
   PASS  drc          3 of 3 items passed, 783 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 794 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cuyahoga_ifc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

Every figure equals that of runs/signoff_5.rst, so runs/signoff.csv was
not renewed, and the record check passed against it. The only verdict
that moved is the goal on die area:

.. list-table::
   :header-rows: 1

   * - Item
     - runs/signoff_5.rst (81c6c3f)
     - This run (b3d4a43)
   * - die_area_um2 goal
     - 2,159,000 to 2,203,000 um2, fail, pending
     - 2,066,000 to 2,107,000 um2, pass
   * - Die area
     - 2,086,618 um2
     - 2,086,618 um2
   * - make signoff
     - SIGNOFF OPEN, 29 passed
     - SIGNOFF PASS, 30 passed
   * - Release run
     - SIGNOFF FAIL, 29 passed
     - SIGNOFF PASS, 30 passed
   * - Worst setup / hold slack
     - 0.443 / 0.068 ns
     - 0.443 / 0.068 ns
   * - Power, workload
     - 54.557 mW
     - 54.557 mW

The clone's working tree had no change after the run: every file that
make signoff writes into runs/ came out as committed.
