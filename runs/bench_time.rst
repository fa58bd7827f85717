Bench run time
==============

The twelve bench runs took 41.1 s together in the bench check of
sign-off, above the 40 s that the check asks for, because the gate-level
and mutant checks repeat every run. Most of that time is spent in
correlation sweeps. A sweep is 129 passes of 257 core cycles (237 us), a
lock takes two, and Verilator runs this design at 210 to 330 us of
simulated time per second, depending on the load of the machine. Each
acquisition therefore costs 1.5 to 2.3 s, and the old runs made ten locks.

Changes
-------

- Register writes no longer wait for their reply. Each reply is still
  checked when it arrives, and blocks of registers are read with frames one
  idle cycle apart.
- The weight-loop checks run on the last lock of the edge run
  (``edges_weight``) and need no acquisition of their own. The masked lane
  at +129 is checked on the first sweep of the reacquisition that follows
  the loss of lock, and the -128 acquisition cancels its second sweep.
- The acquire run fades during the first sweep after its reacquisition in
  TRACK. The first sweep after recovery shows both the abandoned sweep and
  the interior peak, so the run needs one lock instead of three.
- The track run reaches tau = -5 by moving the diversity branch half a
  sample every 8 us while the loop is locked, instead of acquiring again.
  Each dither lasts 70 us with a flip every 10 us.
- The ring reset sweep waits 2.5 us after each reset instead of 4 us, which
  is still longer than a settings transfer.
- Added: ``cancel_sweep`` (four cancels at the end of a sweep), and in
  ``edges_weight`` an error on every output until all 64 weight-history
  entries have served one, checked exactly against the LMS update.

Three checks that repeated others on a second lock went with those locks.
The masked +129 case has no lock of its own, since its confirmation
values equalled those of the +128 lock. The interior-peak case no longer
checks the confirmation values that the -53 lock of the long stream
already checks. The track run's second lock, and the lock-time check on
it, are gone; the lock time is checked on its first lock.

Results
-------

The seconds come from the bench check of two sign-off runs made one after
the other on the same machine, ``--only design,bench``, before on a clean
clone of commit 4f00068 and after on the new bench, each with
its runs on four cores. The load average of the 15-core machine was 1.9
to 2.3 over these runs and reached 5.5 earlier in the day, when other
jobs shared it. The simulated time does not depend on the load.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before (us)
     - Simulated after (us)
     - Seconds before
     - Seconds after
   * - workload
     - 768
     - 768
     - 2.49
     - 3.68
   * - registers
     - 848
     - 607
     - 3.19
     - 2.84
   * - datapath
     - 291
     - 251
     - 1.56
     - 1.12
   * - ramp
     - 158
     - 138
     - 0.76
     - 0.42
   * - acquire_edges and weight, now edges_weight
     - 1,663 + 691
     - 1,580
     - 7.92 + 2.14
     - 5.83
   * - acquire
     - 1,692
     - 922
     - 7.84
     - 4.35
   * - track
     - 1,435
     - 873
     - 4.41
     - 4.19
   * - cancel_sweep
     - none
     - 1,151
     - none
     - 4.40
   * - resets
     - 132
     - 109
     - 0.48
     - 0.39
   * - resets_sweep
     - 584
     - 528
     - 2.54
     - 2.05
   * - resets_together, seed 7
     - 427
     - 379
     - 1.30
     - 1.17
   * - capture
     - 27
     - 25
     - 0.12
     - 0.12
   * - Total
     - 8,717
     - 7,331
     - 34.7
     - 30.5

The same pair repeated gave 40.1 s before and 33.3 s after, and 28.8 s
before and 25.0 s after once the load had fallen. Run directly, four at a time on four cores, the totals
were 25.0 to 26.6 s before and 19.3 to 21.8 s after. Coverage is
unchanged at 99.0% of lines and 96.6% of branches. The mutant check
catches 26 of 30 in the general draw and 19 of 20 in control logic, as
before.

Not reached or not checked
--------------------------

After the change the bench check took 25.0 to 33.3 s, depending on the
load, so the aim of about 25 s is met only on a quiet machine. The sixteen
sweeps left are 3.8 ms of the 7.3 ms simulated, and each carries checks of
its own. Without ``cancel_sweep`` the total would be 6.2 ms.

The survivor in which a sweep cancel no longer stops the last magnitude
(``ifc_correlator_bank.sv``, ``magnitude_valid``) is still not caught. It
moves the last cycle in which a cancel keeps the previous peak by one core
cycle. Both outcomes, the previous peak or the cancelled sweep's, are
allowed at the ports, and no port shows that cycle, so the run checks the
outcome of each cancel but cannot tell the two apart. A cancel aimed at
that cycle in a local copy of the bench gave "last sweep kept" with the
RTL and "cancelled sweep published" with the survivor.

The acquire run checks the first snapshot's start exactly only at the
phase of its own converter reset. With the reset moved by 5 to 40 ns, and
at several larger offsets, the snapshot started one sample later than the
specification gives, because the reader was still catching up after its
first reload. The cancel run therefore accepts a start 8 or 9 samples
after the first output. The next section gives the cause and how the
specification and the bench settle it.

First snapshot start and a manual delay at a reload
---------------------------------------------------

The start left open above comes from the supervisor. It counts eight
outputs after acquisition starts and arms the capture in the following
clk_core cycle, so an output that leaves in that cycle is missed. Where
output 9 follows output 8 in the next cycle, the snapshot starts with
output 10 instead of output 9. After a converter reset the reader is
catching up after its first tap reload at that point, and the two outputs
come back to back at most reset phases. The specification now gives both
starts and the condition, which can be seen at dem_out_valid. The wait for
a write reply in the acquire run only kept a phase with the outputs two
cycles apart, and is removed.

The acquire run now moves its converter reset in 0.8 ns steps until the
outputs show the start that it wants. It checks the first sweep after a
late start, then after an on-time start, and locks on the second. The
cancel run takes the start from the same two outputs and accepts only the
sweep of that snapshot::

    converter reset shifted by 0.0 ns: outputs 8 and 9 1 core cycles apart
    first sweep: lag -53 mag 08ab prev 058f next 0583, snapshot from position 438
    converter reset shifted by 1.6 ns: outputs 8 and 9 2 core cycles apart
    first sweep: lag -53 mag 08c6 prev 0580 next 055c, snapshot from position 128
    reacquire aimed 3 cycles from the end of the sweep (write lands at 3):
      cancelled sweep published, snapshot from position 110 (output 10)

The survivor in which the last cycle of a tap reload reads the main sample
at the main delay of that cycle, not at the one taken when the output
started (``ifc_bulk_read.sv``, ``select_main``), leaves every combined
sample unchanged, because the combiner takes its main sample from the
reload's preload. Only the pair that feeds the power average and the
snapshot changes, and only when a new main delay arrives within three
cycles of the reload's start. The data path run now ends with eight
converter restarts in manual mode with Dm = 40 and Dd = 8. A write of
Dm = 8 is sent during each, each restart is 10 ns later against the write
than the one before, and a main pulse lies where only that pair can take
it. The outputs show which delay each output
used, and POWER_MAIN must stay 0 unless output 41 used the new one::

    source -360 ns after the last bit of Dm = 8: Dm = 8 from output 43 on, POWER_MAIN 0
    source -340 ns after the last bit of Dm = 8: Dm = 8 from output    42, POWER_MAIN 0
    source -310 ns after the last bit of Dm = 8: Dm = 8 from output    41, POWER_MAIN 7

With the mutant the two trials with Dm = 8 from output 42 fail::

    ERROR at 312.305 us: POWER_MAIN 7 although output 41 used Dm = 40, so its pair took the pulse at slot 33

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - acquire, simulated (us)
     - 922
     - 1,193
   * - datapath, simulated (us)
     - 251
     - 349
   * - Twelve runs, simulated (us)
     - 7,331
     - 7,700
   * - acquire, run alone on one core (s)
     - 1.65 and 1.90
     - 1.90 and 1.94
   * - datapath, run alone on one core (s)
     - 0.41 and 0.52
     - 0.59 and 0.60
   * - Bench check of sign-off (s)
     - 27
     - 36
   * - Coverage, lines and branches (%)
     - 99.0 and 96.6
     - 99.0 and 96.6
   * - Mutants caught, general and control draws
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20

The two bench checks ran one after the other, before on a clean clone of
commit 83a6353, at a load average of 6 to 7. Runs whose simulated time
did not change took up to 40% longer in the second, so most of the 9 s is
load. At the
210 to 330 us per second noted above, the added 369 us cost 1.1 to 1.8 s.
The mutants left are the three general ones named in the mutant report
(the cancel of the last magnitude, a clock gate of the history bank and
the reader's clear of div_push) and one control mutant in which
taps_reload is not reset.
