Sign-off of the six configurations from a fresh clone of 6170110
================================================================

A fresh clone of commit 6170110, the commit that declares release 2.0
signed off, with an empty build folder and the locked limits beside it,
ran ``make signoff`` and then the release run of each of the six
configurations, one at a time. It repeats in one clone of one commit what
``signoff_12.rst`` records from the clone of 181f78a, brought forward to
6575b08 for its release runs. A clean-clone CI of the same commit ran
beside the first 18 minutes of make signoff.

make signoff
------------

The target ran for 2 h 16 min (17:48 to 20:04) and ended with exit status
0. The six final DEFs are byte for byte those of ``signoff_12.rst``::

   46a30fbe829d67e3c7f086affec5cdb58f6b83858ec2157bb615ba758c633f06  build/flow/final.def            (release 1.1)
   d14705f9ebb51da342765d6d674abea380dafe42d6493f907d13baaf59e6577d  build/eco/flow/final.def        (release 1.2)
   79f79be464d2b7ca994f6813515bd48b830029097355dc0f117ff3d36363dd41  build/grade_156/flow/final.def  (release 1.3)
   4bece04a0b7e66e9d383a9b416f40fd69930530f39ec355faa6ef1bbef36a1e9  build/spares/flow/final.def     (release 1.4)
   0facfdbd53d2260f77cdcf10970d408c918a05954bf76f62018017c4196d8372  build/metal/flow/final.def      (release 1.4.1)
   6aa4426b0da6c3e091b990889c86253661c5ff064a02ab993d2a4f8734f06e27  build/grade_4sram/flow/final.def (release 2.0)

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Checks passed
     - Worst setup (ns)
     - DRC
   * - cuyahoga_ifc, release 1.1
     - SIGNOFF PASS
     - 30
     - 0.4433
     - 4,501 s
   * - cuyahoga_ifc_eco, release 1.2
     - SIGNOFF PASS
     - 31
     - 0.4437
     - 2,780 s
   * - cuyahoga_ifc_156, the grade
     - SIGNOFF PASS
     - 30
     - 0.0877
     - 4,042 s
   * - cuyahoga_ifc_spares, release 1.4
     - SIGNOFF PASS
     - 31
     - 0.4435
     - 4,670 s
   * - cuyahoga_ifc_metal, release 1.4.1
     - SIGNOFF PASS
     - 31
     - 0.4435
     - 2,741 s
   * - cuyahoga_ifc_4sram, release 2.0
     - SIGNOFF PASS
     - 30
     - 0.1918
     - 3,668 s

Every project check passed on every layout, among them release 2.0's::

   SPARE DISTANCE PASS: every spare type within 200.0 um (worst 190.6 um, sg13g2_buf_1)
   SCAN SHIFT PASS: 8 chains of 741 740 740 740 740 740 740 740 flops

The files under runs/ that make signoff writes came out equal to the
committed ones, so the clone's work tree showed no change.

CI
--

The clean clone of 6170110 ran ``bash .ci/run`` with an empty HOME
beside make signoff, and ``make ci`` passed 25 of 25 checks in 1,089 s.

Release runs
------------

The release runs followed in the same clone, one at a time and each with
its own output folder (``signoff run signoff/NAME.toml --release --out
build/release_NAME``), from 20:04 to 21:23.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Checks passed
     - Run time
   * - cuyahoga_ifc_4sram, release 2.0
     - SIGNOFF PASS
     - 30
     - 773 s
   * - cuyahoga_ifc, release 1.1
     - SIGNOFF PASS
     - 30
     - 767 s
   * - cuyahoga_ifc_eco, release 1.2
     - SIGNOFF PASS
     - 31
     - 797 s
   * - cuyahoga_ifc_spares, release 1.4
     - SIGNOFF PASS
     - 31
     - 745 s
   * - cuyahoga_ifc_metal, release 1.4.1
     - SIGNOFF PASS
     - 31
     - 893 s
   * - cuyahoga_ifc_156, the grade
     - SIGNOFF PASS
     - 30
     - 799 s

::

   SIGNOFF PASS cuyahoga_ifc_4sram: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cuyahoga_ifc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cuyahoga_ifc-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cuyahoga_ifc-spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cuyahoga_ifc-metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cuyahoga_ifc_156: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 2.0's release run gave the working tree's figures again (setup
0.19176 ns, hold 0.07049 ns, 56.339 mW), and its mutant survivors are
again 6, 14, 24, 26 and 104. So make signoff and the release runs of all
six configurations gave SIGNOFF PASS from one fresh clone of one commit,
6170110.

The release runs' logs also give the compare points that sign-off's RTL
check leaves to random cycles on each layout, read from the logs of this
clone when the release notes were written::

   note: not a full proof: 487 of 18943 compare points rest on 20000 random cycles   (release 1.1)
   note: not a full proof: 486 of 18943 compare points rest on 20000 random cycles   (release 1.2)
   note: not a full proof: 485 of 18943 compare points rest on 20000 random cycles   (release 1.3)
   note: not a full proof: 486 of 18943 compare points rest on 20000 random cycles   (release 1.4)
   note: not a full proof: 491 of 18943 compare points rest on 20000 random cycles   (release 1.4.1)
   note: not a full proof: 484 of 18723 compare points rest on 20000 random cycles   (release 2.0)

Most of them are product bits of the combiner's multipliers. Earlier
documents gave 485 to 487 of 18,943 for every layout, which
``signoff_9.rst`` measured on releases 1.1, 1.2 and 1.3 only.
