Releases 1.4 and 1.4.1 sign-off from a fresh clone
===================================================

A fresh clone of commit d2378c9, with an empty build folder and the
locked limits beside it, ran ``make signoff`` and then the release run of
each of the five configurations, each with its own output folder. make
signoff now runs the sign-off runs in two lanes (release 1.1 then release
1.2, release 1.4 then release 1.4.1) beside the grade's build and
sign-off, at the layout's pinned four threads.

make signoff
------------

The target ran for 1 h 59 min (06:28 to 08:27) and ended with exit status
0. The five final DEFs are byte for byte those of the working tree, and
the first three those of every earlier run::

   46a30fbe829d67e3c7f086affec5cdb58f6b83858ec2157bb615ba758c633f06  build/flow/final.def         (release 1.1)
   d14705f9ebb51da342765d6d674abea380dafe42d6493f907d13baaf59e6577d  build/eco/flow/final.def     (release 1.2)
   79f79be464d2b7ca994f6813515bd48b830029097355dc0f117ff3d36363dd41  build/grade_156/flow/final.def (release 1.3)
   4bece04a0b7e66e9d383a9b416f40fd69930530f39ec355faa6ef1bbef36a1e9  build/spares/flow/final.def  (release 1.4)
   0facfdbd53d2260f77cdcf10970d408c918a05954bf76f62018017c4196d8372  build/metal/flow/final.def   (release 1.4.1)

The metal stage found its start equal to the released release 1.4::

   metal edit: start .../build/spares/flow/final.def matches the released sha256 4bece04a0b7e66e9d383a9b416f40fd69930530f39ec355faa6ef1bbef36a1e9

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Checks passed
     - DRC
     - Mutant survivors
   * - cuyahoga_ifc, release 1.1
     - SIGNOFF PASS
     - 30
     - 3,313 s
     - 6, 14, 24, 102
   * - cuyahoga_ifc_eco, release 1.2
     - SIGNOFF PASS
     - 31
     - 3,039 s
     - 6, 14, 24, 102
   * - cuyahoga_ifc_spares, release 1.4
     - SIGNOFF PASS
     - 31
     - 3,390 s
     - 6, 14, 24, 102
   * - cuyahoga_ifc_metal, release 1.4.1
     - SIGNOFF PASS
     - 31
     - 3,203 s
     - 6, 14, 24, 102
   * - cuyahoga_ifc_156, the grade
     - SIGNOFF PASS
     - 30
     - 3,364 s
     - 6, 14, 24, 28, 102

The summary lines::

   SIGNOFF PASS cuyahoga_ifc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cuyahoga_ifc-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cuyahoga_ifc-spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cuyahoga_ifc-metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cuyahoga_ifc_156: 30 passed; not applicable: frozen, rebuilt, levels, faults

With three sign-off runs at a time, DRC took 3,040 to 3,390 s against
about 2,000 s alone (signoff_10.rst), and the whole target 7 min less
than the 2 h 6 min that three releases took one after another. The bench
runs took 45 s for release 1.2 and 52 s for release 1.4.1, whose acquire
run is longer.

The project's checks passed on all five layouts::

   floorplan_check: 36 passed, 0 failed            (release 1.1, and releases 1.4 and 1.4.1 as routed)
   floorplan_check: 45 passed, 0 failed            (the grade, against release 1.1)
   SPARE DISTANCE PASS: every spare type within 200.0 um (worst 197.6 um, sg13g2_xor2_1)   (releases 1.4 and 1.4.1)
   CONTROLLER SIM PASS                             (at 7.142 ns and at 6.4 ns)
   SCAN SHIFT PASS: 8 chains of 737 737 737 737 737 736 736 736 flops
   FOUR STATE PASS: netlist
   WEIGHT LOOP DEPTH PASS: at most 4 clk_core edges
   CLOCK INSERTION PASS: func, capture and shift
   make: every check of the final layout passed   (five times)
   metal edit: ... the released layout has 4bece04a...   (make metal-start-check, the changed start refused)

After the run the clone's working tree differed from the commit only in
the two new tables, runs/cell_origins_spares.txt and
runs/cell_origins_metal.txt, which the next commit adds. Every other file
that make signoff writes into runs/ came out as committed.

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Checks passed
     - Run time
   * - cuyahoga_ifc_spares, release 1.4
     - SIGNOFF PASS
     - 31
     - 1,763 s
   * - cuyahoga_ifc_metal, release 1.4.1
     - SIGNOFF PASS
     - 31
     - 1,792 s

::

   SIGNOFF PASS cuyahoga_ifc-spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cuyahoga_ifc-metal: 31 passed; not applicable: rebuilt, levels, faults

Both ran side by side, and for their first 25 minutes beside the release
runs of the three other configurations too, which took the machine's
load to 92 on its 15 cores. Those three were stopped to spare the two new
runs the time-outs of an overloaded machine, and started again once the
two had passed.

The release runs of the other three configurations, started again side
by side at 09:02, passed too:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Checks passed
     - Run time
   * - cuyahoga_ifc, release 1.1
     - SIGNOFF PASS
     - 30
     - 1,856 s
   * - cuyahoga_ifc_eco, release 1.2
     - SIGNOFF PASS
     - 31
     - 1,859 s
   * - cuyahoga_ifc_156, the grade
     - SIGNOFF PASS
     - 30
     - 1,854 s

::

   SIGNOFF PASS cuyahoga_ifc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cuyahoga_ifc-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cuyahoga_ifc_156: 30 passed; not applicable: frozen, rebuilt, levels, faults

So make signoff and the release runs of all five configurations gave
SIGNOFF PASS from the fresh clone of d2378c9.
