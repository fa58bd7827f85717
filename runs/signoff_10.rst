Release 1.3 sign-off with the unit testbenches in CI
====================================================

Commits 5054a49 and 0e59e4f bring the unit testbenches into ``make unit``
and ``make ci`` and add the bulk-delay reader's strobe checks
(unit_benches.rst). They change ``tests/unit/``, the Makefile's CI list and
documents, and nothing that make signoff builds. A fresh clone of commit
0e59e4f, with an empty build folder and the locked limits beside it, ran
``make signoff`` and then the release run of each of the three
configurations, each with its own output folder, as in signoff_9.rst.

make signoff
------------

The target ran for 2 h 6 min and ended with exit status 0. The three
final DEFs are those of every earlier run, byte for byte::

   wrote .../build/flow/final.def sha256=46a30fbe829d67e3c7f086affec5cdb58f6b83858ec2157bb615ba758c633f06
   wrote .../build/eco/flow/final.def sha256=d14705f9ebb51da342765d6d674abea380dafe42d6493f907d13baaf59e6577d
   wrote .../build/grade_156/flow/final.def sha256=79f79be464d2b7ca994f6813515bd48b830029097355dc0f117ff3d36363dd41

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Checks passed
     - DRC
     - Bench
     - Mutant survivors
   * - cuyahoga_ifc, release 1.1
     - SIGNOFF PASS
     - 30
     - 1,982 s
     - 60 s
     - 6, 14, 24, 102
   * - cuyahoga_ifc_eco, release 1.2
     - SIGNOFF PASS
     - 31
     - 2,017 s
     - 64 s
     - 6, 14, 24, 102
   * - cuyahoga_ifc_156, the grade
     - SIGNOFF PASS
     - 30
     - 2,531 s
     - 80 s
     - 6, 14, 24, 28, 102

The summary lines::

   SIGNOFF PASS cuyahoga_ifc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cuyahoga_ifc-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cuyahoga_ifc_156: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks passed on all three layouts::

   floorplan_check: 36 passed, 0 failed            (release 1.1)
   floorplan_check: 45 passed, 0 failed            (the grade, against release 1.1)
   CONTROLLER SIM PASS                             (at 7.142 ns and at 6.4 ns)
   SCAN SHIFT PASS: 8 chains of 737 737 737 737 737 736 736 736 flops
   FOUR STATE PASS: netlist
   WEIGHT LOOP DEPTH PASS: at most 4 clk_core edges
   CLOCK INSERTION PASS: func, capture and shift
   make: every check of the final layout passed   (three times)
   tie_report: grade_156 longest distance 49.3 um, net 65.1 um, 0 of 162 nets shared

The clone's working tree had no change after the run, so every file that
make signoff writes into runs/ came out as committed.

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Checks passed
     - Run time
     - DRC
   * - cuyahoga_ifc, release 1.1
     - SIGNOFF PASS
     - 30
     - 751 s
     - 634 s
   * - cuyahoga_ifc_eco, release 1.2
     - SIGNOFF PASS
     - 31
     - 741 s
     - 684 s
   * - cuyahoga_ifc_156, the grade
     - SIGNOFF PASS
     - 30
     - 730 s
     - 710 s

The record check of each passed, so every figure lies within 2% of
runs/signoff.csv, which was not renewed.

CI
--

A clean-clone ``.ci/run`` of 0e59e4f with an empty HOME passed 15 of 15
checks in 627 s, the unit set among them (``unit testbenches: 18 passed,
0 failed``).

Not checked
-----------

As in signoff_9.rst, sign-off's RTL check left 485 to 487 of its 18,943
compare points to 20,000 random cycles instead of a proof. Sign-off's
mutant scores count only the top-level bench, so the unit benches' catches
of mutants 24, 28 and 102 in copies of the RTL do not enter them.
