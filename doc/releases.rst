==========================
cuyahoga-ifc release notes
==========================

cuyahoga-ifc is the two-branch IF space-diversity combiner of a long-haul
microwave backhaul receiver, in IHP SG13G2. Its clk_core runs at 140 MHz
in every release but the 156.25 MHz grade. Release 1.4.2 goes into the
modem chip at 140 MHz. Release 1.3.1 goes into the chip whose demodulator
runs at 156.25 MHz. Release 2.1.1 goes into the smaller chip with four
SRAM macros, with the netlist and floorplan of release 2.0 (integration
notes, section Release 2.0, the four-SRAM derivative). Each of the three
is the layout of release 1.4.1, 1.3 or 2.1 with the reacquire mend in
metal only. Releases 1.0 to 1.4.1, 1.3, 2.0 and 2.1 are the bases of
later releases and are not integrated. make still builds releases 1.1 to
2.1.1 from one checkout, and release 1.0 from its own commit (section
Release 1.0).

Releases 1.4.2, 1.3.1 and 2.1.1, the reacquire mend
===================================================

A reacquire command written in the settings bank that ends IDLE starts
acquisition once in these releases, as the specification gives (section
Branch power, fade and the supervisor) and the interface lists under
Where requests meet. In every earlier release the core's copy of the
reacquire toggle changed one clk_core cycle after the rest of its bank.
A write of CONTROL = 0x0101 from IDLE, with acquisition disabled or in
manual mode, then started acquisition from IDLE and again on the command
one cycle later, and ACQUISITIONS rose by 2.

The core now hands the supervisor the next state of its toggle
(``eco/reacquire_rtl.patch``), and the bench's registers run checks the
write from IDLE in both cases (``eco/reacquire_bench.patch``). Both are
patches on the RTL and bench of each mended release. On each layout the
supervisor's pins that read the toggle move to the net of its next state
(``flow/reacquire_edits.tcl``), and only the touched nets are routed
again, on Metal1 to Metal4, with every other net held. No cell is added,
moved, resized or removed, and TopVia1 and the layers above keep every
shape. Release 1.4.2 also drives the command's wire from the spare
buffer of island spare_i16, because release 1.4.1 places the command
logic 121 um from the toggle's own XOR and leaves 0.443 ns on the
supervisor's
restart path, which the pins moved alone would overdraw by 6.5 ps.
Release 2.1.1 routes again the 25 nets around the supervisor's copy of
the toggle, whose data and scan pins had shared a wire
(``runs/release_reacquire.rst``).

You build the three releases with ``make GRADE=reacquire``, ``make
GRADE=156_reacquire`` and ``make GRADE=4sram_reacquire`` and a target, in
``build/grade_reacquire/``, ``build/grade_156_reacquire/`` and
``build/grade_4sram_reacquire/``. make first builds the release that each
mends, and the edit stage checks that release's final DEF against its
released sha256. ``gds views`` writes the hand-off views. The releases
sign off with ``signoff/cuyahoga_ifc_reacquire.toml``,
``signoff/cuyahoga_ifc_156_reacquire.toml`` and
``signoff/cuyahoga_ifc_4sram_reacquire.toml``, whose [frozen] tables
keep the ports, pins, pin order, outline, clock tree, placement and the
layers from TopVia1 up of the mended release, and whose goals allow no
cell added, moved, resized or removed.

Sign-off of releases 1.4.2, 1.3.1 and 2.1.1
-------------------------------------------

The three releases are signed off. Each gave SIGNOFF PASS with 30 checks
in the working tree at ba97ed4, and the first rows of their record in
``runs/signoff.csv`` come from those runs (``runs/release_reacquire.rst``).
No cell is added, moved, resized or removed. The project's checks pass on
all three layouts, and their insertion, skew and port slacks lie within
1 ps of the mended releases', but clk_adc in release 2.1.1 at 1.256 ns
against 1.252 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.4.2
     - Release 1.3.1
     - Release 2.1.1
   * - Mended release
     - 1.4.1
     - 1.3
     - 2.1
   * - Setup, func and capture, slow corner
     - 0.075 ns, against 0.443 ns
     - 0.088 ns, as before
     - 0.375 ns, as before
   * - Worst hold (shift, fast corner)
     - 0.068 ns, as before
     - 0.075 ns, as before
     - 0.071 ns, as before
   * - Nets routed again
     - 5
     - 2
     - 27
   * - Power at the workload
     - 54.592 mW, as before
     - 57.869 mW, against 57.868 mW
     - 55.695 mW, against 55.693 mW
   * - Final DEF
     - 409b4455...
     - 82e2f53d...
     - c7c71cda...

A fresh clone of 1fd24c8, brought forward to eefb7f7, built the three
releases and the releases that they mend from an empty build folder. The
six final DEFs came out byte for byte as above and as released, and
``make GRADE=reacquire signoff`` and the same for the other two gave
SIGNOFF PASS with 31 checks each, their record checks among them, and
every project check passed. The release runs of the three
configurations (``--release``) then gave SIGNOFF PASS with 31 checks each
in the same clone. A fresh clone of 28afaca then ran ``make signoff`` of
all ten configurations. It rebuilt every final DEF byte for byte and gave
SIGNOFF PASS for each, with every project check passed
(``runs/signoff_15.rst``).

Open and weak points
--------------------

- Release 1.4.2 keeps 0.075 ns of setup slack at the slow corner, against
  0.443 ns in release 1.4.1. Its worst path runs from the command logic
  through the supervisor's restart into release 1.4.1's spare gates of the
  first-snapshot fix, and rests on the spare buffer of spare_i16.
- The bench checks a reacquire command in the bank that leaves IDLE. A
  command in a bank that lets a fade end in the same cycle is not tested,
  and the interface's row for a reacquire command in FADE does not name
  that case.
- The reference netlist of release 1.4.2 is synthesized without the wire
  pricing of release 1.4.1's reference, so its synthesized cell count
  (33,070) is not comparable with 31,998.
- Release 2.0's resets_together run, with the unit testbenches' models of
  the cells and SRAMs in the simulator, ends with status 1, because the
  snapshot assertions fire before the first reset. Sign-off's runs of the
  same test pass. This was seen on release 2.0's own RTL as well.


Release 2.1, clock-tree recovery of the four-SRAM derivative
============================================================

Release 2.1 replaces release 2.0 in the smaller chip. It has release
2.0's RTL, bench, limits, constraints, modes, die, pins, pin order, macros
and halos, power grid, feed points, spare islands and scan chains, and
its netlist differs from release 2.0's in buffers and sizes alone. Its
clk_core tree holds 933 cells against release 2.0's 1,107, and its clock
group takes 10.909 mW against 11.557 mW.

Release 2.0 held the 64 snapshot read registers at the macros' pin edges
through global placement. On that placement the tree builder drove the
sink clusters of three of the four clk_core taps with drive-2 buffers of
five or six sinks, 584 leaf buffers in all, where release 1.4.1 has 454
of seven or eight. Register density, row fill, spares, the span split of
the gate leaves, the data paths, the skew limit and the tree balance were
each ruled out by a trial (``runs/release_2p1.rst``,
``runs/tree_trace.txt``).

Release 2.1's first stage (``flow/recovery_start.tcl``) reads release
2.0's final DEF, after its settings have checked it against
``flow/release_2p0.sha256``. It takes out the fill, the antenna diodes,
the signal wires and every buffer, keeps the spare islands in their
places, and places the rest again with the read registers free. Every
later repair keeps the logic, so the chains, lockup latches and ties stay
as in release 2.0. The trunk from the clk_core controller to the centre
has one stage in place of two, which brings the mean clock arrival back
within 50 ps of release 2.0's, since the drive-4 clusters are about
0.1 ns slower.

You build release 2.1 with ``make GRADE=4sram_recovery`` and a target, in
``build/grade_4sram_recovery/``. It reads release 2.0's layout from
``build/grade_4sram/``, which make builds first. ``make
GRADE=4sram_recovery gds views`` writes its hand-off views. It signs off
with ``signoff/cuyahoga_ifc_4sram_recovery.toml``, whose [frozen] table
keeps release 2.0's logic, ports, pins, pin order and outline, and its own
goals are checked by ``make GRADE=4sram_recovery recovery-goals``.

Sign-off of release 2.1
-----------------------

Release 2.1 is signed off by make signoff. Its record run in the working
tree of 686da5a gave SIGNOFF PASS with 30 checks, and a fresh clone of
fb94159 rebuilt its final DEF byte for byte (ee0bb8ab...) and gave SIGNOFF
PASS with 31, beside SIGNOFF PASS for the six earlier configurations and
every project check passed (``runs/signoff_14.rst``). A fresh clone of
28afaca gave the same with releases 1.4.2, 1.3.1 and 2.1.1 beside them
(``runs/signoff_15.rst``). Release 2.1 has had no release run.

Release 2.0 against release 2.1
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 2.0
     - Release 2.1
   * - clk_core tree cells, floor 817
     - 1,107
     - 933 (goal at most 944)
   * - Leaf buffers below the taps; sinks per leaf
     - 584; 5.43
     - 439; 7.26
   * - Mean arrival, func, slow / fast: clk_core
     - 2.013 / 0.871 ns
     - 1.976 / 0.850 ns
   * - Mean arrival, func, slow / fast: clk_adc
     - 1.279 / 0.523 ns
     - 1.242 / 0.512 ns
   * - Insertion, slow, late derate: clk_core / clk_adc
     - 2.090 / 1.292 ns
     - 2.063 / 1.252 ns
   * - Skew, slow: clk_core, func
     - 0.204 ns
     - 0.212 ns
   * - Worst setup, func and capture, slow / typ / fast
     - 0.192 / 1.490 / 2.129 ns
     - 0.375 / 1.617 / 2.212 ns
   * - Worst setup, shift, slow / typ / fast
     - 1.174 / 3.483 / 4.814 ns
     - 1.509 / 3.690 / 4.961 ns
   * - Worst hold, every mode, slow / typ / fast
     - 0.226 / 0.154 / 0.070 ns
     - 0.236 / 0.153 / 0.071 ns
   * - Placed cells; cell area
     - 38,395; 693,241 um2
     - 38,713; 694,910 um2
   * - Utilization of the final layout
     - 53.05%
     - 53.13%
   * - Power, workload, typical
     - 56.339 mW
     - 55.693 mW (goal below 56.339)
   * - Power by group: clock / sequential / combinational / macro
     - 11.557 / 23.409 / 7.623 / 13.751 mW
     - 10.909 / 23.387 / 7.645 / 13.752 mW (clock goal at most 11.057)
   * - Static IR drop, worst rail
     - 0.085%
     - 0.076%

The slacks, cells, power and IR drop are sign-off's. Release 2.0's come
from its run at da36242 on DEF 6aa4426b..., release 2.1's from its record
run in the working tree of 686da5a on DEF ee0bb8ab...
(``runs/release_2p1.rst``). The tree cells come from the project's clock
report (``runs/clock_tree_4sram.txt``,
``runs/clock_tree_4sram_recovery.txt``), the leaves from
``runs/tree_trace.txt``, and the arrivals, insertion and skew from the
project's clock check (``tests/recovery_goals.py``,
``runs/clock_insertion_4sram.txt``). The clock group falls by 0.648 mW,
and the mean arrivals lie 11 to 38 ps before release 2.0's.

Open and weak points
--------------------

- What inside the tree builder chooses drive-2 or drive-4 clusters was not
  traced. On the new placement a cluster diameter of 100 um turned one tap
  back to drive-2 clusters, and another order of the same sinks moved a
  trial's tree by 20 cells, so the margin of 11 cells under the goal of
  944 rests on this placement (``runs/release_2p1.rst``).
- The abstract equals release 2.0's in its header and in every pin, and
  differs in the obstructions over the core and in the antenna areas of
  29 pins, which follow the routing. Check the chip's antennas with
  release 2.1's abstract (``tests/abstract_compare.py``).
- The mean clock arrivals lie 11 to 38 ps before release 2.0's. The chip's
  balance to the demodulator and converter trees takes them from release
  2.1's timing views.
- The open points of release 2.0 hold for release 2.1, apart from its
  clock tree.

Release 2.0, the four-SRAM derivative
=====================================

Release 2.0 holds each branch's snapshot ping-pong in one
RM_IHPSG13_1P_512x32_c2_bm_bist in place of two 256-word macros. Address
bit 8 selects the buffer. Its function is release 1.4.1's. Its RTL is
``derivative/rtl.patch`` on release 1.4.1's fully patched RTL, and make
applies the three patch sets in order to a copy in
``build/grade_4sram/src``. A read and a write that meet on one macro are
served in that order. The write follows one cycle later from a one-word
register.

The 512-word macro's clock-to-output leaves no margin in one cycle. Each
read register therefore loads two clk_core edges after its read, under a
multicycle path of 2 whose reason is given in ``sdc/snapshot_read.tcl``.
The correlator bank takes the extra cycle and leaves an idle cycle
between passes. A sweep at L = 2 thus takes 33,295 cycles against 33,166.
In shift and capture the wrapper holds A_MEN low through test_mode.

Assertions beside the macro pins check the read cadence, that no
write-through and no test-mode access is issued, and that each read
register loads two cycles after its read. They run on every RTL run of
the bench, and ``tests/snapshot_assertions.sh`` sees each of them fail on
a broken copy. The bench patch ``derivative/bench.patch`` moves only the
measured end of the sweep that the bench's cancel run aims at.

The floorplan derives the die with the spares' area added. The scan
stitch then makes 39 spare islands on the derivative's own grid
(specification, section Release 2.0, the four-SRAM derivative). rtl/,
tb/, the earlier patches and the earlier layouts are unchanged.

You build release 2.0 with ``make GRADE=4sram`` and a target, in
``build/grade_4sram/``. ``make GRADE=4sram gds views`` writes its hand-off
views. It signs off with ``signoff/cuyahoga_ifc_4sram.toml``.

Sign-off of release 2.0
-----------------------

Release 2.0 is signed off. It meets every target of the specification at
7.142 ns. Its die of 2,033,042 um2 is within the derivative's limits of
2,013,000 to 2,054,000 um2, and its utilization is 53.05%. Its scan flops
stand in eight chains of 740 and 741 flops. Its 468 spare cells are within
the 1% cap, and a spare of every kind lies within 190.6 um of every logic
cell.

.. list-table::
   :header-rows: 1
   :widths: 24 30 22 24

   * - Where
     - make signoff
     - Release runs
     - Record
   * - Fresh clone of 181f78a, brought forward to 6575b08 for the release
       runs
     - Exit status 0 in 2 h 16 min, SIGNOFF PASS for all six
       configurations
     - SIGNOFF PASS for all six, one at a time, 797 to 911 s each
     - ``runs/signoff_12.rst``
   * - Fresh clone of 6170110
     - Exit status 0 in 2 h 16 min, SIGNOFF PASS for all six
       configurations
     - SIGNOFF PASS for all six, one at a time, 745 to 893 s each
     - ``runs/signoff_13.rst``

The first whole sign-off run of the final layout (DEF 6aa4426b...) ran
in the working tree of da36242. It gave SIGNOFF PASS with 29 checks in
43 min (``runs/release_2p0.rst``). That run wrote the configuration's
rows, so its record check compared nothing.

The clone of 181f78a started with an empty build folder. ``make signoff``
built all six configurations, releases 1.1, 1.2, 1.3, 1.4, 1.4.1 and 2.0.
It ran their sign-off in lanes side by side at the layout's pinned four
threads, and the project's checks on all six layouts. Every project check
passed on release 2.0's layout. The clone was then brought forward to
6575b08, whose changes since 181f78a are documents and records only. The
release runs of the six configurations followed there, one at a time and
each with its own output folder. A fresh clone of 6170110, the commit
that declares this release, then gave the same result from one clone of
one commit. Its make signoff passed the same checks on the same six DEFs,
and every project check passed.

.. list-table::
   :header-rows: 1
   :widths: 8 18 18 56

   * - Release
     - Configuration
     - Checks passed, make signoff / release run
     - Final DEF sha256
   * - 1.1
     - cuyahoga_ifc
     - 30 / 30
     - 46a30fbe829d67e3c7f086affec5cdb58f6b83858ec2157bb615ba758c633f06
   * - 1.2
     - cuyahoga_ifc_eco
     - 31 / 31
     - d14705f9ebb51da342765d6d674abea380dafe42d6493f907d13baaf59e6577d
   * - 1.3
     - cuyahoga_ifc_156
     - 30 / 30
     - 79f79be464d2b7ca994f6813515bd48b830029097355dc0f117ff3d36363dd41
   * - 1.4
     - cuyahoga_ifc_spares
     - 31 / 31
     - 4bece04a0b7e66e9d383a9b416f40fd69930530f39ec355faa6ef1bbef36a1e9
   * - 1.4.1
     - cuyahoga_ifc_metal
     - 31 / 31
     - 0facfdbd53d2260f77cdcf10970d408c918a05954bf76f62018017c4196d8372
   * - 2.0
     - cuyahoga_ifc_4sram
     - 30 / 30
     - 6aa4426b0da6c3e091b990889c86253661c5ff064a02ab993d2a4f8734f06e27

The first five DEFs are byte for byte those of every earlier run. The
last is the working tree's. CI passed 25 of 25 checks in clean clones of
181f78a and 6170110, in 19 min 26 s and 18 min 9 s. Its list holds
release 2.0's bench, its unit testbench and broken copies, its flow
through placement with equivalence and the early sign-off, its floorplan
check and its spare distance check. Nothing of that list is left out.

Release 1.4.1 against release 2.0
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.4.1
     - Release 2.0
   * - Die
     - 1769.28 x 1179.36 um, 2,086,618 um2
     - 1746.24 x 1164.24 um, 2,033,042 um2, 1.4999:1
   * - Macros; macro area
     - 2 RM_IHPSG13_2P_256x32 and 4 RM_IHPSG13_1P_256x32; 390,487 um2
     - 2 RM_IHPSG13_2P_256x32 and 2 RM_IHPSG13_1P_512x32; 351,973 um2
   * - Placed cells; cell area
     - 38,524; 692,442 um2
     - 38,395; 693,241 um2
   * - Spares
     - 504 cells in 36 islands, 6,793 um2, every kind within 197.6 um
     - 468 cells in 39 islands, 6,369 um2 (0.93% of the other cells),
       every kind within 190.6 um
   * - Utilization of the final layout
     - 53.53%
     - 53.05%
   * - Worst setup, func, slow / typ / fast
     - 0.443 / 1.693 / 2.258 ns
     - 0.192 / 1.490 / 2.129 ns
   * - Worst setup, capture, slow / typ / fast
     - 0.443 / 1.693 / 2.258 ns
     - 0.192 / 1.490 / 2.129 ns
   * - Worst setup, shift, slow / typ / fast
     - 1.807 / 3.885 / 5.099 ns
     - 1.174 / 3.483 / 4.814 ns
   * - Worst hold, func, slow / typ / fast
     - 0.238 / 0.158 / 0.078 ns
     - 0.226 / 0.154 / 0.070 ns
   * - Worst hold, capture, slow / typ / fast
     - 0.238 / 0.158 / 0.078 ns
     - 0.226 / 0.167 / 0.070 ns
   * - Worst hold, shift, slow / typ / fast
     - 0.238 / 0.158 / 0.068 ns
     - 0.226 / 0.167 / 0.071 ns
   * - Snapshot read into the read registers, func: setup at slow / hold
       at fast
     - 1.185 / 1.708 ns, one cycle
     - 6.995 / 2.180 ns, two cycles (hold on the launch edge)
   * - Snapshot macro inputs, func: setup at slow / hold at fast
     - 3.469 / 0.078 ns
     - 3.172 / 0.072 ns
   * - Insertion, slow, late derate: clk_core / clk_adc
     - 2.216 / 1.252 ns
     - 2.090 / 1.292 ns
   * - Skew, slow: clk_core / clk_scan in shift
     - 0.229 / 0.247 ns
     - 0.204 / 0.276 ns
   * - Power, workload, typical
     - 54.592 mW
     - 56.339 mW
   * - Power by group: clock / sequential / combinational / macro
     - 10.801 / 23.242 / 7.582 / 12.967 mW
     - 11.557 / 23.409 / 7.623 / 13.751 mW
   * - Static IR drop, worst rail
     - 0.084%
     - 0.085%
   * - Sweep at L = 2
     - 33,166 cycles, 236.9 us
     - 33,295 cycles, 237.8 us

The slacks, cells, power and IR drop are sign-off's. Release 1.4.1's come
from its run in the fresh clone of d2378c9. Release 2.0's come from its
working-tree run at commit da36242 on DEF 6aa4426b..., which the fresh
clone of 181f78a rebuilt byte for byte and whose figures that clone's
record check found again within 2%. The snapshot rows come from each
layout's views (``flow/snapshot_timing.tcl``,
``runs/snapshot_timing_4sram.txt``). Release 1.4.1's snapshot rows come
from its working-tree views of DEF 0facfdbd.... Insertion and skew come
from the project's clock check (``runs/clock_insertion_metal.txt``,
``runs/clock_insertion_4sram.txt``). Release 2.0's per-mode timing
reports are ``runs/timing_4sram_MODE.txt`` for MODE func, shift and
capture. The sweep's length comes from the
derivative's unit testbench and the specification. The bench's
acquisition bounds still hold.

Release 2.0 takes 1.7 mW more. The two 512-word macros take 0.78 mW more
than the four 256-word ones, and the clock group takes 0.76 mW more. The
clk_core tree holds 1,107 cells against release 1.4.1's 939. The floors
that the fanout limit sets are 817 and 813 (``runs/clock_tree_4sram.txt``,
``runs/clock_tree_metal.txt``). The tree stage made 808 cells of
14,092 um2 against 632 of 12,127 um2 (``runs/cell_origins_4sram.txt``,
``runs/cell_origins_metal.txt``). The clock-tree stage's log shows where
they come from. Below the four clk_core taps the tree builder made 586
leaf buffers for 5,210 sinks, against 455 for 5,184 in release 1.1's
layout, on which release 1.4.1 stands. The derivative's leaf clusters
therefore hold fewer registers. The trace of release 2.1 found that on
three of the four taps the tree builder chose drive-2 buffers of five or
six sinks, on the placement that the read registers held at the macro pins
give, and release 2.1 removes them (section Release 2.1, clock-tree
recovery of the four-SRAM derivative).

Open and weak points
--------------------

- The correlator bank of release 2.0 needs an even L. With an odd L, a
  pass that starts on an odd diversity sample reads the diversity macro
  in two successive cycles. The read-after-read assertion flags this
  (264 times at L = 3 in a probe). Nothing in the RTL rejects an odd L.
  L is 2 (``runs/release_2p0.rst``).
- A sweep_start while a sweep runs, without a cancel, can give two
  successive reads of one snapshot macro. The supervisor never does
  this, and the assertion catches it in every RTL run. The bank itself
  does not guard against it.
- In shift and capture the snapshot macros are held idle. A capture
  during a test therefore raises snapshot_ready over a buffer that was
  never written. Acquisition must start again after a test, as after any
  reset. The read registers are not tested at speed.
- The two-cycle read rests on the kit's behavioural model, whose output
  register loads only on a read, and on the datasheet's operation table.
  Static timing cannot show it, since the Liberty arc from A_CLK to
  A_DOUT has no condition. The kit's functional model has no
  clock-to-output delay. At RTL only the assertion and the unit
  testbench's own stand-in see a read register that loads one cycle
  early. The stand-in drives A_DOUT unknown for 9 ns after a read.
  Gate-level runs rest on equivalence with the RTL.
- The block's unit testbenches of the snapshot unit and the correlator
  bank, and the top-level wiring check (``tests/unit/run.sh``), do not
  run on the derivative's RTL. The derivative has its own unit testbench
  of the two units together (``tests/unit/run_4sram.sh``).
- Five mutants of the derivative's draw survive, within the bars (26 of
  30 and 19 of 20 caught). They are the four of the block and number 26,
  which inverts a bit of the correlator bank's pass base on a cancel.
  After a cancel every stage is cleared, and the next sweep loads the
  base again. That reason comes from reading the RTL, not from a proof.
  The run record lists mutant 26 as not traced by a run
  (``runs/release_2p0.rst``).
- Release 2.0 takes 1.7 mW more than release 1.4.1. Of this, 0.78 mW is
  in the 512-word macros and 0.76 mW in the clock group, whose clk_core
  tree has 168 more cells (1,107 against 939). The tree builder drove the
  clusters of three taps with drive-2 buffers of five or six sinks on the
  placement that the read registers held at the macro pins give. Release
  2.1 removes them, and takes release 2.0's place in the smaller chip.
- Sign-off's RTL check on release 2.0 leaves 484 of its 18,723 compare
  points to 20,000 random cycles instead of a proof
  (``runs/signoff_12.rst``, ``runs/signoff_13.rst``). The figures of the
  other releases are under Releases 1.1 and 1.0.

Releases 1.4 and 1.4.1, spare cells and a fix in metal only
===========================================================

Release 1.4 is release 1.2 with 36 islands of spare cells on its routed
layout. The islands stand on a staggered grid of 280 by 200 um. Each
island holds two multiplexers, an inverter, a buffer, NAND2, NOR2, AOI21,
OAI21, XOR2 and a scan flop with reset. The inputs are tied through three
tie-low cells and one tie-high cell. The spares come to 504 cells and
6,793 um2 in all, which is 0.99% of release 1.2's cell area. They stand
only on sites free of other nets' Metal1 and Via1, with room on Metal2
above each pin. Only their tie nets were routed, with every other net
held (``flow/spares.tcl``, ``flow/held_route.tcl``). No cell of release
1.2 moved or changed. The die, pins, trees and every other wire are as
they were.

Release 1.4.1 makes the first snapshot after an acquisition start begin
with output 9 at every converter reset phase, as the specification first
gave. It does this by rewiring an inverter, a NOR2 and an AOI21 of island
spare_i10 and three gate inputs. No cell is added, moved or removed
(``flow/first_snapshot_edits.tcl``, ``flow/metal_edit.tcl``). Its stage
first checks its start against release 1.4's released sha256
(``flow/release_1p4.sha256``). The RTL and bench changes are patches on
release 1.2's (``eco/first_snapshot_rtl.patch``,
``eco/first_snapshot_bench.patch``). The new acquire run fails on release
1.2's RTL at 4 of the 5 converter reset phases.

You build the two releases with ``make spares`` and ``make metal``, and
their views with ``make spares-views`` and ``make metal-views``. Release
1.4.1 is the release to integrate at 140 MHz. The grade of release 1.3
has neither the spares nor the fix.

Sign-off of releases 1.4 and 1.4.1
----------------------------------

Releases 1.4 and 1.4.1 are signed off. Release 1.4's spares meet their
own targets. They are 504 cells and 6,793 um2 against at most 6,856 um2.
A spare of every type lies within 197.6 um of every logic cell. No cell
was moved or resized, and the tie nets are the only wires added. Release
1.4.1 changes only wires and vias. No cell is added, moved, resized or
removed. Its start matches release 1.4's recorded sha256.

Both releases meet every target, and release 1.4.1's own figures head
the README's table of targets and results. Their port slacks lie within
5 ps of release 1.2's (section Release 1.2 against the targets,
``runs/timing_spares_MODE.txt``, ``runs/timing_metal_MODE.txt``).
Insertion and skew are the same to 1 ps. Their utilization is 53.53%
with 692,442 um2 of cells.

.. list-table::
   :header-rows: 1
   :widths: 24 36 20 20

   * - Where
     - make signoff
     - Release runs
     - Record
   * - Fresh clone of d2378c9
     - Exit status 0 in 1 h 59 min, SIGNOFF PASS for releases 1.1, 1.2,
       1.3, 1.4 and 1.4.1 (30, 31, 30, 31 and 31 checks)
     - SIGNOFF PASS for all five
     - ``runs/signoff_11.rst``
   * - Fresh clone of 181f78a, brought forward to 6575b08 for the release
       runs
     - Exit status 0 in 2 h 16 min, SIGNOFF PASS, 31 checks each
     - SIGNOFF PASS, 31 checks, 911 and 875 s
     - ``runs/signoff_12.rst``
   * - Fresh clone of 6170110
     - Exit status 0 in 2 h 16 min, SIGNOFF PASS, 31 checks each
     - SIGNOFF PASS, 31 checks, 745 and 893 s
     - ``runs/signoff_13.rst``

The clone of d2378c9 started with an empty build folder. ``make signoff``
built and signed off releases 1.1, 1.2, 1.3, 1.4 and 1.4.1, and ran the
project's checks on all five layouts. The release runs of the five
configurations followed, each with its own output folder. The five final
DEFs are release 1.1's 46a30fbe..., release 1.2's d14705f9..., the
grade's 79f79be4..., release 1.4's 4bece04a... and release 1.4.1's
0facfdbd.... The first three are byte for byte those of every earlier
run.

The working tree's first runs of the two new configurations failed only
on the record check, since the configurations had no rows yet. Release
1.4.1's first run also failed on a frozen exception that matched no
change. That exception has since moved to the trial's configuration
(``runs/release_1p4.rst``, ``runs/release_1p4p1.rst``). CI passed 18 of
18 checks in a clean clone of 6452d50 in 13 min 50 s. The figures below
come from the working tree's sign-off runs. The fresh clone of d2378c9
rebuilt their DEFs byte for byte, and its sign-off gave their figures again.

Release 1.2 against releases 1.4 and 1.4.1
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Figure
     - Release 1.2
     - Release 1.4
     - Release 1.4.1
   * - Worst setup, func and capture, slow / typ / fast
     - 0.444 / 1.693 / 2.258 ns
     - 0.443 / 1.693 / 2.258 ns
     - 0.443 / 1.693 / 2.258 ns
   * - Worst setup, shift, slow / typ / fast
     - 1.791 / 3.876 / 5.095 ns
     - 1.791 / 3.876 / 5.094 ns
     - 1.807 / 3.885 / 5.099 ns
   * - Worst hold, func and capture, slow / typ / fast
     - 0.238 / 0.158 / 0.078 ns
     - 0.238 / 0.158 / 0.078 ns
     - 0.238 / 0.158 / 0.078 ns
   * - Worst hold, shift, slow / typ / fast
     - 0.238 / 0.158 / 0.068 ns
     - 0.238 / 0.158 / 0.068 ns
     - 0.238 / 0.158 / 0.068 ns
   * - Changed paths into the capture registers, setup / hold, func, slow
     - 1.753 / 0.712 ns (release 1.4)
     - 1.753 / 0.712 ns
     - 0.563 / 0.712 ns
   * - Insertion, slow, late derate: clk_core / clk_adc
     - 2.216 / 1.252 ns
     - 2.216 / 1.252 ns
     - 2.216 / 1.252 ns
   * - Skew, slow: clk_core / clk_scan in shift
     - 0.230 / 0.247 ns
     - 0.229 / 0.247 ns
     - 0.229 / 0.247 ns
   * - Placed cells; cell area
     - 38,020; 685,649 um2
     - 38,524; 692,442 um2
     - 38,524; 692,442 um2
   * - Spares
     - none
     - 504 in 36 islands, 6,793 um2, every type within 197.6 um of every
       logic cell
     - 501 unused, 3 in use
   * - Utilization of the final layout
     - 53.19%
     - 53.53%
     - 53.53%
   * - Power, workload, typical
     - 54.589 mW
     - 54.591 mW
     - 54.592 mW
   * - Power by group: clock / sequential / combinational / macro
     - 10.800 / 23.241 / 7.582 / 12.967 mW
     - 10.800 / 23.242 / 7.582 / 12.967 mW
     - 10.801 / 23.242 / 7.582 / 12.967 mW
   * - Static IR drop, worst rail
     - 0.084%
     - 0.084%
     - 0.084%
   * - Layers changed against the start
     -
     - Metal1 to Metal4 and Via1 to Via3, the tie nets' wires only
     - Metal1 to Metal5 and Via1 to Via4; TopVia1 and TopMetal1 unchanged
   * - Nets rerouted against the start
     - 116, against release 1.1
     - 144, the tie nets
     - 9: 3 new, capture_start, its D net, phase[0], phase[1] and 2 tie
       nets

The slacks, cells, power and IR drop are sign-off's. The changed paths
come from each layout's views (``runs/metal_changed_paths.txt``).
Insertion and skew come from the project's clock check
(``runs/clock_insertion_spares.txt``, ``runs/clock_insertion_metal.txt``).
Metal5 and Via4 change in release 1.4.1 because the NOR2 now reads the D
net of capture_start, which ran on Metal5 and was rerouted below it.
``runs/spare_trial.rst`` records the one-island trial that put a flop in
each island. ``runs/release_1p4.rst`` records the spare stage, and
``runs/release_1p4p1.rst`` the fix. ``doc/layout_metal.png`` is the
layout picture of release 1.4.1, with the spares that the fix uses and
the nets that it rewired marked. ``doc/layout.png`` is release 1.2's,
with the ECO's cells marked.

Open and weak points
--------------------

- Release 1.4.1 changes Metal1 to Metal5 and Via1 to Via4, not only the
  lower layers. The D net of capture_start that the fix reads ran on
  Metal5 and was rerouted whole below it. Routing only the new branch
  onto the old wire would have kept Metal5 and Via4. That was not tried
  (``runs/release_1p4p1.rst``).
- The one-island trial's wired flop was signed off with sign-off's
  logic, gatesim and timing groups and with the project's floorplan and
  scan check. Its DRC, LVS and power, and a scan shift simulation through
  the lengthened chain, were not run. The islands' flops are unused in
  releases 1.4 and 1.4.1 (``runs/spare_trial.rst``).
- The spare distance is measured between cell centres, through macros
  and halos. A real wire to the farthest cell can be longer than the
  197.6 um that the check reports (``tests/spare_distance.py``).
- Release 1.4.1's bench runs take about 52 s in sign-off against 45 s
  for release 1.2's, because its acquire run now makes five converter
  resets. Sign-off notes the time as slow for gatesim and mutants
  (``runs/signoff_11.rst``).

Release 1.3, the 156.25 MHz grade
=================================

Release 1.3 is the block closed with clk_core at 6.4 ns (156.25 MHz), for
a derivative chip whose demodulator runs at that rate. It has release
1.2's function, RTL and bench. It also has release 1.2's die, macro
positions and orientations and pin positions, so it takes release 1.2's
place in the chip unchanged. Its constraints take clk_core's period, the
uncertainty and the crossing bound from one variable
(``sdc/period_156.tcl``). The floorplan takes the block's die. The error
registers stand at the east pins, and each macro's constant pins have
ties of their own. The SRAM clk_core pins come 0.10 to 0.20 ns before the
earliest register (specification, section Release 1.3, the 156.25 MHz
grade). rtl/, tb/, the model, tests/cases and the patches in ``eco/`` are
unchanged. make still builds releases 1.1 and 1.2 with their final DEFs
byte for byte.

You build the grade with ``make GRADE=156`` and a target, in
``build/grade_156/``. It signs off with its own configuration,
``signoff/cuyahoga_ifc_156.toml``. Its limits are the block's with
clk_core at 6.4 ns and 0.192 ns of setup uncertainty.

Sign-off of release 1.3
-----------------------

Release 1.3 is signed off. The grade meets every target of the
specification at 6.4 ns. It keeps release 1.2's die, macros and pins. Its
cell area is within its own 3% cap, and its macro ties reach no logic.
Its registers meet the trees' own 0.30 ns skew. Its whole trees stay
within 0.55 ns once the advance of the SRAM pins is counted. No pending
row is open.

.. list-table::
   :header-rows: 1
   :widths: 24 36 20 20

   * - Where
     - make signoff
     - Release runs
     - Record
   * - Fresh clone of a68b1ed
     - Exit status 2 in 2 h 19 min, from the recipe of release 1.2's own
       checks. SIGNOFF PASS for all three configurations (30, 31 and 30
       checks).
     - SIGNOFF PASS for all three
     - ``runs/signoff_8.rst``
   * - Fresh clone of 5b5809e
     - Exit status 0 in 2 h 3 min, SIGNOFF PASS (30, 31 and 30 checks)
     - SIGNOFF PASS for all three
     - ``runs/signoff_9.rst``
   * - Fresh clone of 0e59e4f
     - Exit status 0 in 2 h 6 min, SIGNOFF PASS (30, 31 and 30 checks)
     - SIGNOFF PASS for all three
     - ``runs/signoff_10.rst``
   * - Fresh clone of d2378c9
     - Exit status 0 in 1 h 59 min, SIGNOFF PASS, 30 checks for the grade
     - SIGNOFF PASS
     - ``runs/signoff_11.rst``
   * - Fresh clone of 181f78a, brought forward to 6575b08 for the release
       runs
     - Exit status 0 in 2 h 16 min, SIGNOFF PASS, 30 checks for the grade
     - SIGNOFF PASS, 894 s
     - ``runs/signoff_12.rst``
   * - Fresh clone of 6170110
     - Exit status 0 in 2 h 16 min, SIGNOFF PASS, 30 checks for the grade
     - SIGNOFF PASS, 799 s
     - ``runs/signoff_13.rst``

The clone of 5b5809e started with an empty build folder. ``make
signoff`` built and signed off release 1.1, the release 1.2 ECO and the
grade, and ran the project's checks on all three layouts. The release
runs of the three configurations followed, each with its own output
folder. The three final DEFs are byte for byte those of every earlier
run: release 1.1's 46a30fbe..., release 1.2's d14705f9... and the
grade's 79f79be4....

The first clean clone of release 1.3 (a68b1ed) gave the same DEFs and the
same three passes. Its make signoff ended with an error in the recipe of
release 1.2's own checks, which 61350e4 mends. A fresh clone of 0e59e4f,
which adds the unit testbenches to CI, gave the same DEFs and the same
passes. A fresh clone of d2378c9, which adds releases 1.4 and 1.4.1, gave
the same three DEFs and the same passes in make signoff and in the
release runs.

Release 1.2 against the grade
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.2 (3383ef1)
     - Release 1.3 grade (a68b1ed, rebuilt by 5b5809e)
   * - clk_core
     - 7.142 ns, 140 MHz
     - 6.4 ns, 156.25 MHz
   * - Worst setup slack, func, slow / typ / fast
     - 0.444 / 1.693 / 2.258 ns
     - 0.088 / 1.185 / 1.689 ns
   * - Worst setup slack, capture, slow / typ / fast
     - 0.444 / 1.693 / 2.258 ns
     - 0.088 / 1.185 / 1.689 ns
   * - Worst setup slack, shift, slow / typ / fast
     - 1.791 / 3.876 / 5.095 ns
     - 1.819 / 3.587 / 4.601 ns
   * - Worst hold slack, func and capture, slow / typ / fast
     - 0.238 / 0.158 / 0.078 ns
     - 0.253 / 0.169 / 0.075 ns
   * - Worst hold slack, shift, slow / typ / fast
     - 0.238 / 0.158 / 0.068 ns
     - 0.253 / 0.169 / 0.075 ns
   * - SRAM read, setup slack, func, slow
     - 1.056 ns
     - 0.480 ns
   * - Error input, setup / hold slack, func
     - 0.649 / 0.589 ns
     - 0.302 / 0.583 ns
   * - Insertion, slow, late derate: clk_core / clk_adc
     - 2.216 / 1.252 ns
     - 2.130 / 1.187 ns
   * - Skew, slow: clk_core, all sinks (registers) / clk_scan in shift
     - 0.230 (0.230) / 0.247 ns
     - 0.395 (0.197) / 0.395 ns
   * - Routed cells, without macros and fill; cell area
     - 38,020; 685,649 um2
     - 38,545; 689,510 um2 (goal at most 706,200)
   * - Utilization of the final layout
     - 53.19%
     - 53.38%
   * - Power, workload, typical corner
     - 54.589 mW
     - 57.868 mW
   * - Power by group: clock / sequential / combinational / macro
     - 10.800 / 23.241 / 7.582 / 12.967 mW
     - 11.669 / 25.292 / 8.151 / 12.757 mW
   * - Static IR drop, worst rail
     - 0.084%
     - 0.078%
   * - Die
     - 1769.28 x 1179.36 um, 2,086,618 um2
     - the same, with the same macro and pin positions

The slacks over the corners, cells, area, power and IR drop are
sign-off's. The SRAM read and error input slacks come from the timing
reports of each layout's views (``runs/timing_eco_func.txt``,
``runs/timing_156_func.txt``). Insertion and skew come from the project's
clock check (``runs/clock_insertion_eco.txt``,
``runs/clock_insertion_156.txt``). The grade's figures come from the
working tree's build at a68b1ed. The clean clone of 5b5809e rebuilt the
same final DEF, and its sign-off passed the same record check.
``runs/release_1p3.rst`` records the grade's build, and
``runs/signoff_8.rst`` and ``runs/signoff_9.rst`` the clean-clone runs.
The grade's layout picture is ``doc/layout_156.png``.

The grade is held to the block's limits with clk_core at 6.4 ns. Its
per-mode timing reports are ``runs/timing_156_MODE.txt`` for MODE func,
shift and capture.

Open and weak points
--------------------

- The grade's SRAM clk_core pins came 0.10 to 0.20 ns before the
  earliest register, not the 0.25 ns that the settings allow. The tree
  builder hangs them that early, and the flow only adds delay. The read
  path met with 0.48 ns, so the pins were not tapped higher in the tree
  (``runs/release_1p3.rst``).
- The grade's power recovery found nothing above its 0.40 ns margin,
  since the global routes read 0.24 ns at worst. The grade therefore
  keeps the cell sizes of its repair. Its power, 57.9 mW, is 6% above
  release 1.2's, about as the same work in less time gives.
- One more mutant survives on the grade than on release 1.2 (26 of 30
  caught, exactly the 26 needed). It is number 28, which inverts bit 7
  of one weight-history entry. The frozen bench catches it at 7.142 ns.
  At 6.4 ns its weight test saturates the LMS accumulator before the
  inverted entry is read often enough to show. The ports differ only
  while the bench's output check is off. A smaller error in that test,
  or an output check during it, would catch it, but the bench is frozen
  for the grade (``runs/release_1p3.rst``, section Mutant 28 at 6.4 ns).
  The weight loop's unit testbench, which ``make ci`` runs, fails on the
  same change in a copy of the RTL at three seeds. Sign-off's score
  counts only the top-level bench (``runs/unit_benches.rst``).
- The grade's ties stand outside the macros' 20 um halos. The farthest
  macro pin is 49 um from its tie (65 um half perimeter), against 74 and
  102 um in release 1.2.
- The routed repair of the grade refilled six of its gaps with
  sg13g2_decap_4. The flow's own fill leaves that cell out, because decap
  cells can break rule M1.b next to the rails. Sign-off's DRC passed on
  them, and they stay. The table of cells by origin now counts them as
  fill, as sign-off does, and agrees with its count
  (``runs/release_1p3.rst``).

Release 1.2, output hold
========================

Release 1.2 is release 1.1's routed layout with one change of function,
made as an ECO. dem_out_i and dem_out_q hold the last combined sample
while dem_out_valid is low. They are 0 from the release of rst_core_n
until the first sample. In release 1.1 they carry no defined value
between samples. The frozen RTL, bench and flow are unchanged and still
build release 1.1, whose final DEF make rebuilds byte for byte.

The RTL and bench changes are patches in ``eco/``, which make applies to
a copy under ``build/eco/src``. ``flow/eco_output_hold.tcl`` brings the
patched netlist's new logic into the routed release 1.1 database
(specification, section Release 1.2 output hold ECO). You build release
1.2 with ``make eco`` and its hand-off views with ``make eco-views``,
which come from the ECO layout. Release 1.2 is the base of releases 1.4
and 1.4.1, and the grade of release 1.3 has its function.

Sign-off of release 1.2
-----------------------

Release 1.2 is signed off. Its change of function is an ECO with its own
patches, script and sign-off configuration
(``signoff/cuyahoga_ifc_eco.toml``), and it meets its own targets. The
ECO added 37 cells against at most 64, and moved or resized none. Its
frozen check holds ports, pins, pin order, outline, clock trees and
placement to the release 1.1 layout.

.. list-table::
   :header-rows: 1
   :widths: 24 36 20 20

   * - Where
     - make signoff
     - Release runs
     - Record
   * - Fresh clone of 3383ef1
     - 1 h 27 min, SIGNOFF PASS for release 1.1 (30 checks) and release
       1.2 (31 checks)
     - SIGNOFF PASS for both, 760 and 836 s
     - ``runs/signoff_7.rst``
   * - Fresh clones of a68b1ed, 5b5809e and 0e59e4f
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS
     - ``runs/signoff_8.rst``, ``runs/signoff_9.rst``,
       ``runs/signoff_10.rst``
   * - Fresh clones of d2378c9, 181f78a and 6170110
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS
     - ``runs/signoff_11.rst``, ``runs/signoff_12.rst``,
       ``runs/signoff_13.rst``

The clone of 3383ef1 started with an empty build folder. ``make signoff``
signed off release 1.1 and then the ECO layout with its own
configuration. The release runs of both configurations followed, each
with its own output folder. All four gave SIGNOFF PASS, and every project
check passed on both layouts. The final DEFs are release 1.1's (sha256
46a30fbe...) and the working tree's ECO layout (d14705f9...), byte for
byte. The bench's new check, that the outputs hold while dem_out_valid is
low, fails on the frozen RTL in 11 of its 12 runs
(``runs/release_1p2.rst``). The clean clone of release 1.3 rebuilt both
DEFs byte for byte and signed both off again (``runs/signoff_8.rst``), as
did every later clean clone.

Release 1.1 against 1.2
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.1 (b3d4a43)
     - Release 1.2 (3383ef1)
   * - Routed cells, without macros and fill
     - 37,983, 685,034 um2
     - 38,020, 685,649 um2
   * - Cells added by the ECO
     - none, the base
     - 37: 32 sg13g2_mux2_1, one sg13g2_inv_1, four sg13g2_buf_1 on
       valid_stage
   * - Cells moved, resized, removed
     - none
     - 0, 0, 0
   * - Nets rerouted
     - none
     - 116 (102 changed their pins)
   * - Worst setup slack, func / capture / shift
     - 0.443 / 0.443 / 1.800 ns
     - 0.444 / 0.444 / 1.791 ns
   * - Worst hold slack, func / capture / shift
     - 0.078 / 0.078 / 0.068 ns
     - 0.078 / 0.078 / 0.068 ns
   * - Output registers' setup slack, func, slow / fast
     - 1.006 / 4.518 ns
     - 0.816 / 4.444 ns
   * - Output registers' hold slack, func, slow / fast
     - 0.811 / 0.297 ns
     - 0.960 / 0.338 ns
   * - Power, workload, typical corner
     - 54.557 mW
     - 54.589 mW
   * - Power by group: clock / sequential / combinational / macro
     - 10.798 / 23.251 / 7.541 / 12.967 mW
     - 10.800 / 23.241 / 7.582 / 12.967 mW
   * - Die
     - 1769.28 x 1179.36 um, 2,086,618 um2
     - the same

The slacks are sign-off's over its corners. Those of the output registers
come from the views of each layout (``runs/eco_output_registers.txt``).
``runs/release_1p2.rst`` records how the ECO was shaped and what it did,
and ``runs/signoff_7.rst`` the clean-clone runs.

Release 1.2 against the targets
-------------------------------

The figures are release 1.2's, from the ECO layout's sign-off. The port
rows quote the per-mode timing reports of the same build
(``runs/timing_eco_MODE.txt`` for MODE func, shift and capture). Release
1.1's reports are in ``runs/timing_MODE.txt``. The slow corner is 1.08 V,
125 C, and the fast corner 1.32 V, -40 C, both with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Target
     - Limit
     - Release 1.2
   * - Setup, slow corner with OCV, func / capture / shift
     - slack >= 0
     - 0.444 / 0.444 / 1.791 ns
   * - Hold, slow and fast corners, all modes
     - slack >= 0
     - 0.068 ns worst (shift, fast)
   * - Uncertainty
     - setup 3% of each period, hold 50 ps
     - in ``sdc/clocks.tcl``; sign-off's sdc check passes
   * - Insertion delay, clk_core, func and capture, incl. controller
     - <= 2.7 ns
     - 2.216 ns (slow, late derate)
   * - Insertion delay, clk_adc, func and capture, incl. controller
     - <= 2.7 ns
     - 1.252 ns (slow, late derate)
   * - Skew within each domain, every mode
     - <= 0.6 ns
     - 0.247 ns worst (clk_scan in shift); the trees' own 0.30 ns target
       is met by every clock in every mode
   * - Converter inputs after clk_adc, func and capture
     - 0.5 ns min, 4.0 ns max
     - setup slack 3.988 ns, hold slack 0.593 ns
   * - Demodulator error input, func and capture
     - 0.5 ns min, 3.6 ns max
     - setup slack 0.649 ns, hold slack 0.589 ns
   * - Demodulator output delay, func and capture
     - 3.2 ns
     - setup slack 1.321 ns, hold slack 0.216 ns
   * - Ring in and out
     - 22 ns in func, 40% of clk_scan in shift and capture
     - func: setup slack 15.865 ns, hold slack 0.148 ns; test modes:
       10.380 and 0.083 ns
   * - Scan in and out, every mode
     - 40% of clk_scan
     - setup slack 3.764 ns, hold slack 0.154 ns
   * - Weight loop, error pins to weight register
     - <= 5 clk_core cycles
     - 4 edges (``tests/weight_loop_depth.py``)
   * - Utilization of the final layout
     - 53%
     - 53.19%
   * - Outline
     - 1.5:1, die area 2,066,000 to 2,107,000 um2
     - 1769.28 x 1179.36 um die, 1.5002:1, 2,086,618 um2
   * - Pin sides
     - converter west, demodulator east, ring and test north
     - all 134 port bits on their edge
   * - Routing layers
     - Metal1 to TopMetal1, no TopMetal2
     - 0 um on TopMetal2
   * - Static IR drop, each rail
     - <= 2%
     - 0.084% worst rail (VSS), fed every 200 um
   * - Sustained output rate
     - >= 99.9 MS/s
     - 99.998 MS/s
   * - Scan
     - full scan, 8 balanced chains
     - 5,893 scan flops in 8 chains of 736 and 737; the clock
       controllers' 10 flops are the only plain flops
   * - Clock controller simulation
     - 2 pulses, no short pulse
     - pass (``runs/controller_sim.txt``)
   * - DRC; LVS; router
     - clean
     - 0 markers; clean; 0 violations
   * - Cell area, the grade's own goal
     - at most 3% over release 1.2, 706,200 um2
     - 685,649 um2
   * - Size
     - planned 37,983 routed cells at L = 2
     - 37,983 routed in release 1.1 (``runs/cell_origins.txt``) and
       38,020 in release 1.2; the ECO's synthesis of the patched RTL has
       31,966 cells, the base's 32,982

Each port row gives the worst slack over both corners and the modes that
it names, from the per-mode reports. In shift every data port is held to
40% of the clk_scan period instead, and those slacks are in the shift
excerpts. The reports time a path to an output port from another clock
arrival at its reference register than sign-off does, so those paths can
read less slack there (``tools/README.rst``). The worst slack of each
mode and corner agrees with sign-off's within 2 ps.

Open and weak points
--------------------

- The patched bench's new hold check is disarmed during scan shift. That
  path never runs, since the bench parks clk_scan while scan_en is high.
  In the capture run release 1.1 passes the new checks too. The frozen
  RTL fails the new check in 11 of the 12 runs, but in the capture run
  only in its functional phase (``runs/release_1p2.rst``).
- The ECO's synthesis prices wires. Its netlist, the reference of the
  ECO's equivalence check, therefore differs from the base synthesis
  across the design (31,966 cells against 32,982). Only the cells in
  front of the output registers enter the layout, and the equivalence
  check proves the whole ECO layout against that netlist.
- The ECO's power change (+0.03 mW) is inside the 0.19 mW spread seen
  between builds. The quieter inputs of the demodulator lie outside the
  block, so the power gain that the change aims at is not measured.
- The bench found that the first snapshot after the start of acquisition
  can begin one output later than the specification gave. Releases 1.1
  to 1.4 keep that behaviour, and their bench checks both cases
  (``runs/bench_time.rst``). Release 1.4.1 fixes it. It restores the
  single rule in metal only, and its bench checks the start at output 9
  at each of the five converter reset phases
  (``runs/release_1p4p1.rst``).

Releases 1.1 and 1.0
====================

Release 1.1 is the base of release 1.2, and make still builds it. It lays
out the frozen netlist of release 1.0 again, with shared ties, new clock
trees, setup repair only where a path fails, power recovery after global
routing, and an outline derived from the recovered area. The RTL, the
reference model, the test cases and the testbench are those of release
1.0. Sign-off's equivalence checks hold the routed netlist to the RTL of
the freeze. RTL freeze is at commit 6802f96, the last change to rtl/. You
build release 1.1 with ``make final``, and its hand-off views with ``make
gds views`` into ``build/views/``.

Sign-off of release 1.1
-----------------------

Release 1.1 is signed off and meets every target of the specification.
Its clock trees meet the flow's own 0.30 ns skew in every mode at the
slow corner, and so do those of release 1.2. Ties are shared, up to eight
pins each, and no later repair splits them. The cells of the layout are
traced to their origin, and the power by group is measured for each
recovery step. The ECO stage of the base flow runs after detailed routing
in every build, and on this layout it found nothing to repair.

.. list-table::
   :header-rows: 1
   :widths: 24 36 20 20

   * - Where
     - make signoff
     - Release run
     - Record
   * - Fresh clone of 81c6c3f
     - 46 min, SIGNOFF OPEN with 29 checks passed, the goal on die area
       open
     - SIGNOFF FAIL, 29 checks passed, on the same goal
     - ``runs/signoff_5.rst``
   * - Fresh clone of b3d4a43
     - 46 min 22 s, SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks, 801 s
     - ``runs/signoff_6.rst``
   * - Fresh clones of 3383ef1 and a68b1ed
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 760 and 1,076 s
     - ``runs/signoff_7.rst``, ``runs/signoff_8.rst``
   * - Fresh clones of 5b5809e, 0e59e4f and d2378c9
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 927, 751 and 1,856 s
     - ``runs/signoff_9.rst``, ``runs/signoff_10.rst``,
       ``runs/signoff_11.rst``
   * - Fresh clones of 181f78a and 6170110
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 799 and 767 s
     - ``runs/signoff_12.rst``, ``runs/signoff_13.rst``

In the fresh clone of b3d4a43 with an empty build folder, ``make
signoff`` and ``signoff run signoff/cuyahoga_ifc.toml --release`` both
gave SIGNOFF PASS with 30 checks passed. Every project check on the final
layout passed (``runs/signoff_6.rst``). Its final DEF is the same file,
byte for byte, as that of the first clean-clone run of release 1.1
(commit 81c6c3f, ``runs/signoff_5.rst``). Every release 1.1 figure below
is the same in both runs. The later commits add the later releases and
give the scripts variables that leave the base's values as they were. The
clean clones of releases 1.2 and 1.3 rebuilt the same release 1.1 DEF
and signed it off again (``runs/signoff_7.rst``, ``runs/signoff_8.rst``),
and so did every later clean clone.

The specification's goal on die area now holds the release 1.1 outline,
2,066,000 to 2,107,000 um2. Before, it held release 1.0's outline
(specification, section Outline). A rebuild of release 1.0 (744abd3)
under today's limits therefore reads its die, 2,180,894 um2, as outside
the goal. Release 1.0's own sign-off record (``runs/signoff_4.rst``)
stands as it was run.

Release 1.0
-----------

Release 1.0 is still built from its own commit, 744abd3. A clean clone of
that commit gives its layout, and its make signoff and release run both
gave SIGNOFF PASS with 30 checks (``runs/signoff_4.rst``). A rebuild of
commit 74798ae gave a final DEF byte for byte the same. The 1.0 figures
below come from its sign-off record. The cells by origin, the tree report
and the power by group come from that rebuild (``runs/release_1p1.rst``).

Release 1.0 against 1.1
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.0 (744abd3)
     - Release 1.1 (81c6c3f)
   * - Routed cells, without macros and fill
     - 39,368, 726,417 um2
     - 37,983, 685,034 um2
   * - Synthesis cells left / global placement / ties / port buffers /
       scan
     - 31,349 / 2,920 / 610 / 119 / 41
     - 31,657 / 2,910 / 663 / 119 / 37
   * - Design repair / setup repair (placement, after trees, after
       routing)
     - 1,199 / 657, 184, 10
     - 311 / 0, 0, 0
   * - Power recovery after global routing
     - none
     - 678
   * - Clock-tree cells
     - 1,796, 53,262 um2
     - 1,080, 18,467 um2
   * - clk_core tree cells against the fanout floor of 813
     - 1,572
     - 939
   * - Hold buffers (after trees, after routing)
     - 478 (375, 103)
     - 524 (364, 160)
   * - Ties
     - 1,474
     - 663
   * - Skew, slow corner: clk_core func and capture / clk_scan shift
     - 0.435 / 0.435 ns
     - 0.230 / 0.247 ns
   * - Insertion, slow corner: clk_core / clk_adc
     - 2.206 / 1.409 ns
     - 2.216 / 1.252 ns
   * - Worst setup / hold slack
     - 0.635 / 0.057 ns
     - 0.443 / 0.068 ns
   * - Power, workload, typical corner
     - 57.792 mW
     - 54.557 mW
   * - Power by group: clock / sequential / combinational / macro
     - 13.830 / 23.282 / 7.711 / 12.969 mW
     - 10.798 / 23.251 / 7.541 / 12.967 mW
   * - Utilization of the routed layout
     - 52.78%
     - 53.16%
   * - Die
     - 1808.64 x 1205.82 um, 2,180,894 um2
     - 1769.28 x 1179.36 um, 2,086,618 um2

Cells are traced to the layout step that made them
(``runs/cell_origins.txt``, ``runs/cell_origins_1p0.txt``). The
specification's sections Size, Power by group and Clock trees give the
tables in full, each recovery step's power and the floor of tree cells.
Release 1.0 counted 3,676 cells as "setup repair buffers and remapped
logic". They were 2,920 of global placement's timing-driven rebuffering,
652 of the placement's setup repair and 104 of the setup repair after the
trees. Both setup repairs started with no failing path. The insertion on
clk_core rose by 10 ps, and the hold buffers did not fall. Most of them
sit on crossings between the ring and core trees that only shift times
for hold (specification, section Size).

Open and weak points
--------------------

The points below hold for every later release too, unless that release's
own section says otherwise.

- Sign-off's RTL check leaves some compare points of each layout to
  20,000 random cycles instead of a proof. Most of them are product bits
  of the combiner's multipliers. In the release runs of the fresh clone
  of 6170110 they were 487, 486, 485, 486 and 491 of 18,943 for releases
  1.1, 1.2, 1.3, 1.4 and 1.4.1, and 484 of 18,723 for release 2.0
  (``runs/signoff_13.rst``). Its equivalence check of the routed against
  the synthesized netlist is a full proof, and so are the project's own
  equivalence runs of the synthesized and placed netlists against the
  RTL (``runs/signoff_9.rst``).
- DRC ran without the density rules, since the block carries no metal
  fill. The SRAM macros are black boxes to DRC and LVS. The IR drop
  rests on assumed chip TopMetal2 straps every 200 um, which the chip
  integrator must confirm (integration notes, section Supplies and IR
  drop).
- Power (54.6 mW in releases 1.1 to 1.4.1) comes from a simulation
  without cell delays, so glitch power is left out.
- The design is flat, so flat timing across a hierarchy does not apply.
- The bench's twelve runs take 25 to 52 s together, depending on the
  load, against an aim of about 25 s (``runs/bench_time.rst``,
  ``runs/signoff_6.rst``, ``runs/signoff_7.rst``).
- The hold buffers did not fall with the narrower spread (478 to 524).
  Most of them hold up direct register-to-register crossings between the
  ring and core trees. These are timed for hold only in shift, against
  the flow's 0.10 ns hold margin, which the SRAMs need. The margin was
  left as it is (specification, section Size).
- In releases 1.1 and 1.2 the shared tie nets run up to 80 um of half
  perimeter among their pins, and 102 um with the tie, into the SRAMs'
  constant pins (``runs/macro_ties_156.txt``). Their crosstalk was not
  analysed. The repair after global routing warns that 153 of them hold
  more pins or wire than its own limits, and leaves them as they are.
- Insertion on clk_core is 2.216 ns against release 1.0's 2.206 ns, with
  0.48 ns of the 2.7 ns limit left. The new trees gave 2.115 ns on the
  release 1.0 outline in build D of ``runs/release_1p1.rst``, a figure
  that the record does not keep, and 2.2 ns on the derived one. Why was
  not traced.
- The power recovery gave 0.14 mW on the release 1.0 outline for 0.3 ns
  of setup slack. The clock figure moved by up to 0.19 mW between builds
  that share the tree flow. That is the scale of the build-to-build
  spread of these figures.
- Three mutants of the general draw survive (27 of 30 caught, 26
  needed) and one of the control draw (19 of 20), in releases 1.1 and
  1.2. The first is the cancel of a sweep's last magnitude, which moves
  by one core cycle a boundary at which the specification allows either
  outcome. The second is a clock gate of the weight-history bank. The
  last two are changes to the reader's clear and reset that showed only
  on dem_out_i and dem_out_q while dem_out_valid was low. In release 1.2
  the hold blocks that path, and no port shows those two. The reasons
  come from reading the RTL and from aimed runs, not from a proof
  (``runs/signoff_4.rst``, ``runs/release_1p2.rst``). The bulk-delay
  reader's unit testbench now checks that no strobe leaves in reset or
  after a clear, and it fails on both reader mutants in a copy of the
  RTL. The unit benches pass on the other two. The gate mutant takes the
  same sample half a cycle early, which a simulation without delays
  can't see, and the cancel is a free outcome (``runs/unit_benches.rst``).
