Sign-off of the seven configurations from a fresh clone of fb94159
==================================================================

A fresh clone of commit fb94159, which adds release 2.1 with its record
row, with an empty build folder and the locked limits beside it, ran
``make signoff``. The target signs off releases 1.1 to 2.0 as in
``signoff_13.rst``, and then release 2.1 after release 2.0 in the same
lane. The clone started at 01:47 UTC. A clean-clone CI of 686da5a, whose
changes since are records and documents, passed 26 of 26 checks in
1,353 s before it.

make signoff
------------

The six earlier final DEFs came out byte for byte those of
``signoff_13.rst``::

   46a30fbe829d67e3c7f086affec5cdb58f6b83858ec2157bb615ba758c633f06  build/flow/final.def            (release 1.1)
   d14705f9ebb51da342765d6d674abea380dafe42d6493f907d13baaf59e6577d  build/eco/flow/final.def        (release 1.2)
   79f79be464d2b7ca994f6813515bd48b830029097355dc0f117ff3d36363dd41  build/grade_156/flow/final.def  (release 1.3)
   4bece04a0b7e66e9d383a9b416f40fd69930530f39ec355faa6ef1bbef36a1e9  build/spares/flow/final.def     (release 1.4)
   0facfdbd53d2260f77cdcf10970d408c918a05954bf76f62018017c4196d8372  build/metal/flow/final.def      (release 1.4.1)
   6aa4426b0da6c3e091b990889c86253661c5ff064a02ab993d2a4f8734f06e27  build/grade_4sram/flow/final.def (release 2.0)

Release 2.1's layout, built in the clone from release 2.0's, has the final
DEF of the working tree's record run, byte for byte::

   ee0bb8ab7cc0a58ea7d86ae5df80b1f9b819785c344cb1cad8afb6873d3e4919  build/grade_4sram_recovery/flow/final.def (release 2.1)

make signoff ran for 2 h 57 min (01:47 to 04:44 UTC) and ended with exit
status 0. Release 2.1's lane adds about 55 min after release 2.0's.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Checks passed
   * - cuyahoga_ifc, release 1.1
     - SIGNOFF PASS
     - 30
   * - cuyahoga_ifc_eco, release 1.2
     - SIGNOFF PASS
     - 31
   * - cuyahoga_ifc_156, the grade
     - SIGNOFF PASS
     - 30
   * - cuyahoga_ifc_spares, release 1.4
     - SIGNOFF PASS
     - 31
   * - cuyahoga_ifc_metal, release 1.4.1
     - SIGNOFF PASS
     - 31
   * - cuyahoga_ifc_4sram, release 2.0
     - SIGNOFF PASS
     - 30
   * - cuyahoga_ifc_4sram-recovery, release 2.1
     - SIGNOFF PASS, its record check within 2% of the working tree's run
     - 31

Every project check passed on every layout. On release 2.1's::

   feed points equal release 2.0's
   ABSTRACT COMPARE PASS
   make: every check of the final layout passed
   release 2.1: .../start_check/final.def has sha256 2be098bc..., the released layout has 6aa4426b...
   clk_core tree cells 933 (floor 817), at most 944: pass
   clk_core slow mean arrival 1.976 ns, release 2.0 2.013 ns, -38 ps (within 50): pass
   clk_core fast mean arrival 0.850 ns, release 2.0 0.871 ns, -21 ps (within 50): pass
   clk_adc slow mean arrival 1.242 ns, release 2.0 1.279 ns, -37 ps (within 50): pass
   clk_adc fast mean arrival 0.512 ns, release 2.0 0.523 ns, -11 ps (within 50): pass
   RECOVERY GOALS PASS

The files under runs/ that make signoff writes came out equal to the
committed ones, apart from release 2.1's timing excerpts, clock insertion,
cell origins and snapshot timing, which fb94159 did not yet hold. They are
committed from this clone. Its timing excerpts equal those written by
hand from the working tree's views of the same DEF.

Release runs
------------

The release runs of the seven configurations were not run in this clone.
They follow make signoff, one at a time, each with its own output
folder.
