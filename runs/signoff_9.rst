Release 1.3 sign-off from one commit
====================================

The clean clone of release 1.3 (signoff_8.rst) ran ``make signoff`` on
commit a68b1ed, whose recipe for release 1.2's own checks stopped on a
shell syntax error, so that make signoff ended with an error although
all three sign-off runs passed. Two changes followed. Commit 61350e4 mends
the recipe. Commits 4f57110 and 216a4f9 move the layout tool's own
commands (the extraction rules for placement estimates, extraction for
the timer, the tree's skew limit, the repair after routing and the trials
of delay cells) out of ``flow/`` into the tool hooks of ``tools/``, where
the rest of the tool's commands already stood. The working tree's rebuild
of all three layouts after that move gave the same three final DEFs,
byte for byte. Commit 5b5809e counts the spacer cells of the routed
repair as fill in the table of cells by origin (release_1p3.rst, section
Cells by origin).

A fresh clone of commit 5b5809e, with an empty build folder and the
locked limits beside it, then ran ``make signoff``, followed by the
release run of each of the three configurations, each with its own
output folder (``signoff run signoff/NAME.toml --release --out
build/signoff_release_NAME``).

make signoff
------------

The target ran for 2 h 3 min and ended with exit status 0. It built
release 1.1 to GDS and signed it off, ran the release 1.2 ECO on the
routed database and signed that off, ran the project's checks on both,
then built the 156.25 MHz grade, signed it off and ran its checks.

The three final DEFs are those of every earlier run, byte for byte::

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
   * - cuyahoga_ifc, release 1.1
     - SIGNOFF PASS
     - 30
     - 2,137 s
     - 84 s
   * - cuyahoga_ifc_eco, release 1.2
     - SIGNOFF PASS
     - 31
     - 2,092 s
     - 69 s
   * - cuyahoga_ifc_156, the grade
     - SIGNOFF PASS
     - 30
     - 2,064 s
     - 37 s

The summary lines::

   SIGNOFF PASS cuyahoga_ifc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cuyahoga_ifc-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cuyahoga_ifc_156: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks passed on all three layouts, among them the
floorplan check of the grade against release 1.1's placed layout and the
controller simulation at 6.4 ns::

   floorplan_check: 45 passed, 0 failed
   CONTROLLER SIM PASS
   SCAN SHIFT PASS: 8 chains of 737 737 737 737 737 736 736 736 flops
   FOUR STATE PASS: netlist
   WEIGHT LOOP DEPTH PASS: at most 4 clk_core edges
   CLOCK INSERTION PASS: func
   CLOCK INSERTION PASS: capture
   CLOCK INSERTION PASS: shift
   make: every check of the final layout passed
   tie_report: grade_156 longest distance 49.3 um, net 65.1 um, 0 of 162 nets shared

The clone's working tree had no change after the run, so every file that
make signoff writes into runs/ (the tables of cells by origin, the clock
tree reports, the clock insertion records, the controller simulations
and the macro ties) came out as committed, the corrected grade table of
cells by origin with 38,545 cells and 689,510 um2 among them.

The mutant survivors are those of signoff_8.rst: 6, 14, 24 and 102 in
releases 1.1 and 1.2, and 28 besides on the grade (release_1p3.rst,
section Mutant 28 at 6.4 ns).

Release runs
------------

The release runs ran one after another on the clone's build after make
signoff, with DRC leaving out the kit's extra rules, as a release of over
10,000 cells does.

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
     - 927 s
     - 921 s
   * - cuyahoga_ifc_eco, release 1.2
     - SIGNOFF PASS
     - 31
     - 762 s
     - 655 s
   * - cuyahoga_ifc_156, the grade
     - SIGNOFF PASS
     - 30
     - 839 s
     - 832 s

The record check of each passed, so every figure lies within 2% of
runs/signoff.csv, which was not renewed.

Not checked
-----------

The bench's runs took 84, 69 and 37 s in the three sign-off runs of make
signoff and 73, 39 and 48 s in the release runs. Sign-off's RTL check
compared the routed netlists with the RTL and left 485 to 487 of its
18,943 compare points, most of them product bits of the combiner's
multipliers, to 20,000 random cycles instead of a proof::

   note: not a full proof: 487 of 18943 compare points rest on 20000 random cycles (u_combiner.product_ii[10], u_combiner.product_ii[11], u_combiner.product_ii[12] and 484 more)

Its equivalence check, which proves each routed netlist equal to its
synthesized netlist, passed with no such note, and the project's own
equivalence runs prove the synthesized and placed netlists equal to the
RTL (``make equiv``, ``make equiv-layout``, both in CI).
