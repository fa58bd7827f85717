Sign-off of the ten configurations from a fresh clone of 28afaca
================================================================

A fresh clone of commit 28afaca, on a machine with an empty
``/var/cache``, ran ``make signoff`` with an empty build folder, an empty
home folder and the locked limits beside it. The target signs off releases
1.1 to 2.1 as in ``signoff_14.rst``, and releases 1.4.2, 1.3.1 and 2.1.1
after the releases that they mend, in the same lanes. The clone started
at 22:40 UTC.

make signoff
------------

All ten final DEFs came out byte for byte as released::

   46a30fbe...  build/flow/final.def                      (release 1.1)
   d14705f9...  build/eco/flow/final.def                  (release 1.2)
   79f79be4...  build/grade_156/flow/final.def            (release 1.3)
   82e2f53d...  build/grade_156_reacquire/flow/final.def  (release 1.3.1)
   4bece04a...  build/spares/flow/final.def               (release 1.4)
   0facfdbd...  build/metal/flow/final.def                (release 1.4.1)
   409b4455...  build/grade_reacquire/flow/final.def      (release 1.4.2)
   6aa4426b...  build/grade_4sram/flow/final.def          (release 2.0)
   ee0bb8ab...  build/grade_4sram_recovery/flow/final.def (release 2.1)
   c7c71cda...  build/grade_4sram_reacquire/flow/final.def (release 2.1.1)

make signoff ran for 2 h 38 min (9,467 s, 22:40 to 01:18 UTC) and ended
with exit status 0. The 2.0, 2.1 and 2.1.1 lane was the last to finish.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Checks passed
     - Setup / hold slack (ns)
     - Run ended (UTC)
   * - cuyahoga_ifc, release 1.1
     - SIGNOFF PASS
     - 30
     - 0.4433 / 0.0682
     - 23:32
   * - cuyahoga_ifc_eco, release 1.2
     - SIGNOFF PASS
     - 31
     - 0.4437 / 0.0682
     - 00:20
   * - cuyahoga_ifc_156, release 1.3
     - SIGNOFF PASS
     - 30
     - 0.0877 / 0.0754
     - 23:39
   * - cuyahoga_ifc_156_reacquire, release 1.3.1
     - SIGNOFF PASS
     - 31
     - 0.0877 / 0.0755
     - 00:28
   * - cuyahoga_ifc_spares, release 1.4
     - SIGNOFF PASS
     - 31
     - 0.4435 / 0.0682
     - 23:32
   * - cuyahoga_ifc_metal, release 1.4.1
     - SIGNOFF PASS
     - 31
     - 0.4435 / 0.0682
     - 00:21
   * - cuyahoga_ifc_reacquire, release 1.4.2
     - SIGNOFF PASS
     - 31
     - 0.0746 / 0.0682
     - 01:05
   * - cuyahoga_ifc_4sram, release 2.0
     - SIGNOFF PASS
     - 30
     - 0.1918 / 0.0705
     - 23:42
   * - cuyahoga_ifc_4sram_recovery, release 2.1
     - SIGNOFF PASS
     - 31
     - 0.3753 / 0.0707
     - 00:34
   * - cuyahoga_ifc_4sram_reacquire, release 2.1.1
     - SIGNOFF PASS
     - 31
     - 0.3754 / 0.0712
     - 01:18

Every project check passed on every layout: the layout checks of the ten
layouts ("make: every check of the final layout passed"), release 2.1's
goals ("RECOVERY GOALS PASS") and the start and edit checks. Each start
and edit check printed the refusal that it tests for, and then its pass::

   make: expected refusal: ... metal edit: .../build/metal/start_check/start.def has sha256 69db48e7..., the released layout has 4bece04a...
   make: metal-start-check passed: the metal stage refused a changed copy of release 1.4's layout
   make: expected refusal: ... metal edit: .../build/grade_reacquire/start_check/start.def has sha256 590c111d..., the released layout has 0facfdbd...
   make: fix-start-check passed: the metal stage refused a changed copy of its start
   make: expected refusal: ... reacquire edits: damage_toggle_buffer, which reads the toggle, also drives _28768_/A
   make: fix-edit-check passed: the edit script refused the damaged copy

Releases 1.3.1 and 2.1.1 printed the same pair of lines, and release 2.1's
start check its own. The refusal on release 1.4's changed copy is the
line that the metal stage prints on any start whose sha256 differs from
the released one. The check makes that copy on purpose and passes only
when the stage refuses it.

The files under runs/ that make signoff writes came out equal to the
committed ones.

After the run, the release 2.1 start check was changed to print only the
settings' own refusal line, without the interpreter's trace line that
quotes it (f3a02f7). ``make GRADE=4sram_recovery
recovery-start-check`` was run again in the same clone and passed with
the one line.

CI
--

A clean-clone CI of 9b180f7, whose changes since 28afaca are a document,
passed 28 of 28 checks in 713 s with an empty home folder, part of it
beside the last two sign-off runs.

Not run
-------

The release runs (``--release``) of the ten configurations were not run
in this clone. Releases 1.4.2, 1.3.1 and 2.1.1 last had theirs in the
clone of ``release_reacquire.rst``, releases 1.1 to 2.0 in that of
``signoff_13.rst``, and release 2.1 has none.
