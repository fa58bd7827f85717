Releases 1.4.2, 1.3.1 and 2.1.1, the reacquire mend
====================================================

A ring write of CONTROL = 0x0101 (acq_enable and reacquire) from IDLE
started acquisition twice on releases 1.4.1, 1.3 and 2.1: ACQUISITIONS
rose by 2 where the specification gives one start. ifc_settings_sync
loaded the bank into the core copy on settings_take, but flipped the
core's reacquire toggle from settings_taken, one clk_core cycle later.
The supervisor started from IDLE on the bank's acq_enable in one cycle and
took the toggle as a command in the next, from ACQUIRE.

The mend (``eco/reacquire_rtl.patch``) hands the supervisor the toggle's
next state. A command then reaches it in the cycle of the rest of its
bank, where it meets the start from IDLE as one event. The bench check
(``eco/reacquire_bench.patch``, in ``+test=registers``) writes 0x0101
from IDLE with CONTROL 0x0000 and with 0x0011 and wants a rise of
exactly 1. ``tests/reacquire_miss.sh`` runs it on each release's own RTL::

   reacquire from IDLE with CONTROL 0000: ACQUISITIONS 4, then 6
   ERROR at 400.185 us: reacquire from IDLE: CONTROL 0000 then 0101, ACQUISITIONS rose by 2, expected 1
   reacquire from IDLE with CONTROL 0011: ACQUISITIONS 6, then 8
   ERROR at 415.905 us: reacquire from IDLE: CONTROL 0011 then 0101, ACQUISITIONS rose by 2, expected 1
   REACQUIRE MISS PASS: neither reacquire write from IDLE counts as one start on the RTL of build/metal/src

The same two errors came on release 1.3's RTL at 6.4 ns and on release
2.0's, and with ``--mended`` all three gave BENCH PASS (rises of 1). The
same script passed the mended RTL in its first mode with "the bench
passed", failed on a patch with a changed context line, and failed with
the simulator off the path.

Metal edits
-----------

In every netlist the toggle's next state is an XOR of the toggle and the
command, whose output drives the toggle's D pin. The edits
(``flow/reacquire_edits.tcl``) move every pin that reads the toggle to
that net, except the toggle's own next-state logic and the scan input of
the next flop in its chain. That is the supervisor's compare and the D
pin of its copy toggle_seen: two pins in releases 1.4.1 and 1.3, three in
release 2.1, whose compare is built into an OAI21 and an AOI21. No cell
is added, moved or resized. Only the touched nets are routed again, on
Metal1 to Metal4, with every other net held.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Release
     - Trial
     - Result
   * - 1.4.2
     - The pins moved, nothing else
     - func and capture setup at the slow corner -0.0065 ns (views'
       parasitics, ``make GRADE=reacquire timing-reports``). Release
       1.4.1 has 0.443 ns.
   * - 1.4.2
     - The compare kept on the toggle, and the spare XOR of island
       spare_i16, 98.9 um from the middle of its pins, adding the command
     - -0.287 ns. The NOR3 of the command then drives 0.039 pF (0.720 ns)
       and the spare 0.027 pF back to the supervisor (0.596 ns).
   * - 1.4.2
     - The pins moved, and spare_i16_buf0, 34 um from the NOR3, drives the
       command's wire to the toggle's XOR
     - 0.0733 ns. Kept as release 1.4.2.
   * - 1.3.1
     - The pins moved, nothing else
     - 0.0876 ns, release 1.3's figure. Kept.
   * - 2.1.1
     - The pins moved, nothing else
     - The router left one to three spacing violations on Metal1 and
       Metal2 at (459.9, 327.1) for 33 iterations, at the D and scan
       input pins of toggle_seen, which had shared a wire. Stopped.
   * - 2.1.1
     - The same, with the 25 signal nets that have wires within 2 um of
       toggle_seen routed again
     - 0 violations, 0.3742 ns (release 2.1: 0.3753 ns). Kept.

The worst path of release 1.4.2 runs from ring_running_core through the
command's NAND2 and NOR3, the toggle's XOR and the supervisor's restart
and start decode, into release 1.4.1's spare gates of the first-snapshot
fix and on to u_snapshot.capture_active. Release 1.4.1 placed the
command's NOR3 121 um from the toggle's XOR, and its NOR3_1 pulls that
wire up in 0.51 ns. The spare buffer takes the wire, and the NOR3 then
drives 0.007 pF::

   _53901_/Y (sg13g2_nor3_1)            0.0072 pF  0.2607 ns  3.4127 ns
   spare_i16_buf0/X (sg13g2_buf_1)      0.0245 pF  0.2731 ns  3.6857 ns
   _53902_/X (sg13g2_xor2_1)            0.0150 pF  0.3229 ns  4.0086 ns
   ...
   u_snapshot.capture_active$_DFFE_PP0P_/D                    8.4610 ns
   slack (MET)                                                0.0733 ns

Each edit stage first checks its start against the released sha256 of
the release that it mends (``flow/release_1p4p1.sha256``,
``flow/release_1p3.sha256``, ``flow/release_2p1.sha256``), and make
fix-start-check sees it stop on a changed copy. The three released DEFs
built here byte for byte as recorded (0facfdbd..., 79f79be4...,
ee0bb8ab...).

Sign-off
--------

Each configuration was signed off in the working tree at ba97ed4, whose
flow and sources the later commits leave as they are, with
``--record``, which wrote its first rows to ``runs/signoff.csv``. The
three ran side by side, each started by hand with five cores (-j 5). The first runs of releases
1.3.1 and 2.1.1 were stopped and run again from the start, because a
layout check had rebuilt their final DEFs under them, with the same
content (its timing excerpts came out the same to 0.1 ps).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.4.2
     - Release 1.3.1
     - Release 2.1.1
   * - Verdict
     - SIGNOFF PASS, 30 checks, 3,979 s
     - SIGNOFF PASS, 30 checks, 3,642 s
     - SIGNOFF PASS, 30 checks, 3,704 s
   * - Final DEF
     - 409b4455...
     - 82e2f53d...
     - c7c71cda...
   * - Setup, func / capture / shift, slow
     - 0.0746 / 0.0746 / 1.8067 ns (1.4.1: 0.4435)
     - 0.0877 / 0.0877 / 1.8186 ns (1.3: 0.0877)
     - 0.3753 / 0.3753 / 1.5086 ns (2.1: 0.3753)
   * - Worst hold (shift, fast)
     - 0.0682 ns (1.4.1: 0.0682)
     - 0.0755 ns (1.3: 0.0754)
     - 0.0712 ns (2.1: 0.0707)
   * - Cells added, moved, resized, removed
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets routed again
     - 5
     - 2
     - 27
   * - Power, of it clock
     - 54.592 mW, 10.801 mW (1.4.1: 54.592)
     - 57.869 mW, 11.669 mW (1.3: 57.868)
     - 55.695 mW, 10.910 mW (2.1: 55.693)
   * - Static IR drop, worst rail
     - 0.084%
     - 0.078%
     - 0.076%
   * - Mutants caught, general and control draws
     - 90.0% and 95.0%
     - 86.7% and 95.0%
     - 86.7% and 95.0%
   * - DRC, LVS, router
     - 0 markers, clean, 0 violations
     - 0 markers, clean, 0 violations
     - 0 markers, clean, 0 violations

The reference netlists, which sign-off's equivalence compares with, are
synthesized from each mended release's RTL with the grade's synthesis
rule: 33,070, 33,642 and 33,271 cells. Release 1.4.1's reference was
synthesized with wire pricing (31,998 cells), which release 1.4.2's rule
does not use. The layouts' netlists are those of the mended releases with
the pins moved.

The project's checks passed on all three layouts (``make GRADE=...
layout-checks``): floorplan and chains of the routed layout, spare
distance on releases 1.4.2 and 2.1.1, feed points equal to the mended
release's, controller simulation, scan shift, four-state, weight-loop
depth and clock insertion. Insertion and skew lie within 1 ps of the
mended releases', but clk_adc in release 2.1.1 at 1.256 ns against
1.252 ns, where rerouted nets pass its wires.

Review
------

A review of the mend after these runs (design review, section Reacquire
mend) found the edit script blind to a buffer between the toggle and both
its XOR and the compare (R1), and cancel_sweep's reacquire aim one cycle
late on the mended RTL (R2). On a copy of release 1.4.1's start with such
a buffer (``tests/cases/damage_reacquire.tcl``) the earlier script wrote
one edit, toggle_seen's D alone, and no error. The script now stops::

   reacquire edits: damage_toggle_buffer, which reads the toggle, also drives _28768_/A

and the same on the copies of releases 1.3 and 2.1 (``make GRADE=...
fix-edit-check``). Rebuilt with it, the three final DEFs came out byte for
byte as signed off (409b4455..., 82e2f53d..., c7c71cda...). With
REACQUIRE_CYCLES = 5 the cancel_sweep run on the mended RTL, in the
simulator with the unit testbenches' models, gave BENCH PASS on all
three, with the reacquire trials straddling the end of the sweep::

   reacquire aimed -3 cycles from the end of the sweep (write lands at -2): last sweep kept
   reacquire aimed 3 cycles from the end of the sweep (write lands at 2): cancelled sweep published

(release 1.4.2's RTL; -3 and +4 on release 1.3.1's at 6.4 ns, -3 and +3
on release 2.1.1's). The sign-off runs above used the bench before this
change.

Fresh clone
-----------

A fresh clone of 1fd24c8 with an empty build folder built releases
1.4.1, 1.3 and 2.1 one after another and then ran ``make GRADE=reacquire
signoff`` and the same for the other two side by side. Each ended in
about 4 minutes with exit status 2: sign-off failed on every check with
``there is no file build/grade_reacquire/src/design.json``, because the
layout of a mended release reads neither its patched sources nor its
synthesized netlist, and nothing else had built them. The edit, start and
damaged-copy checks and the project's layout checks had passed. The
target now builds the synthesized netlist first (eefb7f7).

The same clone, brought forward to eefb7f7, ran the three targets again
on its build folder::

   make GRADE=156_reacquire signoff rc=0 3479 s
   make GRADE=4sram_reacquire signoff rc=0 3433 s
   make GRADE=reacquire signoff rc=0 3661 s
   SIGNOFF PASS cuyahoga_ifc-reacquire: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cuyahoga_ifc_156-reacquire: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cuyahoga_ifc_4sram-reacquire: 31 passed; not applicable: rebuilt, levels, faults

These runs used the bench with REACQUIRE_CYCLES = 5. Each ran with the
record check, against the rows of the working tree's runs, and every
project check passed, with the edit script stopping on
the damaged copy and the metal stage on the changed start. The final DEFs
of releases 1.4.1, 1.3 and 2.1 (0facfdbd..., 79f79be4..., ee0bb8ab...)
and of the three mended releases (409b4455..., 82e2f53d..., c7c71cda...)
came out byte for byte as in the working tree. The files under runs/
that the targets write came out equal to the committed ones, and the
clock tree reports ``clock_tree_reacquire.txt``,
``clock_tree_156_reacquire.txt`` and ``clock_tree_4sram_reacquire.txt``,
which the working tree had not written, are committed from the clone.
They equal the mended releases' reports, but for clk_adc in release 2.1.1,
whose arrivals are 3 to 5 ps later.

The release run of each configuration followed in the same clone, each
with its own output folder and five cores::

   release run 4sram_reacquire rc=0 2068 s
   release run 156_reacquire rc=0 2112 s
   release run reacquire rc=0 2180 s
   SIGNOFF PASS cuyahoga_ifc-reacquire: 31 passed; not applicable: rebuilt, levels, faults

Releases 1.3.1 and 2.1.1 gave the same verdict with 31 checks. Each run
noted that the kit's extra DRC rules are not run on a release of over
10,000 cells, as for every earlier release run.

Not run: a fresh clone's ``make signoff`` of all ten configurations,
which would take about four hours at this machine's load. It was run
later from a fresh clone of 28afaca (``signoff_15.rst``).
