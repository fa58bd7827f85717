Release 1.2 sign-off
====================

A fresh clone of commit 3383ef1, with an empty build folder and the locked
limits beside it, ran ``make signoff``, then ``signoff run
signoff/cuyahoga_ifc.toml --release --out build/signoff_release``, then
``signoff run signoff/cuyahoga_ifc_eco.toml --release --out
build/signoff_eco_release``. make signoff built release 1.1 to GDS, signed
it off, ran the ECO on its routed database, built the ECO's GDS, views and
reports, signed the ECO layout off with its own configuration, and ran the
project's checks on both layouts. The four verdicts are SIGNOFF PASS.

Both final DEFs are the files of earlier runs, byte for byte::

   wrote .../clone/build/flow/final.def sha256=46a30fbe829d67e3c7f086affec5cdb58f6b83858ec2157bb615ba758c633f06
   wrote .../clone/build/eco/flow/final.def sha256=d14705f9ebb51da342765d6d674abea380dafe42d6493f907d13baaf59e6577d

The first is release 1.1's (runs/signoff_5.rst, signoff_6.rst), the second
the working tree's ECO layout of runs/release_1p2.rst. The clone's working
tree had no change after the runs, so every file that make signoff writes
into runs/ came out as committed. doc/layout.png comes from make
eco-layout-image on the working tree's ECO layout, which has the same DEF.

make signoff
------------

The target took 1 h 27 min. Release 1.1, in 38 minutes (DRC 2,228 s)::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        18 of 18 items passed, 54 s
           note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  slack        57 of 57 items passed, 150 s
   PASS  drc          3 of 3 items passed, 2228 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cuyahoga_ifc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO::

   eco: 32 registers change
   eco: 33 new cells: sg13g2_mux2_1 32 sg13g2_inv_1 1
   eco before: output registers setup 1.017 ns hold 0.303 ns, design setup 0.496 ns hold 0.102 ns
   eco: 37 cells added and 0 resized, listed in .../build/eco/flow/eco_cells.txt
   eco after: output registers setup 0.820 ns hold 0.350 ns, design setup 0.496 ns hold 0.102 ns

Release 1.2, in 38 minutes (DRC 2,254 s)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  slack        57 of 57 items passed, 162 s
   PASS  frozen       6 of 6 items passed, 259 s
   PASS  coverage     3 of 3 items passed, 326 s
   PASS  mutants      2 of 2 items passed, 770 s
   PASS  drc          3 of 3 items passed, 2254 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cuyahoga_ifc-eco: 31 passed; not applicable: rebuilt, levels, faults

The project's checks on each layout::

   SCAN SHIFT PASS: 8 chains of 737 737 737 737 737 736 736 736 flops
   FOUR STATE PASS: netlist
   WEIGHT LOOP DEPTH PASS: at most 4 clk_core edges
   CLOCK INSERTION PASS: func
   CLOCK INSERTION PASS: capture
   CLOCK INSERTION PASS: shift
   make: every check of the final layout passed

The floorplan check ran on release 1.1's placed layout and passed. It does
not run on the ECO layout, whose placement the frozen check holds to the
base. The lines above are excerpts: the other checks of both runs passed
too.

Release runs
------------

Release 1.1, 760 s::

   PASS  bench        18 of 18 items passed, 68 s
   PASS  slack        57 of 57 items passed, 156 s
   PASS  drc          3 of 3 items passed, 708 s
   SIGNOFF PASS cuyahoga_ifc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.2, 836 s::

   PASS  bench        18 of 18 items passed, 109 s
   PASS  slack        57 of 57 items passed, 143 s
   PASS  equiv        6 of 6 items passed, 163 s
   PASS  frozen       6 of 6 items passed, 261 s
   PASS  drc          3 of 3 items passed, 829 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cuyahoga_ifc-eco: 31 passed; not applicable: rebuilt, levels, faults

In both release runs DRC left out the kit's extra rules, as a release of
over 10,000 cells does.

Figures
-------

Every figure of both runs equals the one in runs/signoff.csv, which the
record check of each passed, so the file was not renewed. The frozen
figures are cells_added 37, cells_moved 0, cells_resized 0,
cells_removed 0 and nets_rerouted 116. runs/release_1p2.rst gives the
table of release 1.1 against 1.2.

Not checked
-----------

The bench's runs took 52, 41 and 46 s in the base's make signoff and the
two release runs, above the command's 40 s note, and under 40 s in the
ECO's make signoff. They shared the machine with the other checks of each
run.
