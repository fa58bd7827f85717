Unit testbenches in make ci
===========================

The unit testbenches in ``tests/unit/`` were written beside the RTL and
run by three scripts of their own, which compiled them with Verilator and
which neither make nor CI called. They now run through the simulator hook
(``tools/simulate.sh``) from one script, ``tests/unit/run.sh``, which
``make unit`` and ``make ci`` call. It runs 18 benches: 13 modules, the
correlator bank at L = 2, 3, 4 and 5, and the top-level wiring check. The whole set takes about 3 s.

What the move found
-------------------

The simulator runs in four states and orders events at one time step
otherwise than Verilator. Three faults of the benches, none of the RTL,
came out. Each was fixed in its bench.

.. list-table::
   :header-rows: 1

   * - Bench
     - What failed
     - Cause
     - Fix
   * - top-level wiring check
     - ``FAIL at 4000: dem_out not idle in reset``, at the first clk_core
       edge
     - The resets were given 0 as initial values, which make no falling
       edge, so the asynchronous clears waited for the first clock edge
       and the outputs were still unknown at that edge. Verilator starts
       every flop at 0, which hid it.
     - The resets are asserted by assignment at time 0.
   * - bulk-delay reader
     - ``output 10525 uses sample 10322 from before the restart at
       10531``, and ``delayed main sample 10516, expected 10516``
     - The stimulus marked a restart pulse for the checker at the same
       rising edge at which the checker takes the output that left before
       it. Which of the two runs first is free, and the simulator ran the
       mark first.
     - The restart is marked at the next falling edge.
   * - bulk-delay reader, seed 2
     - ``output 8014 tap 0 holds 7774, expected 8015 (Dm 20 Dd -1)``
     - The random walk of the diversity delay in the phase with gaps went
       below 0, which the 8-bit port takes as 255 and the reader clamps
       to 240, while the bench's model kept -1.
     - The walk is held between 3 and 40, as the phase with a step every
       few outputs holds its own.

After the fixes all 18 benches pass at seeds 1 to 12. The bulk-delay
reader's bench and the wiring check now assert their resets with a
nonblocking assignment at time 0, so that the falling edge reaches every
asynchronous clear. Verilator's runs of
the data-path and control benches, with the two older scripts, also passed
after the first two fixes; they were not run after the third.

Mutant 28 of the grade
----------------------

Sign-off's mutant 28 inverts bit 7 of the I sample stored in weight-history
entry 11, and the top-level bench misses it at 6.4 ns because its weight
test saturates the LMS accumulator (runs/release_1p3.rst, section Mutant 28
at 6.4 ns). The weight-loop unit bench starts with errors within +/-40,
and a full-scale error one time in ten, on outputs present in about 70%
of the cycles. Every entry is therefore read with an error within the
first few hundred cycles, long before the accumulator saturates, and the
bench checks both weights against its own model at every edge.

The same change was made in a copy of ``rtl/`` outside the repository (the
read of entry 11 inverted at bit 7) and ``tests/unit/run.sh weight_loop
smoke`` was run on it with ``UNIT_RTL`` at seeds 1, 2 and 3.

.. list-table::
   :header-rows: 1

   * - Seed
     - Weight loop bench
     - First failure
     - Wiring check
   * - 1
     - FAIL
     - ``edge 159: weight 4838,-7907 expected 4838,-7908``
     - pass
   * - 2
     - FAIL
     - ``edge 159: weight 4889,-8201 expected 4873,-8200``
     - pass
   * - 3
     - FAIL
     - ``edge 223: weight 4763,-7976 expected 4779,-7978``
     - pass

The unit bench is single-clock, so its result does not depend on the
clk_core period. Sign-off's mutant score counts only the top-level bench,
so it stays at 26 of 30 on the grade. The unit bench was not run against
the other sign-off mutants that survive.

The other survivors
-------------------

Four mutants of the block's own draw survive sign-off's top-level bench
(27 of 30 and 19 of 20 caught). The draws of release 1.2 and of the grade
hold the same four under the same numbers, with 28 beside them on the
grade (the sign-off runs of runs/signoff_9.rst). Their changes, as
sign-off's mutant list names them, were made in copies of ``rtl/`` in the same way and
the whole unit set was run on each at seed 1. Two of them showed that the
reader's bench did not check its strobes in reset or after a clear, so it
now checks that pair_valid, div_push and taps_reload are low after every
edge that took the clear, and that those three and both read enables are
low at every edge in reset. It checked 24 or 25 edges in reset and 19
after a clear at seeds 1 to 3, and it fails if it checked none.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Unit set
     - Why
   * - 24
     - div_push set to 1 instead of 0 under the reader's clear
     - FAIL, ``output after a clear: pair 0 push 1 reload 0`` at 68 ns,
       seeds 1 to 3
     - new check
   * - 102
     - taps_reload left out of the reader's reset
     - FAIL, ``strobe not low in reset: pair 0 push 0 reload x`` at 4 ns,
       seeds 1 to 3
     - new check. The flop is unknown from power-up until the first edge
       out of reset, which only a four-state run shows. In a two-state run
       it would be caught only if the reset came while a reload was on its
       way.
   * - 14
     - the clock of the gate of weight-history entry 59, bits 8 to 15 of
       the stored word (I bits 8 to 11, Q bits 0 to 3), inverted
     - pass
     - That group then takes the sample at the falling edge in the middle
       of its write cycle instead of the rising edge at its end. The
       sample is the same in a simulation without delays, and the entry is
       read at least seven cycles later, so no RTL test can tell them
       apart. This follows from reading the gate's model and was not
       proved.
   * - 6
     - the cancel of a sweep's last magnitude removed
     - pass
     - It moves by one core cycle a boundary at which the specification
       allows either outcome (runs/signoff_4.rst).

Sign-off's mutant scores are unchanged by these checks, since it runs
only the top-level bench.
