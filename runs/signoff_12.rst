Release 2.0 sign-off from a fresh clone
=======================================

A fresh clone of commit 181f78a, with an empty build folder and the
locked limits beside it, ran ``make signoff``. It builds release 1.1, the
release 1.2 ECO on it, releases 1.4 and 1.4.1 on that, the 156.25 MHz
grade and now release 2.0, runs the sign-off of the first four in two
lanes and those of the grade and the derivative in the lanes of their own
builds, all at the layout's pinned four threads, and runs the project's
checks on every final layout. A clean-clone CI of the same commit ran
beside it for its first 19 minutes. A first fresh clone of da36242 was
stopped after 40 minutes, because that commit had no rows of
cuyahoga_ifc_4sram in runs/signoff.csv, so its record check could not
have passed. The release runs of the six configurations followed later
in the same clone, one at a time, after it was brought forward to
6575b08, and all six gave SIGNOFF PASS.

make signoff
------------

The target ran for 2 h 16 min (13:35 to 15:51) and ended with exit status
0. The six final DEFs are
byte for byte those of the working tree, and the first five those of
every earlier run::

   46a30fbe829d67e3c7f086affec5cdb58f6b83858ec2157bb615ba758c633f06  build/flow/final.def           (release 1.1)
   d14705f9ebb51da342765d6d674abea380dafe42d6493f907d13baaf59e6577d  build/eco/flow/final.def       (release 1.2)
   79f79be464d2b7ca994f6813515bd48b830029097355dc0f117ff3d36363dd41  build/grade_156/flow/final.def (release 1.3)
   4bece04a0b7e66e9d383a9b416f40fd69930530f39ec355faa6ef1bbef36a1e9  build/spares/flow/final.def    (release 1.4)
   0facfdbd53d2260f77cdcf10970d408c918a05954bf76f62018017c4196d8372  build/metal/flow/final.def     (release 1.4.1)
   6aa4426b0da6c3e091b990889c86253661c5ff064a02ab993d2a4f8734f06e27  build/grade_4sram/flow/final.def (release 2.0)

The metal stage found its start equal to the released release 1.4::

   metal edit: start .../build/spares/flow/final.def matches the released sha256 4bece04a0b7e66e9d383a9b416f40fd69930530f39ec355faa6ef1bbef36a1e9

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Checks passed
     - DRC
   * - cuyahoga_ifc, release 1.1
     - SIGNOFF PASS
     - 30
     - 4,306 s
   * - cuyahoga_ifc_eco, release 1.2
     - SIGNOFF PASS
     - 31
     - 3,078 s
   * - cuyahoga_ifc_spares, release 1.4
     - SIGNOFF PASS
     - 31
     - 4,386 s
   * - cuyahoga_ifc_metal, release 1.4.1
     - SIGNOFF PASS
     - 31
     - 2,916 s
   * - cuyahoga_ifc_156, the grade
     - SIGNOFF PASS
     - 30
     - 3,882 s
   * - cuyahoga_ifc_4sram, release 2.0
     - SIGNOFF PASS
     - 30
     - 3,989 s

Release 2.0's run passed its record check against the working tree's rows,
so its figures agree within 2%. Its mutant survivors are those of the
working tree's run, 6, 14, 24, 26 and 104. Every project check passed on
its layout::

   SPARE DISTANCE PASS: every spare type within 200.0 um (worst 190.6 um, sg13g2_buf_1)
   CONTROLLER SIM PASS
   SCAN SHIFT PASS: 8 chains of 741 740 740 740 740 740 740 740 flops
   FOUR STATE PASS: netlist
   WEIGHT LOOP DEPTH PASS: at most 4 clk_core edges
   CLOCK INSERTION PASS: func
   CLOCK INSERTION PASS: capture
   CLOCK INSERTION PASS: shift

The generated files under runs/ that make signoff rewrites came out equal
to the committed ones, so the clone's work tree showed no change.

The DRC of the first four runs took 3,900 to 4,400 s, against 3,000 to
3,400 s in the fresh clone of d2378c9, because four DRC runs and the
clean-clone CI shared the machine; the last two, run side by side alone,
took 3,078 and 2,916 s.

CI
--

The clean clone of 181f78a ran ``bash .ci/run`` with an empty HOME, beside
the first part of make signoff. ``make ci`` passed 25 of 25 checks in
1,166 s (19 min 26 s), with release 2.0's seven: its bench on its RTL
(design and bench), its unit testbench with the four broken copies, its
flow through placement, equivalence of its placed netlist with its RTL,
the early sign-off on its placed layout, its floorplan check with the
damaged copy, and its spare distance check with island i18 left out.

Release runs
------------

The clone was then fast-forwarded from 181f78a to 6575b08. The commits
between them change only README.md, doc/integration.rst,
doc/specification.rst and five records under runs/, none of which the
build reads, so the built layouts were kept. Its work tree was clean and
its six final DEFs were those above. The release run of each
configuration (``signoff run signoff/NAME.toml --release --out
build/release_NAME``) was started in that clone with an empty HOME, one
at a time and with nothing else running, from 16:17 to 17:43.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Checks passed
     - Run time
   * - cuyahoga_ifc_4sram, release 2.0
     - SIGNOFF PASS
     - 30
     - 887 s
   * - cuyahoga_ifc, release 1.1
     - SIGNOFF PASS
     - 30
     - 799 s
   * - cuyahoga_ifc_eco, release 1.2
     - SIGNOFF PASS
     - 31
     - 797 s
   * - cuyahoga_ifc_spares, release 1.4
     - SIGNOFF PASS
     - 31
     - 911 s
   * - cuyahoga_ifc_metal, release 1.4.1
     - SIGNOFF PASS
     - 31
     - 875 s
   * - cuyahoga_ifc_156, the grade
     - SIGNOFF PASS
     - 30
     - 894 s

::

   SIGNOFF PASS cuyahoga_ifc_4sram: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cuyahoga_ifc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cuyahoga_ifc-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cuyahoga_ifc-spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cuyahoga_ifc-metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cuyahoga_ifc_156: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 2.0's release run gave the figures of the working tree's run
(setup 0.19176 ns, hold 0.07049 ns, cell area 6.9324e5 um2, 56.339 mW)
and passed its record check, 18 of 18 items. Its DRC ran the 590 rules of
the kit's deck with no marker, in 748 s from the run's start with the
machine to itself, against 3,989 s in make signoff beside five other
runs. Its notes are those of its make signoff run with two more. The kit's
extra rules are not run on a release of over 10,000 cells, and the bench
runs took 53 s, over the 40 s above which the command calls gatesim and
mutants slow. As before, density is not checked, the SRAM macros are
black boxes to DRC and LVS, and 484 of 18,723 compare points of the RTL
check rest on 20,000 random cycles. The mutant survivors are again 6, 14,
24, 26 and 104.

So make signoff and the release runs of all six configurations gave
SIGNOFF PASS from one fresh clone.
