Final sign-off by make signoff
==============================

``make signoff`` in a fresh clone of commit ff8c791, with the locked limits
beside it, rebuilt the layout from nothing (the layout rules asked for 8
threads, and the settings' count of 4 overrode it in every stage), ran the whole
sign-off and then the project's own checks on the final layout.

::

   PASS  lock         2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1509 s
   PASS  goals        7 of 7 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cuyahoga_ifc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make: every check of the final layout passed

The routed DEF of this rebuild is identical, byte for byte, to the one of
the clean rebuild of runs/signoff_2.rst and to the working build, so the
figures of that record hold for this commit: the record check found every
main figure within 2% of runs/signoff.csv, and runs/clock_insertion.txt came
out unchanged. The clone's working tree was clean after the run, so the
committed feed points and clock record are those that the build writes.
