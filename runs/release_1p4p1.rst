Release 1.4.1: the first-snapshot fix in metal only
===================================================

Release 1.4.1 makes the first snapshot after an acquisition start begin
with output 9 at every converter reset phase, on three spare gates of
release 1.4, with only wires and vias changed (specification, section
Release 1.4.1). This record gives the bench's result on both RTLs, the
change on the layout and its first sign-off.

The bench on both RTLs
----------------------

The patched acquire run releases the converter reset on each of the five
clk_adc edges of a 50 ns window. On release 1.2's RTL
(tests/first_snapshot_miss.sh, make ci-first-snapshot-miss) and on the
fully patched RTL (make ci-metal-bench):

.. list-table::
   :header-rows: 1
   :widths: 10 18 22 25 25

   * - Phase
     - Release after clk_core (ns)
     - Output 9 after output 8
     - Release 1.2 RTL
     - Release 1.4.1 RTL
   * - 0
     - 0.395
     - next core cycle
     - output 10, fail
     - output 9
   * - 1
     - 3.261
     - next core cycle
     - output 10, fail
     - output 9
   * - 2
     - 6.127
     - next core cycle
     - output 10, fail
     - output 9
   * - 3
     - 1.851
     - next core cycle
     - output 10, fail
     - output 9
   * - 4
     - 4.717
     - two core cycles later
     - output 9
     - output 9

::

    ERROR at 295.745 us: phase 0: first snapshot from output 10, expected output 9; it is the sweep of a snapshot 1 samples later
    [ 1343.545 us] first snapshot from output 9: 4 of 5 converter reset phases failed

The old bench's cancel_sweep run predicted output 10 at late phases, and
failed on the fixed RTL at 596.585 us. It now predicts output 9, and
fails on release 1.2's RTL too. With three more sweeps the acquire run
grew from 1,192.5 to 1,968.8 us of simulated time, and the bench's runs
took 59 s in sign-off's first run of the metal configuration, against
42 s for release 1.2, which sign-off notes as slow for gatesim and
mutants.

The change on the layout
------------------------

flow/first_snapshot_edits.tcl took island spare_i10, 128 um from the
middle of the registers and readers, and wrote twelve edits:

::

    connect spare_i10_inv0 A u_supervisor.phase\[1\]
    connect spare_i10_inv0 Y spare_i10_inv0_out
    connect spare_i10_nor20 A u_supervisor.capture_start
    connect spare_i10_nor20 B _27039_
    connect spare_i10_nor20 Y spare_i10_nor20_out
    connect spare_i10_aoi210 A1 u_supervisor.phase\[0\]
    connect spare_i10_aoi210 A2 spare_i10_inv0_out
    connect spare_i10_aoi210 B1 spare_i10_nor20_out
    connect spare_i10_aoi210 Y spare_i10_capture_begin
    connect _53894_ B1 spare_i10_capture_begin
    connect _50005_ B spare_i10_capture_begin
    connect _49998_ A spare_i10_capture_begin

_27039_ is the D net of u_supervisor.capture_start. The nine touched
nets are the three new ones, capture_start, _27039_, phase[0], phase[1]
and the two tie nets that lost the spares' inputs. flow/metal_edit.tcl
checked the start first, routed them on Metal1 to Metal4 with every
other net held (2 violations after the first round, none after the
second) and the stage took 18 s:

::

    metal edit: start .../build/spares/flow/final.def matches the released sha256 4bece04a0b7e66e9d383a9b416f40fd69930530f39ec355faa6ef1bbef36a1e9

make metal-start-check gives the stage a copy of that DEF with one
comment line added, and sees it stop with "the released layout has
4bece04a...".

Layers: the new wires use Metal1 to Metal4. Before the change, _27039_
ran on Metal1 to Metal5, capture_start and phase[1] on Metal1 to Metal4
and phase[0] on Metal1 to Metal3. Taking _27039_'s old route off changes
Metal5 and Via4 as well, so the change touches Metal1 to Metal5 and Via1
to Via4, and leaves TopVia1 and TopMetal1, which the metal configuration
holds frozen. No net needed a spare buffer, and the antenna check found
no violation.

Timing of the changed paths
---------------------------

Setup and hold into the 14 capture and supervisor registers whose inputs
change, from each layout's views (runs/metal_changed_paths.txt):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mode, corner
     - Release 1.4 setup / hold (ns)
     - Release 1.4.1 setup / hold (ns)
   * - func and capture, slow
     - 1.753 / 0.712
     - 0.563 / 0.712
   * - func and capture, fast
     - 4.942 / 0.257
     - 4.554 / 0.258
   * - shift, slow
     - 14.226 / 0.712
     - 13.036 / 0.712
   * - shift, fast
     - 17.415 / 0.257
     - 17.027 / 0.258

The capture start now comes from the settle count's logic through the
NOR2 and AOI21 in the same cycle, so the paths into capture_active,
sample_count and snapshot_ready lose 1.19 ns at the slow corner. They
keep 0.563 ns, above the block's worst setup slack of 0.443 ns.

Sign-off
--------

The first whole run of signoff/cuyahoga_ifc_metal.toml, in the working
tree of 6c2df55, failed two checks:

::

    FAIL  frozen       11 of 12 items passed, 421 s
            fail listed: 1 frozen.except names that match no change: spare_*
    SIGNOFF FAIL cuyahoga_ifc-metal (not signed off): 29 passed; failed: frozen, record

The configuration had kept the trial's exception, which matches nothing
once the flops stay unused, so the exception moved to the trial's own
configuration, signoff/cuyahoga_ifc_trial.toml. record failed because
runs/signoff.csv had no row for the configuration. Every other check
passed, equiv among them, which compares the layout with the synthesis of
the fully patched RTL, so the phase coding that the AOI21 assumes is the
synthesized one. The mutants are 27 of 30 and 19 of 20, with the four
survivors that release 1.2 and the grade have (6, 14, 24 and 102). A second whole run, without the exception and with
--record, passed:

::

    PASS  frozen       11 of 11 items passed, 485 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cuyahoga_ifc-metal: 30 passed; not applicable: rebuilt, levels, faults, record

The project's checks passed on the layout as on release 1.4
(make metal-layout-checks), and make metal-start-check saw the stage stop
on the changed start.

.. list-table:: Release 1.4 against release 1.4.1, sign-off's figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.4.1
   * - Worst setup, func and capture, slow / typ / fast (ns)
     - 0.4435 / 1.6925 / 2.2579
     - 0.4435 / 1.6925 / 2.2579
   * - Worst setup, shift, slow / typ / fast (ns)
     - 1.7913 / 3.8760 / 5.0945
     - 1.8067 / 3.8846 / 5.0990
   * - Worst hold, all modes, fast (ns)
     - 0.0682
     - 0.0682
   * - Cells added, moved, resized, removed
     - 504, 0, 0, 0 against release 1.2
     - 0, 0, 0, 0
   * - Nets rerouted against the start
     - 144
     - 9
   * - Power, workload, typical (mW)
     - 54.591
     - 54.592
   * - Static IR drop, worst rail
     - 0.084%
     - 0.084%
