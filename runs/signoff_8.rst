Release 1.3 sign-off
====================

A fresh clone of commit a68b1ed, with an empty build folder and the locked
limits beside it, ran ``make signoff``, then the release run of each of
the three configurations, each with its own output folder (``signoff run
signoff/NAME.toml --release --out build/signoff_release_NAME``). make
signoff built release 1.1 to GDS and signed it off, ran the release 1.2
ECO on its routed database and signed that off, then built the 156.25 MHz
grade and signed it off, with the project's checks after each. All three
sign-off runs in make signoff gave SIGNOFF PASS, and so did the three release runs.

The three final DEFs are the files of earlier runs, byte for byte::

   wrote .../build/flow/final.def sha256=46a30fbe829d67e3c7f086affec5cdb58f6b83858ec2157bb615ba758c633f06
   wrote .../build/eco/flow/final.def sha256=d14705f9ebb51da342765d6d674abea380dafe42d6493f907d13baaf59e6577d
   wrote .../build/grade_156/flow/final.def sha256=79f79be464d2b7ca994f6813515bd48b830029097355dc0f117ff3d36363dd41

The first two are releases 1.1 and 1.2 (signoff_7.rst), the third the
working tree's grade of release_1p3.rst. Every figure of the grade's
sign-off equals the working tree's but the bench's run time. The clone's
working tree had no change after the run, so every file that make
signoff writes into runs/ came out as committed.

make signoff
------------

The target ran for 2 h 19 min and ended with exit status 2, because the
recipe of the release 1.2 ECO's own checks stopped on a shell syntax
error before any check ran::

   /bin/bash: -c: line 7: syntax error near unexpected token `||'
   make[1]: *** [Makefile:186: eco-layout-checks] Error 2

Those checks have no controller simulation, and the empty command left
``then || failed=...`` in the recipe. Commit 61350e4 writes that line by
make's own condition. In the same clone, updated to 61350e4, ``make
eco-layout-checks`` on the build of the run then passed::

   SCAN SHIFT PASS: 8 chains of 737 737 737 737 737 736 736 736 flops
   FOUR STATE PASS: netlist
   WEIGHT LOOP DEPTH PASS: at most 4 clk_core edges
   CLOCK INSERTION PASS: func
   CLOCK INSERTION PASS: capture
   CLOCK INSERTION PASS: shift
   make: every check of the final layout passed

A whole make signoff of 61350e4 was not run again, since it takes longer
than the time that was left. Every other step of the target passed.

Release 1.1, 45 minutes with the build (DRC 2,661 s)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        18 of 18 items passed, 91 s
   PASS  slack        57 of 57 items passed, 173 s
   PASS  drc          3 of 3 items passed, 2661 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cuyahoga_ifc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.2 (DRC 2,096 s)::

   PASS  frozen       6 of 6 items passed, 310 s
   PASS  drc          3 of 3 items passed, 2096 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cuyahoga_ifc-eco: 31 passed; not applicable: rebuilt, levels, faults

The grade (DRC 2,536 s)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        18 of 18 items passed, 71 s
   PASS  slack        57 of 57 items passed, 150 s
   PASS  mutants      2 of 2 items passed, 676 s
   PASS  drc          3 of 3 items passed, 2536 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cuyahoga_ifc_156: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks on release 1.1 and on the grade passed, the grade's
with the floorplan check against release 1.1's placed layout and the
controller simulation at 6.4 ns::

   floorplan_check: 45 passed, 0 failed
   CONTROLLER SIM PASS
   SCAN SHIFT PASS: 8 chains of 737 737 737 737 737 736 736 736 flops
   FOUR STATE PASS: netlist
   WEIGHT LOOP DEPTH PASS: at most 4 clk_core edges
   CLOCK INSERTION PASS: func
   CLOCK INSERTION PASS: capture
   CLOCK INSERTION PASS: shift
   tie_report: grade_156 longest distance 49.3 um, net 65.1 um, 0 of 162 nets shared

Release runs
------------

The release runs ran one after another on the clone's build, with DRC
leaving out the kit's extra rules, as a release of over 10,000 cells
does.

Release 1.1, 1,076 s::

   PASS  bench        18 of 18 items passed, 94 s
   PASS  slack        57 of 57 items passed, 190 s
   PASS  drc          3 of 3 items passed, 1068 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cuyahoga_ifc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.2, 1,015 s::

   PASS  slack        57 of 57 items passed, 220 s
   PASS  frozen       6 of 6 items passed, 395 s
   PASS  drc          3 of 3 items passed, 1007 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS cuyahoga_ifc-eco: 31 passed; not applicable: rebuilt, levels, faults

The grade, 831 s::

   PASS  bench        18 of 18 items passed, 82 s
   PASS  slack        57 of 57 items passed, 187 s
   PASS  drc          3 of 3 items passed, 694 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cuyahoga_ifc_156: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of each run lies within 2% of runs/signoff.csv, which the
record check of each passed, so the file was not renewed.

Not checked
-----------

The bench's runs took 41, 51 and 46 s in the three sign-off runs of make
signoff and 50, 57 and 48 s in the release runs, above the command's 40 s
note. The grade's survivors are 6, 14,
24, 28 and 102, as in the working tree (release_1p3.rst).
