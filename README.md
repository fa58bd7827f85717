# cuyahoga-ifc

cuyahoga-ifc is the two-branch IF space-diversity combiner of a long-haul
microwave backhaul receiver, in IHP SG13G2. It takes the main and diversity
branches from the converter interface as 12-bit I/Q at 100 MS/s on clk_adc,
delays each through a bulk-delay SRAM buffer into the 140 MHz clk_core
domain, aligns the diversity branch to a 1/256 sample with a cubic Farrow
filter, cophases it with an LMS-adapted complex weight and adds it to the
main branch. The sum leaves for the demodulator as 16-bit I/Q, held between
samples. A correlator
bank finds the differential delay by a sweep of +/-128 lags and then tracks
it with early and late correlators; a supervisor freezes both loops in a
fade. Settings and status are reached over a serial register ring. The block
is one flat level, `cuyahoga_ifc`, with six SRAM macros, four clocks and
three modes (func, shift, capture). Release 1.3 adds a grade of the block
with clk_core at 156.25 MHz for a derivative chip, on the same die and pins.
Release 1.4 adds islands of spare cells to release 1.2, and release 1.4.1
makes the first change of function on them in metal only. Release 2.0 is
a smaller derivative with four SRAM macros instead of six, one 512-word
snapshot macro per branch, and spare cells from its first layout.

Release 1.4.1 is the release to integrate into the six-macro chip at
140 MHz, release 1.3 into the chip whose demodulator runs at 156.25 MHz,
and release 2.0 into the smaller chip (integration notes, section
Release 2.0, the four-SRAM derivative).

![Routed layout of release 2.0: bulk-delay macros in the west corners, one 512-word snapshot macro in each east corner, and the 39 spare islands, all marked in green](doc/layout_4sram.png)

## Release 2.0, the four-SRAM derivative

Release 2.0 holds each branch's snapshot ping-pong in one
RM_IHPSG13_1P_512x32_c2_bm_bist, with address bit 8 as the buffer select,
in place of two 256-word macros. Its function is release 1.4.1's. Its
RTL is `derivative/rtl.patch` on release 1.4.1's fully patched RTL, and
make applies the three patch sets in order to a copy. A read and a write
that meet on one macro are served in that order, the write one cycle
later from a one-word register. The 512-word macro's clock-to-output
leaves no margin in one cycle, so each read register loads two clk_core
edges after its read, under a multicycle path of 2 (`sdc/snapshot_read.tcl`,
with its reason). The correlator bank takes the extra cycle and leaves an
idle cycle between passes, so a sweep at L = 2 takes 33,295 cycles
against 33,166. In shift and capture the wrapper holds A_MEN low through
test_mode. Assertions beside the macro pins check the read cadence, the
absence of write-through and of test-mode accesses, and the load two
cycles after each read on every RTL run of the bench, and
`tests/snapshot_assertions.sh` sees each fail on a broken copy. The bench
patch `derivative/bench.patch` moves only the measured end of the sweep
that its cancel run aims at. The floorplan derives the die with the
spares' area added, and 39 spare islands are made after the scan stitch
on the derivative's own grid (specification, section Release 2.0, the
four-SRAM derivative). You build it with `make GRADE=4sram` and a target,
in `build/grade_4sram/`, its hand-off views with `make GRADE=4sram gds
views`, and it signs off with `signoff/cuyahoga_ifc_4sram.toml`. rtl/,
tb/, the earlier patches and the earlier layouts are unchanged.

Release 2.0 is signed off. In a fresh clone of commit 181f78a with an
empty build folder, `make signoff` built all six configurations, releases
1.1, 1.2, 1.3, 1.4, 1.4.1 and 2.0, ran their sign-off in lanes side by
side at the layout's pinned four threads and the project's checks on all
six layouts, and ended with exit status 0 in 2 h 16 min. All six sign-off
runs gave **SIGNOFF PASS** (30, 31, 30, 31, 31 and 30 checks), and every
project check passed on release 2.0's layout. The same clone was then
brought forward to commit 6575b08, whose changes since 181f78a are
documents and records only, and the release runs of the six
configurations, one at a time, each with its own output folder, all gave
**SIGNOFF PASS** in 797 to 911 s each (`runs/signoff_12.rst`). A fresh
clone of commit 6170110, which declares this release, then gave the same
in one clone of one commit: make signoff ended with exit status 0 in
2 h 16 min with the same checks passed and the same six DEFs, every
project check passed, and the six release runs passed one at a time in
745 to 893 s each (`runs/signoff_13.rst`):

| Release | Configuration | Checks passed, make signoff / release run | Final DEF sha256 |
|---|---|---|---|
| 1.1 | cuyahoga_ifc | 30 / 30 | 46a30fbe829d67e3c7f086affec5cdb58f6b83858ec2157bb615ba758c633f06 |
| 1.2 | cuyahoga_ifc_eco | 31 / 31 | d14705f9ebb51da342765d6d674abea380dafe42d6493f907d13baaf59e6577d |
| 1.3 | cuyahoga_ifc_156 | 30 / 30 | 79f79be464d2b7ca994f6813515bd48b830029097355dc0f117ff3d36363dd41 |
| 1.4 | cuyahoga_ifc_spares | 31 / 31 | 4bece04a0b7e66e9d383a9b416f40fd69930530f39ec355faa6ef1bbef36a1e9 |
| 1.4.1 | cuyahoga_ifc_metal | 31 / 31 | 0facfdbd53d2260f77cdcf10970d408c918a05954bf76f62018017c4196d8372 |
| 2.0 | cuyahoga_ifc_4sram | 30 / 30 | 6aa4426b0da6c3e091b990889c86253661c5ff064a02ab993d2a4f8734f06e27 |

The first five are byte for byte those of every earlier run, and the
last that of the working tree, whose own sign-off run gave **SIGNOFF
PASS** with 29 checks (`runs/release_2p0.rst`). CI passed 25 of 25
checks in clean clones of 181f78a and 6170110, in 19 min 26 s and
18 min 9 s, with release 2.0's bench, unit testbench and broken copies,
flow through placement with equivalence and the early sign-off,
floorplan check and spare distance check; nothing of that list is left
out.

### Release 1.4.1 against release 2.0

| Figure | Release 1.4.1 | Release 2.0 |
|---|---|---|
| Die | 1769.28 x 1179.36 um, 2,086,618 um2 | 1746.24 x 1164.24 um, 2,033,042 um2, 1.4999:1 |
| Macros; macro area | 2 RM_IHPSG13_2P_256x32 and 4 RM_IHPSG13_1P_256x32; 390,487 um2 | 2 RM_IHPSG13_2P_256x32 and 2 RM_IHPSG13_1P_512x32; 351,973 um2 |
| Placed cells; cell area | 38,524; 692,442 um2 | 38,395; 693,241 um2 |
| Spares | 504 cells in 36 islands, 6,793 um2, every kind within 197.6 um | 468 cells in 39 islands, 6,369 um2 (0.93% of the other cells), every kind within 190.6 um |
| Utilization of the final layout | 53.53% | 53.05% |
| Worst setup, func, slow / typ / fast | 0.443 / 1.693 / 2.258 ns | 0.192 / 1.490 / 2.129 ns |
| Worst setup, capture, slow / typ / fast | 0.443 / 1.693 / 2.258 ns | 0.192 / 1.490 / 2.129 ns |
| Worst setup, shift, slow / typ / fast | 1.807 / 3.885 / 5.099 ns | 1.174 / 3.483 / 4.814 ns |
| Worst hold, func, slow / typ / fast | 0.238 / 0.158 / 0.078 ns | 0.226 / 0.154 / 0.070 ns |
| Worst hold, capture, slow / typ / fast | 0.238 / 0.158 / 0.078 ns | 0.226 / 0.167 / 0.070 ns |
| Worst hold, shift, slow / typ / fast | 0.238 / 0.158 / 0.068 ns | 0.226 / 0.167 / 0.071 ns |
| Snapshot read into the read registers, func: setup at slow / hold at fast | 1.185 / 1.708 ns, one cycle | 6.995 / 2.180 ns, two cycles (hold on the launch edge) |
| Snapshot macro inputs, func: setup at slow / hold at fast | 3.469 / 0.078 ns | 3.172 / 0.072 ns |
| Insertion, slow, late derate: clk_core / clk_adc | 2.216 / 1.252 ns | 2.090 / 1.292 ns |
| Skew, slow: clk_core / clk_scan in shift | 0.229 / 0.247 ns | 0.204 / 0.276 ns |
| Power, workload, typical | 54.592 mW | 56.339 mW |
| Power by group: clock / sequential / combinational / macro | 10.801 / 23.242 / 7.582 / 12.967 mW | 11.557 / 23.409 / 7.623 / 13.751 mW |
| Static IR drop, worst rail | 0.084% | 0.085% |
| Sweep at L = 2 | 33,166 cycles, 236.9 us | 33,295 cycles, 237.8 us |

The slacks, cells, power and IR drop are sign-off's, from release
1.4.1's run in the fresh clone of d2378c9 and from release 2.0's
working-tree run at commit da36242 on DEF 6aa4426b..., which the fresh
clone of 181f78a rebuilt byte for byte and whose figures its record check
found again within 2%. The snapshot rows come from each
layout's views (`flow/snapshot_timing.tcl`, `runs/snapshot_timing_4sram.txt`;
release 1.4.1's from its working-tree views of DEF 0facfdbd...), and
insertion and skew from the project's clock check
(`runs/clock_insertion_metal.txt`, `runs/clock_insertion_4sram.txt`).
The derivative's power is 1.7 mW higher: the two 512-word macros take
0.78 mW more than the four 256-word ones, and the clock group 0.76 mW
more. The clk_core tree holds 1,107 cells against release 1.4.1's 939,
above a floor of 817 and 813 that the fanout limit sets
(`runs/clock_tree_4sram.txt`, `runs/clock_tree_metal.txt`), and the tree
stage made 808 cells of 14,092 um2 against 632 of 12,127 um2
(`runs/cell_origins_4sram.txt`, `runs/cell_origins_metal.txt`). The
clock-tree stage's log shows where they come from: below the four
clk_core taps the tree builder made 586 leaf buffers for 5,210 sinks,
against 455 for 5,184 in release 1.1's layout, on which release 1.4.1
stands, so its leaf clusters hold fewer registers. Why the derivative's
placement gives smaller clusters was not traced, and the power of the
added cells alone was not measured. The sweep's length comes from the
derivative's unit testbench and the specification; the bench's
acquisition bounds still hold.

## Releases 1.4 and 1.4.1, spare cells and a fix in metal only

Release 1.4 is release 1.2 with 36 islands of spare cells on its routed
layout: on a staggered grid of 280 by 200 um, each island holds two
multiplexers, an inverter, a buffer, NAND2, NOR2, AOI21, OAI21, XOR2 and a
scan flop with reset, tied through three tie-low and one tie-high cells,
504 cells and 6,793 um2 in all, 0.99% of release 1.2's cell area. They
stand only on sites free of other nets' Metal1 and Via1 and with room on
Metal2 above each pin, and only their tie nets were routed, with every
other net held (`flow/spares.tcl`, `flow/held_route.tcl`). No cell of
release 1.2 moved or changed, and the die, pins, trees and every other
wire are as they were. Release 1.4.1 makes the first snapshot after an
acquisition start begin with output 9 at every converter reset phase, as
the specification first gave, by rewiring an inverter, a NOR2 and an
AOI21 of island spare_i10 and three gate inputs, with no cell added,
moved or removed (`flow/first_snapshot_edits.tcl`, `flow/metal_edit.tcl`).
Its stage first checks its start against release 1.4's released sha256
(`flow/release_1p4.sha256`). The RTL and bench changes are patches on
release 1.2's (`eco/first_snapshot_rtl.patch`,
`eco/first_snapshot_bench.patch`), and the new acquire run fails on
release 1.2's RTL at 4 of the 5 converter reset phases. You build them
with `make spares` and `make metal`, and their views with
`make spares-views` and `make metal-views`. Release 1.4.1 is the release
to integrate at 140 MHz. The grade of release 1.3 has neither the spares
nor the fix.

Releases 1.4 and 1.4.1 are signed off. In a fresh clone of commit
d2378c9 with an empty build folder, `make signoff` built and signed off
releases 1.1, 1.2, 1.3, 1.4 and 1.4.1, ran the project's checks on all
five layouts and ended with exit status 0 in 1 h 59 min. All five
sign-off runs gave **SIGNOFF PASS** (30, 31, 30, 31 and 31 checks), and
so did the release runs of the five configurations that followed, each
with its own output folder (`runs/signoff_11.rst`). The five final DEFs
are release 1.1's 46a30fbe..., release 1.2's d14705f9..., the grade's
79f79be4..., release 1.4's 4bece04a... and release 1.4.1's 0facfdbd...,
the first three byte for byte those of every earlier run. The working
tree's first runs of the two new configurations failed only on record,
with no rows yet, and for release 1.4.1 on a frozen exception that
matched no change, since moved to the trial's configuration
(`runs/release_1p4.rst`, `runs/release_1p4p1.rst`). CI passed 18 of 18
checks in a clean clone of 6452d50 in 13 min 50 s. The figures below
come from the working tree's sign-off runs, whose DEFs the fresh clone
rebuilt byte for byte, and whose figures its sign-off gave again.

### Release 1.2 against releases 1.4 and 1.4.1

| Figure | Release 1.2 | Release 1.4 | Release 1.4.1 |
|---|---|---|---|
| Worst setup, func and capture, slow / typ / fast | 0.444 / 1.693 / 2.258 ns | 0.443 / 1.693 / 2.258 ns | 0.443 / 1.693 / 2.258 ns |
| Worst setup, shift, slow / typ / fast | 1.791 / 3.876 / 5.095 ns | 1.791 / 3.876 / 5.094 ns | 1.807 / 3.885 / 5.099 ns |
| Worst hold, func and capture, slow / typ / fast | 0.238 / 0.158 / 0.078 ns | 0.238 / 0.158 / 0.078 ns | 0.238 / 0.158 / 0.078 ns |
| Worst hold, shift, slow / typ / fast | 0.238 / 0.158 / 0.068 ns | 0.238 / 0.158 / 0.068 ns | 0.238 / 0.158 / 0.068 ns |
| Changed paths into the capture registers, setup / hold, func, slow | 1.753 / 0.712 ns (release 1.4) | 1.753 / 0.712 ns | 0.563 / 0.712 ns |
| Insertion, slow, late derate: clk_core / clk_adc | 2.216 / 1.252 ns | 2.216 / 1.252 ns | 2.216 / 1.252 ns |
| Skew, slow: clk_core / clk_scan in shift | 0.230 / 0.247 ns | 0.229 / 0.247 ns | 0.229 / 0.247 ns |
| Placed cells; cell area | 38,020; 685,649 um2 | 38,524; 692,442 um2 | 38,524; 692,442 um2 |
| Spares | none | 504 in 36 islands, 6,793 um2, every type within 197.6 um of every logic cell | 501 unused, 3 in use |
| Utilization of the final layout | 53.19% | 53.53% | 53.53% |
| Power, workload, typical | 54.589 mW | 54.591 mW | 54.592 mW |
| Power by group: clock / sequential / combinational / macro | 10.800 / 23.241 / 7.582 / 12.967 mW | 10.800 / 23.242 / 7.582 / 12.967 mW | 10.801 / 23.242 / 7.582 / 12.967 mW |
| Static IR drop, worst rail | 0.084% | 0.084% | 0.084% |
| Layers changed against the start | | Metal1 to Metal4 and Via1 to Via3, the tie nets' wires only | Metal1 to Metal5 and Via1 to Via4; TopVia1 and TopMetal1 unchanged |
| Nets rerouted against the start | 116, against release 1.1 | 144, the tie nets | 9: 3 new, capture_start, its D net, phase[0], phase[1] and 2 tie nets |

The slacks, cells, power and IR drop are sign-off's; the changed paths
come from each layout's views (`runs/metal_changed_paths.txt`), and
insertion and skew from the project's clock check
(`runs/clock_insertion_spares.txt`, `runs/clock_insertion_metal.txt`).
Metal5 and Via4 change in release 1.4.1 because the D net of
capture_start, which the NOR2 now reads, ran on Metal5 and was rerouted
below it. `runs/spare_trial.rst` records the one-island trial that put
a flop in each island, `runs/release_1p4.rst` the spare stage and
`runs/release_1p4p1.rst` the fix. The layout picture of release 1.4.1,
with the spares that the fix uses and the nets that it rewired marked, is
`doc/layout_metal.png`, and release 1.2's, with the ECO's cells marked,
`doc/layout.png`.

## Release 1.3, the 156.25 MHz grade

Release 1.3 is the block closed with clk_core at 6.4 ns (156.25 MHz), for
a derivative chip whose demodulator runs at that rate. It has release
1.2's function, RTL and bench, and release 1.2's die, macro positions and
orientations and pin positions, so it takes release 1.2's place in the
chip unchanged. You build it with `make GRADE=156` and a target, in
`build/grade_156/`, and it signs off with its own configuration,
`signoff/cuyahoga_ifc_156.toml`, whose limits are the block's with clk_core
at 6.4 ns and 0.192 ns of setup uncertainty. Its constraints take clk_core's
period, the uncertainty and the crossing bound from one variable
(`sdc/period_156.tcl`). The floorplan takes the block's die, the error
registers stand at the east pins, each macro's constant pins have ties of
their own, and the SRAM clk_core pins come 0.10 to 0.20 ns before the
earliest register (specification, section Release 1.3, the 156.25 MHz
grade). rtl/, tb/, the model, tests/cases and the patches in `eco/` are
unchanged, and make still builds releases 1.1 and 1.2 with their final
DEFs byte for byte.

Release 1.3 is signed off. In a fresh clone of commit 5b5809e with an
empty build folder, `make signoff` built and signed off release 1.1, the
release 1.2 ECO and the grade, ran the project's checks on all three
layouts and ended with exit status 0. All three sign-off runs gave
**SIGNOFF PASS** (30, 31 and 30 checks), and so did the release runs of
the three configurations that followed, each with its own output folder
(`runs/signoff_9.rst`). The three final DEFs are byte for byte those of
every earlier run: release 1.1's 46a30fbe..., release 1.2's d14705f9...
and the grade's 79f79be4.... The first clean clone of release 1.3
(a68b1ed) gave the same DEFs and the same three passes, but its make
signoff ended with an error in the recipe of release 1.2's own checks,
which 61350e4 mends (`runs/signoff_8.rst`). A fresh clone of 0e59e4f,
which adds the unit testbenches to CI, gave the same DEFs, make signoff
ended with exit status 0 with the same three passes, and the three
release runs passed again (`runs/signoff_10.rst`). A fresh clone of
d2378c9, which adds releases 1.4 and 1.4.1, gave the same three DEFs and
the same passes in make signoff and in the release runs
(`runs/signoff_11.rst`). signoff/pending holds no row.

### Release 1.2 against the grade

| Figure | Release 1.2 (3383ef1) | Release 1.3 grade (a68b1ed, rebuilt by 5b5809e) |
|---|---|---|
| clk_core | 7.142 ns, 140 MHz | 6.4 ns, 156.25 MHz |
| Worst setup slack, func, slow / typ / fast | 0.444 / 1.693 / 2.258 ns | 0.088 / 1.185 / 1.689 ns |
| Worst setup slack, capture, slow / typ / fast | 0.444 / 1.693 / 2.258 ns | 0.088 / 1.185 / 1.689 ns |
| Worst setup slack, shift, slow / typ / fast | 1.791 / 3.876 / 5.095 ns | 1.819 / 3.587 / 4.601 ns |
| Worst hold slack, func and capture, slow / typ / fast | 0.238 / 0.158 / 0.078 ns | 0.253 / 0.169 / 0.075 ns |
| Worst hold slack, shift, slow / typ / fast | 0.238 / 0.158 / 0.068 ns | 0.253 / 0.169 / 0.075 ns |
| SRAM read, setup slack, func, slow | 1.056 ns | 0.480 ns |
| Error input, setup / hold slack, func | 0.649 / 0.589 ns | 0.302 / 0.583 ns |
| Insertion, slow, late derate: clk_core / clk_adc | 2.216 / 1.252 ns | 2.130 / 1.187 ns |
| Skew, slow: clk_core, all sinks (registers) / clk_scan in shift | 0.230 (0.230) / 0.247 ns | 0.395 (0.197) / 0.395 ns |
| Routed cells, without macros and fill; cell area | 38,020; 685,649 um2 | 38,545; 689,510 um2 (goal at most 706,200) |
| Utilization of the final layout | 53.19% | 53.38% |
| Power, workload, typical corner | 54.589 mW | 57.868 mW |
| Power by group: clock / sequential / combinational / macro | 10.800 / 23.241 / 7.582 / 12.967 mW | 11.669 / 25.292 / 8.151 / 12.757 mW |
| Static IR drop, worst rail | 0.084% | 0.078% |
| Die | 1769.28 x 1179.36 um, 2,086,618 um2 | the same, with the same macro and pin positions |

The slacks over the corners, cells, area, power and IR drop are sign-off's;
the SRAM read and error input slacks come from the timing reports of each
layout's views (`runs/timing_eco_func.txt`, `runs/timing_156_func.txt`),
and insertion and skew from the project's clock check
(`runs/clock_insertion_eco.txt`, `runs/clock_insertion_156.txt`). The grade's
layout picture is `doc/layout_156.png`. `runs/release_1p3.rst` records the
grade's build, and `runs/signoff_8.rst` and `runs/signoff_9.rst` the
clean-clone runs. The grade's figures come from the working tree's build
at a68b1ed; the clean clone of 5b5809e rebuilt the same final DEF, and
its sign-off passed the same record check.

## Release 1.2

Release 1.2 is the release to integrate at 140 MHz. It is release 1.1's
routed layout with one change of function, made as an ECO: dem_out_i and
dem_out_q hold the last combined sample while dem_out_valid is low, and
are 0 from the release of rst_core_n until the first sample. In release
1.1 they carry no defined value between samples. The frozen RTL, bench
and flow are unchanged and still build release 1.1, whose final DEF make
rebuilds byte for byte. The RTL and bench changes are patches in `eco/`,
which make applies to a copy under `build/eco/src`, and
`flow/eco_output_hold.tcl` brings the patched netlist's new logic into
the routed release 1.1 database (specification, section Release 1.2
output hold ECO). The hand-off views of release 1.2 come from the ECO
layout (`make eco-views`).

Release 1.2 is signed off. In a fresh clone of commit 3383ef1 with an
empty build folder, `make signoff` signed off release 1.1 and then the ECO
layout with its own configuration (`signoff/cuyahoga_ifc_eco.toml`), and
the release runs of both configurations followed, each with its own
output folder. All four gave **SIGNOFF PASS**: 30 checks for release 1.1
and 31 for release 1.2, whose frozen check holds ports, pins, pin order,
outline, clock trees and placement to the release 1.1 layout. Every
project check passed on both layouts (`runs/signoff_7.rst`). The final
DEFs are release 1.1's (sha256 46a30fbe...) and the working tree's ECO
layout (d14705f9...), byte for byte. The bench's new check, that the
outputs hold while dem_out_valid is low, fails on the frozen RTL in 11 of
its 12 runs (`runs/release_1p2.rst`). The clean clone of release 1.3
rebuilt both DEFs byte for byte and signed both off again
(`runs/signoff_8.rst`).

### Release 1.1 against 1.2

| Figure | Release 1.1 (b3d4a43) | Release 1.2 (3383ef1) |
|---|---|---|
| Routed cells, without macros and fill | 37,983, 685,034 um2 | 38,020, 685,649 um2 |
| Cells added by the ECO | none, the base | 37: 32 sg13g2_mux2_1, one sg13g2_inv_1, four sg13g2_buf_1 on valid_stage |
| Cells moved, resized, removed | none | 0, 0, 0 |
| Nets rerouted | none | 116 (102 changed their pins) |
| Worst setup slack, func / capture / shift | 0.443 / 0.443 / 1.800 ns | 0.444 / 0.444 / 1.792 ns |
| Worst hold slack, func / capture / shift | 0.078 / 0.078 / 0.068 ns | 0.078 / 0.078 / 0.068 ns |
| Output registers' setup slack, func, slow / fast | 1.006 / 4.518 ns | 0.816 / 4.444 ns |
| Output registers' hold slack, func, slow / fast | 0.811 / 0.297 ns | 0.960 / 0.338 ns |
| Power, workload, typical corner | 54.557 mW | 54.589 mW |
| Power by group: clock / sequential / combinational / macro | 10.798 / 23.251 / 7.541 / 12.967 mW | 10.800 / 23.241 / 7.582 / 12.967 mW |
| Die | 1769.28 x 1179.36 um, 2,086,618 um2 | the same |

The slacks are sign-off's over its corners; those of the output
registers come from the views of each layout (`runs/eco_output_registers.txt`).
`runs/release_1p2.rst` records how the ECO was shaped and what it did,
`runs/signoff_7.rst` the clean-clone runs.

## Release 1.1

Release 1.1 is the base of release 1.2, and make still builds it. It lays out the
frozen netlist of release 1.0 again, with shared ties, new clock trees,
setup repair only where a path fails, power recovery after global routing,
and an outline derived from the recovered area. The RTL, the reference
model, the test cases and the testbench are those of release 1.0, and
sign-off's equivalence checks hold the routed netlist to the RTL of the
freeze (commit 6802f96).

Release 1.1 is signed off. In a fresh clone of commit b3d4a43 with an
empty build folder, `make signoff` and `signoff run
signoff/cuyahoga_ifc.toml --release` both gave **SIGNOFF PASS**, with 30
checks passed, and every project check on the final layout passed
(`runs/signoff_6.rst`). Its final DEF is the same file, byte for byte, as
that of the first clean-clone run of release 1.1 (commit 81c6c3f,
`runs/signoff_5.rst`), and every release 1.1 figure below is the same in
both runs. The later commits add release 1.2 and the grade and give the
scripts variables that leave the base's values as they were; the clean
clones of releases 1.2 and 1.3 rebuilt the same release 1.1 DEF and
signed it off again (`runs/signoff_7.rst`, `runs/signoff_8.rst`).

The specification's goal on die area now holds the release 1.1 outline,
2,066,000 to 2,107,000 um2, where it held release 1.0's outline before
(section Outline of the specification). A rebuild of release 1.0
(744abd3) under today's limits therefore reads its die, 2,180,894 um2, as
outside the goal. Its own sign-off record (`runs/signoff_4.rst`) stands as
it was run.

Release 1.0 is still built from its own commit, 744abd3
(`runs/signoff_4.rst`): a clean clone of that commit gives its layout, and
a rebuild of commit 74798ae gave a final DEF byte for byte the same. The
1.0 figures below come from its sign-off record and, for the cells by
origin, the tree report and the power by group, from that rebuild
(`runs/release_1p1.rst`).

### Release 1.0 against 1.1

| Figure | Release 1.0 (744abd3) | Release 1.1 (81c6c3f) |
|---|---|---|
| Routed cells, without macros and fill | 39,368, 726,417 um2 | 37,983, 685,034 um2 |
| Synthesis cells left / global placement / ties / port buffers / scan | 31,349 / 2,920 / 610 / 119 / 41 | 31,657 / 2,910 / 663 / 119 / 37 |
| Design repair / setup repair (placement, after trees, after routing) | 1,199 / 657, 184, 10 | 311 / 0, 0, 0 |
| Power recovery after global routing | none | 678 |
| Clock-tree cells | 1,796, 53,262 um2 | 1,080, 18,467 um2 |
| clk_core tree cells against the fanout floor of 813 | 1,572 | 939 |
| Hold buffers (after trees, after routing) | 478 (375, 103) | 524 (364, 160) |
| Ties | 1,474 | 663 |
| Skew, slow corner: clk_core func and capture / clk_scan shift | 0.435 / 0.435 ns | 0.230 / 0.247 ns |
| Insertion, slow corner: clk_core / clk_adc | 2.206 / 1.409 ns | 2.216 / 1.252 ns |
| Worst setup / hold slack | 0.635 / 0.057 ns | 0.443 / 0.068 ns |
| Power, workload, typical corner | 57.792 mW | 54.557 mW |
| Power by group: clock / sequential / combinational / macro | 13.830 / 23.282 / 7.711 / 12.969 mW | 10.798 / 23.251 / 7.541 / 12.967 mW |
| Utilization of the routed layout | 52.78% | 53.16% |
| Die | 1808.64 x 1205.82 um, 2,180,894 um2 | 1769.28 x 1179.36 um, 2,086,618 um2 |

Cells are traced to the layout step that made them (`runs/cell_origins.txt`,
`runs/cell_origins_1p0.txt`); the specification's sections Size, Power by
group and Clock trees give the tables in full, each recovery step's power
and the floor of tree cells. The 3,676 cells that release 1.0 counted as
"setup repair buffers and remapped logic" were 2,920 of global placement's
timing-driven rebuffering, 652 of the placement's setup repair and 104 of
the setup repair after the trees; both setup repairs started with no
failing path. The insertion on clk_core rose by 10 ps, and the hold buffers did
not fall: most of them sit on crossings between the ring and core trees
that only shift times for hold (specification, section Size).

## Targets and results

The figures are release 1.2's, from the ECO layout's sign-off, the
grade's, from its own, and release 2.0's, from its working-tree sign-off
and `runs/timing_4sram_MODE.txt`. The port rows quote the per-mode timing reports of
the same builds (`runs/timing_eco_MODE.txt` and `runs/timing_156_MODE.txt`
for MODE func, shift and capture); release 1.1's are in
`runs/timing_MODE.txt`. The slow corner is 1.08 V, 125 C; the fast corner
1.32 V, -40 C; 5% OCV. The grade is held to the same limits with clk_core
at 6.4 ns.

Releases 1.4 and 1.4.1 meet every row with release 1.2's figures: their
port slacks lie within 5 ps of release 1.2's (`runs/timing_spares_MODE.txt`,
`runs/timing_metal_MODE.txt`), insertion and skew are the same to 1 ps,
and their utilization is 53.53% with 692,442 um2 of cells (section
Releases 1.4 and 1.4.1 above).

| Target | Limit | Release 1.2 | Release 1.3 grade | Release 2.0 |
|---|---|---|---|---|
| Setup, slow corner with OCV, func / capture / shift | slack >= 0 | 0.444 / 0.444 / 1.792 ns | 0.088 / 0.088 / 1.819 ns | 0.192 / 0.192 / 1.174 ns |
| Hold, slow and fast corners, all modes | slack >= 0 | 0.068 ns worst (shift, fast) | 0.075 ns worst (shift, fast) | 0.070 ns worst (func and capture, fast) |
| Uncertainty | setup 3% of each period, hold 50 ps | in `sdc/clocks.tcl`; sign-off's sdc check passes | the same, 0.192 ns on clk_core | the same |
| Insertion delay, clk_core, func and capture, incl. controller | <= 2.7 ns | 2.216 ns (slow, late derate) | 2.130 ns | 2.090 ns |
| Insertion delay, clk_adc, func and capture, incl. controller | <= 2.7 ns | 1.252 ns (slow, late derate) | 1.187 ns | 1.292 ns |
| Skew within each domain, every mode | <= 0.6 ns | 0.247 ns worst (clk_scan in shift); the trees' own 0.30 ns target is met by every clock in every mode | 0.395 ns worst (clk_core with the advanced SRAM pins, and clk_scan in shift); registers within the trees' 0.30 ns, whole trees within 0.55 ns | 0.276 ns worst (clk_scan in shift); the trees' own 0.30 ns target is met by every clock in every mode |
| Converter inputs after clk_adc, func and capture | 0.5 ns min, 4.0 ns max | setup slack 3.988 ns, hold slack 0.593 ns | 3.825 ns, 0.628 ns | 3.896 ns, 0.611 ns |
| Demodulator error input, func and capture | 0.5 ns min, 3.6 ns max | setup slack 0.649 ns, hold slack 0.589 ns | 0.302 ns, 0.583 ns | 0.367 ns, 0.626 ns |
| Demodulator output delay, func and capture | 3.2 ns | setup slack 1.321 ns, hold slack 0.216 ns | 1.027 ns, 0.225 ns | 2.625 ns, 0.149 ns |
| Ring in and out | 22 ns in func, 40% of clk_scan in shift and capture | func: setup slack 15.865 ns, hold slack 0.148 ns; test modes: 10.380 and 0.083 ns | func: 15.934 and 0.112 ns; test modes: 10.445 and 0.081 ns | func: 15.635 and 0.107 ns; test modes: 10.168 and 0.088 ns |
| Scan in and out, every mode | 40% of clk_scan | setup slack 3.764 ns, hold slack 0.154 ns | 2.644 ns, 0.219 ns | 3.780 ns, 0.137 ns |
| Weight loop, error pins to weight register | <= 5 clk_core cycles | 4 edges (`tests/weight_loop_depth.py`) | 4 edges | 4 edges |
| Utilization of the final layout | 53% | 53.19% | 53.38% | 53.05% |
| Outline | 1.5:1, die area 2,066,000 to 2,107,000 um2 | 1769.28 x 1179.36 um die, 1.5002:1, 2,086,618 um2 | the same die | 1746.24 x 1164.24 um die, 1.4999:1, 2,033,042 um2, within the derivative's 2,013,000 to 2,054,000 um2 |
| Pin sides | converter west, demodulator east, ring and test north | all 134 port bits on their edge | every pin where release 1.2 has it (floorplan check) | all 134 port bits on their edge |
| Routing layers | Metal1 to TopMetal1, no TopMetal2 | 0 um on TopMetal2 | 0 um on TopMetal2 | 0 um on TopMetal2 |
| Static IR drop, each rail | <= 2% | 0.084% worst rail (VSS), fed every 200 um | 0.078% | 0.085% worst rail, fed at the derivative's own points |
| Sustained output rate | >= 99.9 MS/s | 99.998 MS/s | 99.997 MS/s | 100.004 MS/s |
| Scan | full scan, 8 balanced chains | 5,893 scan flops in 8 chains of 736 and 737; the clock controllers' 10 flops are the only plain flops | the same | 5,921 scan flops in 8 chains of 740 and 741; the 10 controller flops are the only plain flops in use, and the 39 spare flops stand in no chain |
| Clock controller simulation | 2 pulses, no short pulse | pass (`runs/controller_sim.txt`) | pass at 6.4 ns (`runs/controller_sim_156.txt`) | pass (`runs/controller_sim_4sram.txt`) |
| DRC; LVS; router | clean | 0 markers; clean; 0 violations | the same | the same |
| Cell area, the grade's own goal | at most 3% over release 1.2, 706,200 um2 | 685,649 um2 | 689,510 um2 | not a goal of release 2.0; 693,241 um2 |
| Size | planned 37,983 routed cells at L = 2 | 37,983 routed in release 1.1 (`runs/cell_origins.txt`) and 38,020 in release 1.2; the ECO's synthesis of the patched RTL has 31,966 cells, the base's 32,982 | 38,545 routed; 33,571 synthesized at 6.4 ns | 38,395 routed; 33,215 synthesized |

Each port row gives the worst slack over both corners and the modes that
it names, from the per-mode reports. In shift every data port is held to
40% of the clk_scan period instead, and those slacks are in the shift
excerpts. The reports time a path to an output port from
another clock arrival at its reference register than sign-off does, so
those paths can read less slack there (`tools/README.rst`); the worst
slack of each mode and corner agrees with sign-off's within 2 ps.

## Status

Closed: every target of the specification is met at release 1.1, at
release 1.2, by the release 1.3 grade at 6.4 ns and at releases 1.4 and
1.4.1, each signed off with SIGNOFF PASS in make signoff, which ended
with exit status 0, and in its release run from a fresh clone of d2378c9,
and again in both from the fresh clone of 181f78a, brought forward to
6575b08 for the release runs, and from a fresh clone of 6170110
(releases 1.1 to 1.3 also from fresh clones
of 5b5809e and 0e59e4f); the
grade keeps release 1.2's die, macros and pins, its cell area is within
its own 3% cap, and its macro ties reach no logic; the clock trees of
releases 1.1 and 1.2 meet the flow's own 0.30 ns skew in every mode at
the slow corner, and so do the grade's registers, with its whole trees
within 0.55 ns once the SRAM pins' advance is counted; ties are shared, up to
eight pins each, and no later repair splits them; the cells of the
layout are traced by origin and the power by group is measured for each
recovery step. The ECO stage of the base flow runs after detailed
routing in every build, and on this layout it found nothing to repair.
RTL freeze is at commit 6802f96, the last change to `rtl/`. Release 1.2's
change of function is an ECO with its own patches, script and sign-off
configuration, and meets its own targets: 37 cells added against at most
64, none moved or resized. Release 1.4's spares meet theirs: 504 cells and
6,793 um2 against at most 6,856, every spare type within 197.6 um of
every logic cell, no cell moved or resized, the tie nets the only wires
added. Release 1.4.1 changes only wires and vias, with no cell added,
moved, resized or removed, from a start that matches release 1.4's
recorded sha256.

Release 2.0 meets every target of the specification at 7.142 ns, signed
off with SIGNOFF PASS in the working tree, in make signoff from a fresh
clone of 181f78a and in its release run from the same clone at 6575b08,
and again in both from a fresh clone of 6170110, with its die of 2,033,042 um2 within the
derivative's limits, 53.05% utilization, eight chains of 740 and 741
flops, and 468 spare cells within its 1% cap and 190.6 um of every logic
cell (section Release 2.0, the four-SRAM derivative above).

Open or weak points, each with its record:

- Release 2.0's correlator bank needs an even L. With an odd L, a pass
  that starts on an odd diversity sample reads the diversity macro in two
  successive cycles, which the read-after-read assertion flags (264 times
  at L = 3 in a probe). Nothing in the RTL rejects an odd L, and L is 2
  (`runs/release_2p0.rst`).
- A sweep_start while a sweep runs, without a cancel, can give two
  successive reads of one snapshot macro. The supervisor never does
  this, and the assertion catches it in every RTL run, but the bank does
  not guard against it.
- In shift and capture the snapshot macros are held idle, so a capture
  during a test raises snapshot_ready over a buffer that was never
  written. Acquisition must start again after a test, as after any reset.
  The read registers are not tested at speed.
- The two-cycle read rests on the kit's behavioural model, whose output
  register loads only on a read, and on the datasheet's operation table;
  static timing cannot show it, since the Liberty arc from A_CLK to
  A_DOUT has no condition. The kit's functional model has no
  clock-to-output delay, so at RTL only the assertion, and the unit
  testbench's own stand-in, which drives A_DOUT unknown for 9 ns after a
  read, see a read register that loads one cycle early. Gate-level runs
  rest on equivalence with the RTL.
- The block's unit testbenches of the snapshot unit and the correlator
  bank, and the top-level wiring check (`tests/unit/run.sh`), do not run
  on the derivative's RTL, which has its own unit testbench of the two
  together (`tests/unit/run_4sram.sh`).
- Five mutants of the derivative's draw survive, within the bars (26 of
  30 and 19 of 20 caught): the four of the block and number 26, which
  inverts a bit of the pass base of the correlator bank on a cancel,
  after which every stage is cleared and the next sweep loads the base
  again. That reason comes from reading the RTL, not from a proof
  (`runs/release_2p0.rst`).
- Release 2.0 takes 1.7 mW more than release 1.4.1, 0.78 mW of it in the
  512-word macros and 0.76 mW in the clock group, whose clk_core tree has
  168 more cells (1,107 against 939). Why the tree builder made them was
  not traced.

- Sign-off's RTL check leaves 485 to 487 of 18,943 compare points of
  each layout, most of them product bits of the combiner's multipliers,
  to 20,000 random cycles instead of a proof. Its equivalence check of
  the routed against the synthesized netlist and the project's own
  equivalence runs of the synthesized and placed netlists against the
  RTL are full proofs (`runs/signoff_9.rst`).
- The grade's SRAM clk_core pins came 0.10 to 0.20 ns before the earliest
  register, not the 0.25 ns that the settings allow, because the tree
  builder hangs them that early and the flow only adds delay. The read
  path met with 0.48 ns, so the pins were not tapped higher in the tree
  (`runs/release_1p3.rst`).
- The grade's power recovery found nothing above its 0.40 ns margin,
  since the global routes read 0.24 ns at worst, so the grade keeps the
  cell sizes of its repair. Its power, 57.9 mW, is 6% above release 1.2's,
  about as the same work in less time gives.
- One more mutant survives on the grade than on release 1.2 (26 of 30
  caught, exactly the 26 needed): number 28, which inverts bit 7 of one
  weight-history entry. The frozen bench catches it at 7.142 ns. At
  6.4 ns its weight test saturates the LMS accumulator before the
  inverted entry is read often enough to show, and the ports differ
  only while the bench's output check is off. A smaller error in that
  test, or an output check during it, would catch it, but the bench is
  frozen for the grade (`runs/release_1p3.rst`, section Mutant 28 at
  6.4 ns). The weight loop's unit testbench, which `make ci` runs, fails
  on the same change in a copy of the RTL at three seeds, but sign-off's
  score counts only the top-level bench (`runs/unit_benches.rst`).
- The grade's ties stand outside the macros' 20 um halos, so the farthest
  macro pin is 49 um from its tie (65 um half perimeter), against 74 and
  102 um in release 1.2.
- The routed repair of the grade refilled six of its gaps with
  sg13g2_decap_4, which the flow's own fill leaves out because decap
  cells can break rule M1.b next to the rails. Sign-off's DRC passed on
  them, and they stay. The table of cells by origin now counts them as
  fill, as sign-off does, and agrees with its count (`runs/release_1p3.rst`).

- The hold buffers did not fall with the narrower spread (478 to 524).
  Most of them hold up direct register-to-register crossings between the
  ring and core trees, timed for hold only in shift, against the flow's
  0.10 ns hold margin, which the SRAMs need; the margin was left as it is
  (specification, section Size).
- Insertion on clk_core is 2.216 ns against release 1.0's 2.206 ns, with
  0.48 ns of the 2.7 ns limit left. The new trees gave 2.115 ns on the
  release 1.0 outline (build D of `runs/release_1p1.rst`) and 2.2 ns on
  the derived one; why was not traced.
- In releases 1.1 and 1.2 the shared tie nets run up to 80 um of half
  perimeter among their pins, and 102 um with the tie, into the SRAMs'
  constant pins (`runs/macro_ties_156.txt`). Their crosstalk was not analysed, and the repair
  after global routing warns that 153 of them hold more pins or wire than
  its own limits, which it leaves as they are.
- The power recovery gave 0.14 mW on the release 1.0 outline for 0.3 ns
  of setup slack. The clock figure moved by up to 0.19 mW between builds
  that share the tree flow, which is the scale of the build-to-build
  spread of these figures.
- Three mutants of the general draw survive (27 of 30 caught, 26
  needed) and one of the control draw (19 of 20), in both releases. They
  are the cancel of a sweep's last magnitude, which moves by one core
  cycle a boundary at which the specification allows either outcome, a
  clock gate of the weight-history bank, and two changes to the reader's
  clear and reset that showed only on dem_out_i and dem_out_q while
  dem_out_valid was low. In release 1.2 the hold blocks that path, and
  no port shows those two. The reasons come from reading the RTL and
  from aimed runs, not from a proof (`runs/signoff_4.rst`,
  `runs/release_1p2.rst`).
  The bulk-delay reader's unit testbench now checks that no strobe
  leaves in reset or after a clear, and fails on both reader mutants in
  a copy of the RTL. The unit benches pass on the other two: the gate
  mutant takes the same sample half a cycle early, which a simulation
  without delays can't see, and the cancel is a free outcome
  (`runs/unit_benches.rst`).
- The patched bench's new hold check is disarmed during scan shift, and
  that path never runs, since the bench parks clk_scan while scan_en is
  high. In the capture run release 1.1 passes the new checks too; the
  frozen RTL fails the new check in 11 of the 12 runs, but in the capture
  run only in its functional phase (`runs/release_1p2.rst`).
- The ECO's synthesis prices wires, so its netlist, the reference of the
  ECO's equivalence check, differs from the base synthesis across the
  design (31,966 cells against 32,982). Only the cells in front of the
  output registers enter the layout, and the equivalence check proves
  the whole ECO layout against that netlist.
- The ECO's power change (+0.03 mW) is inside the 0.19 mW spread seen
  between builds, and the quieter inputs of the demodulator lie outside
  the block, so the power gain that the change aims at is not measured.
- The bench found that the first snapshot after the start of acquisition
  can begin one output later than the specification gave. Releases 1.1
  to 1.4 keep that behaviour, and their bench checks both cases
  (`runs/bench_time.rst`). Release 1.4.1 restores the single rule in
  metal only, and its bench checks the start at output 9 at each of the
  five converter reset phases (`runs/release_1p4p1.rst`).
- Release 1.4.1 changes Metal1 to Metal5 and Via1 to Via4, not only the
  lower layers, because the D net of capture_start that the fix reads
  ran on Metal5 and was rerouted whole below it. Routing only the new
  branch onto the old wire would have kept Metal5 and Via4, and was not
  tried (`runs/release_1p4p1.rst`).
- The one-island trial's wired flop was signed off with sign-off's logic,
  gatesim and timing groups and the project's floorplan and scan check;
  its DRC, LVS, power and a scan shift simulation through the lengthened
  chain were not run. The islands' flops are unused in releases 1.4 and
  1.4.1 (`runs/spare_trial.rst`).
- The spare distance is measured between cell centres, through macros
  and halos, so a real wire to the farthest cell can be longer than the
  197.6 um that the check reports (`tests/spare_distance.py`).
- Release 1.4.1's bench runs take about 52 s in sign-off against 45 s for
  release 1.2's, because its acquire run now makes five converter resets,
  and sign-off notes the time as slow for gatesim and mutants
  (`runs/signoff_11.rst`).
- The bench's twelve runs take 25 to 52 s together, depending on the
  load, against an aim of about 25 s (`runs/bench_time.rst`,
  `runs/signoff_6.rst`, `runs/signoff_7.rst`).
- DRC ran without the density rules, since the block carries no metal
  fill, and the SRAM macros are black boxes to DRC and LVS. The IR drop
  rests on assumed chip TopMetal2 straps every 200 um, which the chip
  integrator must confirm (integration notes, section Supplies and IR drop).
- Power (54.6 mW in releases 1.1 to 1.4.1) comes from a simulation without cell delays, so glitch
  power is left out.
- The design is flat, so flat timing across a hierarchy does not apply.

## Using the repository

You need the tools installed on the build machine: the sign-off command
`signoff`, which judges every result and is the project's sign-off, and the
synthesis, layout, simulation and equivalence tools that `tools/` names
(see `tools/README.rst` for their versions and which one runs each step).
KLayout, OpenROAD, Verilator, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT` do the rest.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants through the sign-off command, the patched bench and its coverage through the ECO's configuration, the unit testbenches, synthesis, equivalence, the flow through placement, equivalence of the placed netlist, the constraints on the placed layout (`signoff run --early`), the floorplan and scan check, the four-state reset check, for the grade its bench at 6.4 ns, its flow through placement with equivalence and the early sign-off, and its floorplan check against the block's layout, for release 1.4.1 its patched bench, that bench's failure on release 1.2's RTL and the spare distance check with its failing case, and for release 2.0 its bench on its RTL, its unit testbench with the four broken copies, its flow through placement with equivalence and the early sign-off, its floorplan check and its spare distance check with one island left out. It ends with a line of checks passed and failed. |
| `make unit` | The unit testbenches of the RTL modules and the top-level wiring check, 18 runs through the simulator (`tests/unit/run.sh`; `UNIT_SEED` sets the seed). |
| `make synth`, `make place`, `make final` | Synthesis, and the layout flow to detailed placement or to the ECO round after detailed routing. Each stage is redone only when the content of its inputs changes. |
| `make gds views` | The merged GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode) in `build/views/`. |
| `make timing-reports` | A timing report for each mode at the slow and fast corners from the views, in `build/reports/`, and their excerpts in `runs/`. |
| `make eco`, `make eco-gds eco-views` | Release 1.2: patches a copy of the RTL and bench, synthesizes it, runs the ECO on the routed release 1.1 database, and writes its GDS and views into `build/eco/`. |
| `make eco-timing-reports` | The per-mode timing reports of the ECO layout, their excerpts `runs/timing_eco_MODE.txt`, and the slacks into the output registers before and after (`runs/eco_output_registers.txt`). |
| `make eco-layout-image` | The layout picture of release 1.2 with the added cells marked (`doc/layout.png`). |
| `make spares`, `make spares-gds spares-views` | Release 1.4: places the spare islands on the routed release 1.2 database, routes their tie nets with every other net held, and writes its DEF, GDS and views into `build/spares/`. |
| `make metal`, `make metal-gds metal-views` | Release 1.4.1: checks the start against `flow/release_1p4.sha256`, rewires three spares for the first-snapshot fix, routes the touched nets with every other net held, and writes its DEF, GDS and views into `build/metal/`. `make metal-sources metal-synth` patches and synthesizes its RTL, the netlist that its equivalence compares with. |
| `make spares-timing-reports metal-timing-reports` | Their per-mode timing reports, the excerpts `runs/timing_spares_MODE.txt` and `runs/timing_metal_MODE.txt`, and the changed paths before and after the fix (`runs/metal_changed_paths.txt`). |
| `make spares-layout-checks metal-layout-checks`, `make metal-start-check` | The project's checks on both layouts, with the spare distance check, and the metal stage seen to stop on a start that is not release 1.4's. |
| `make spare-trial`, `make release-1p4-record` | The one-island trial's two layouts in `build/spare_trial/`, and the record of release 1.4's sha256. |
| `make spares-layout-image metal-layout-image` | The layout pictures of releases 1.4 and 1.4.1 (`doc/layout_spares.png`, `doc/layout_metal.png`). |
| `make GRADE=4sram TARGET` | Release 2.0, the four-SRAM derivative, in `build/grade_4sram/`: `derivative-sources` (the three patch sets applied in order), `synth`, `place`, `final`, `gds views` (its hand-off views), `timing-reports` (with `runs/snapshot_timing_4sram.txt`), `layout-checks`, `floorplan-check`, `spare-distance-check` and `derivative-layout-image` (`doc/layout_4sram.png`). |
| `make GRADE=156 TARGET` | The same targets for the release 1.3 grade at 6.4 ns, in `build/grade_156/`: `synth`, `place`, `final`, `gds views`, `timing-reports`, `layout-checks`, `floorplan-check`, `tie-report` (`runs/macro_ties_156.txt`) and `layout-image` (`doc/layout_156.png`). |
| `make signoff` | Rebuilds everything to GDS from a clean checkout, release 1.1, the release 1.2 ECO on it, releases 1.4 and 1.4.1 on that, the release 1.3 grade and release 2.0, runs the whole sign-off of each (`signoff/cuyahoga_ifc.toml`, `signoff/cuyahoga_ifc_eco.toml`, `signoff/cuyahoga_ifc_spares.toml`, `signoff/cuyahoga_ifc_metal.toml`, `signoff/cuyahoga_ifc_156.toml`, `signoff/cuyahoga_ifc_4sram.toml`) in two lanes beside the builds of the grade and the derivative, runs the project's own checks on every final layout, and writes the cells by origin and the clock tree reports (`runs/cell_origins*.txt`, `runs/clock_tree*.txt`). |

`build/` is a scratch folder; nothing in it is committed.

## Where things are

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, integration notes, design review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tests/cases/` | Bit-exact reference model, and the cases it generates for the bench |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Unit benches, the clock controller simulation, and the project's own checks |
| `sdc/` | Constraints by mode |
| `flow/` | Layout flow, one Tcl script per stage |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `eco/` | The RTL and bench patches of release 1.2, which the grade builds on too, and those of release 1.4.1 |
| `derivative/` | The RTL and bench patches of release 2.0 on release 1.4.1's |
| `signoff/` | Sign-off configurations of the six releases and of the one-island trial, and the specification's limits for the block, the grade and the derivative |
| `runs/` | Run table and run records |
