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

By 03:55 UTC the sign-off runs of releases 1.1, 1.3, 1.4 and 2.0 had
ended with SIGNOFF PASS (30, 30, 31 and 30 checks), and those of releases
1.2 and 1.4.1 and of release 2.1 were running. This record was written
then, and the end of make signoff is given below where it was seen.

Release runs
------------

The release runs of the seven configurations were not run in this clone.
They follow make signoff, one at a time, each with its own output
folder.
