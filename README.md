# cuyahoga-ifc

cuyahoga-ifc is the two-branch IF space-diversity combiner of a long-haul
microwave backhaul receiver, in IHP SG13G2. It takes the main and diversity
branches from the converter interface as 12-bit I/Q at 100 MS/s on clk_adc
and delays each through a bulk-delay SRAM buffer into the 140 MHz clk_core
domain. A cubic Farrow filter aligns the diversity branch to 1/256 of a
sample, and an LMS-adapted complex weight cophases it before it is added to
the main branch. The sum leaves for the demodulator as 16-bit I/Q. A
correlator bank finds the differential delay by a sweep of +/-128 lags and
then tracks it, and a supervisor freezes both loops in a fade. Settings and
status are reached over a serial register ring. The block is one flat
level, `cuyahoga_ifc`, with six SRAM macros, four clocks and three modes
(func, shift, capture).

![Routed layout of release 1.4.2: bulk-delay macros in the west corners, snapshot macros in the east corners, and the nets of the reacquire mend in yellow (make GRADE=reacquire fix-layout-image)](doc/layout_reacquire.png)

## Targets and results

Three releases go into chips. Release 1.4.2 goes into the modem chip at
140 MHz, release 1.3.1 into the chip whose demodulator runs clk_core at
156.25 MHz, and release 2.1.1, with four SRAM macros, into the smaller
chip. Each is the layout of release 1.4.1, 1.3 or 2.1 with the reacquire
mend in metal only, and release 2.1 keeps release 2.0's netlist,
floorplan and scan chains with a smaller clock tree.
The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C,
with 5% OCV. Releases 1.3 and 1.3.1 are held to the same limits with
clk_core at 6.4 ns.

| Target | Limit | Release 1.4.2, modem chip | Release 1.3.1, 156.25 MHz | Release 2.1.1, four SRAMs |
|---|---|---|---|---|
| Setup, slow corner with OCV, func / capture / shift | slack >= 0 | 0.075 / 0.075 / 1.807 ns | 0.088 / 0.088 / 1.819 ns | 0.375 / 0.375 / 1.509 ns |
| Hold, slow and fast corners, all modes | slack >= 0 | 0.068 ns worst (shift, fast) | 0.075 ns worst (shift, fast) | 0.071 ns worst (shift, fast) |
| Uncertainty | setup 3% of each period, hold 50 ps | in `sdc/clocks.tcl`; sign-off's sdc check passes | the same, 0.192 ns on clk_core | the same as release 1.4.2 |
| Insertion delay, clk_core, func and capture, incl. controller | <= 2.7 ns | 2.216 ns (slow, late derate) | 2.130 ns | 2.063 ns |
| Insertion delay, clk_adc, func and capture, incl. controller | <= 2.7 ns | 1.252 ns (slow, late derate) | 1.187 ns | 1.256 ns |
| Skew within each domain, every mode | <= 0.6 ns | 0.247 ns worst (clk_scan in shift); every clock meets the trees' own 0.30 ns in every mode | 0.395 ns worst (clk_core with the advanced SRAM pins, and clk_scan in shift); registers within 0.30 ns, whole trees within 0.55 ns | 0.234 ns worst (clk_scan in shift); every clock meets the trees' own 0.30 ns in every mode |
| Converter inputs after clk_adc, func and capture | 0.5 ns min, 4.0 ns max | setup slack 3.983 ns, hold slack 0.593 ns | 3.825 ns, 0.628 ns | 4.137 ns, 0.602 ns |
| Demodulator error input, func and capture | 0.5 ns min, 3.6 ns max | setup slack 0.649 ns, hold slack 0.589 ns | 0.302 ns, 0.583 ns | 0.569 ns, 0.590 ns |
| Demodulator output delay, func and capture | 3.2 ns | setup slack 1.321 ns, hold slack 0.216 ns | 1.027 ns, 0.225 ns | 2.336 ns, 0.189 ns |
| Ring in and out | 22 ns in func, 40% of clk_scan in shift and capture | func: 15.864 and 0.148 ns; test modes: 10.380 and 0.083 ns | func: 15.934 and 0.112 ns; test modes: 10.445 and 0.081 ns | func: 15.493 and 0.105 ns; test modes: 9.946 and 0.083 ns |
| Scan in and out, every mode | 40% of clk_scan | setup slack 3.764 ns, hold slack 0.154 ns | 2.644 ns, 0.219 ns | 3.205 ns, 0.105 ns |
| Weight loop, error pins to weight register | <= 5 clk_core cycles | 4 edges (`tests/weight_loop_depth.py`) | 4 edges | 4 edges |
| Utilization of the final layout | 53% | 53.53% | 53.38% | 53.13% |
| Outline | 1.5:1; die 2,066,000 to 2,107,000 um2, the derivative's 2,013,000 to 2,054,000 um2 | 1769.28 x 1179.36 um, 1.5002:1, 2,086,618 um2 | the same die as release 1.4.2 | 1746.24 x 1164.24 um, 1.4999:1, 2,033,042 um2 |
| Pin sides | converter west, demodulator east, ring and test north | all 134 port bits on their edge | every pin where release 1.2 has it (floorplan check) | all 134 port bits on their edge |
| Routing layers | Metal1 to TopMetal1, no TopMetal2 | 0 um on TopMetal2 | 0 um on TopMetal2 | 0 um on TopMetal2 |
| Static IR drop, each rail | <= 2% | 0.084% worst rail, fed every 200 um | 0.078% | 0.076%, fed at the derivative's own points |
| Sustained output rate | >= 99.9 MS/s | 99.998 MS/s | 99.997 MS/s | 100.004 MS/s |
| Scan | full scan, 8 balanced chains | 5,893 scan flops in 8 chains of 736 and 737; the 36 spare flops stand in no chain | 5,893 scan flops in 8 chains of 736 and 737 | 5,921 scan flops in 8 chains of 740 and 741; the 39 spare flops stand in no chain |
| Clock controller simulation | 2 pulses, no short pulse | pass (`runs/controller_sim_reacquire.txt`) | pass at 6.4 ns (`runs/controller_sim_156_reacquire.txt`) | pass (`runs/controller_sim_4sram_reacquire.txt`) |
| DRC; LVS; router | clean | 0 markers; clean; 0 violations | 0 markers; clean; 0 violations | 0 markers; clean; 0 violations |
| Cell area, the grade's own goal | at most 3% over release 1.2, 706,200 um2 | not a goal; 692,442 um2 | 689,510 um2 | not a goal; 694,910 um2 |
| Size | planned 37,983 routed cells at L = 2 | 38,524 routed, 504 of them spares, release 1.4.1's cells | 38,545 routed, release 1.3's cells | 38,713 routed, 468 of them spares, release 2.1's cells |

The ten clock controller flops are the only plain flops in use. Port rows
give the worst slack over both corners and the modes named. The figures
come from the sign-off runs of the three releases in the working tree at
ba97ed4 (`runs/release_reacquire.rst`), and from their `runs/timing_reacquire_MODE.txt`
and `runs/clock_insertion_reacquire.txt` and the files of the same names
with `156_reacquire` and `4sram_reacquire`. The figures of releases 1.4.1,
1.3, 2.1 and the earlier releases are in the release notes. A fresh clone
of 28afaca rebuilt all ten layouts byte for byte, and `make signoff` gave
the same setup and hold figures (`runs/signoff_15.rst`).

## Releases

| Release | What it is | Configuration | Chip | Final DEF | Record |
|---|---|---|---|---|---|
| 1.0 | first layout of the frozen RTL | cuyahoga_ifc at commit 744abd3 | replaced by 1.1 | ffb42ca8 | `runs/signoff_4.rst` |
| 1.1 | release 1.0's netlist laid out again on a smaller die | cuyahoga_ifc | base of 1.2 | 46a30fbe | `runs/release_1p1.rst` |
| 1.2 | outputs held between samples, an ECO on 1.1 | cuyahoga_ifc_eco | base of 1.4, replaced by 1.4.1 | d14705f9 | `runs/release_1p2.rst` |
| 1.3 | release 1.2 closed at 156.25 MHz on the same die and pins | cuyahoga_ifc_156 | base of 1.3.1 | 79f79be4 | `runs/release_1p3.rst` |
| 1.3.1 | reacquire mend on release 1.3, metal only | cuyahoga_ifc_156_reacquire | chip with a 156.25 MHz demodulator | 82e2f53d | `runs/release_reacquire.rst` |
| 1.4 | release 1.2 with 36 islands of spare cells | cuyahoga_ifc_spares | base of 1.4.1 | 4bece04a | `runs/release_1p4.rst` |
| 1.4.1 | first-snapshot fix on release 1.4's spares, metal only | cuyahoga_ifc_metal | base of 1.4.2 | 0facfdbd | `runs/release_1p4p1.rst` |
| 1.4.2 | reacquire mend on release 1.4.1, metal only, with one spare buffer | cuyahoga_ifc_reacquire | modem chip at 140 MHz | 409b4455 | `runs/release_reacquire.rst` |
| 2.0 | one 512-word snapshot macro per branch, four SRAMs in all | cuyahoga_ifc_4sram | base of 2.1 | 6aa4426b | `runs/release_2p0.rst` |
| 2.1 | release 2.0's netlist placed again with a smaller clock tree | cuyahoga_ifc_4sram_recovery | base of 2.1.1 | ee0bb8ab | `runs/release_2p1.rst` |
| 2.1.1 | reacquire mend on release 2.1, metal only | cuyahoga_ifc_4sram_reacquire | smaller chip | c7c71cda | `runs/release_reacquire.rst` |

The release notes give each release's changes, comparison tables and open
points in full, and the integration notes its hand-off views.

## Status

Closed:

- Every target of the specification is met by releases 1.4.2, 1.3.1 and 2.1.1, which go into chips, and by releases 1.1 to 2.1 before them.
- Releases 1.4.2, 1.3.1 and 2.1.1 mend a reacquire command in the bank that ends IDLE, which started acquisition twice in every earlier release. Each gave SIGNOFF PASS with 30 checks in the working tree, in metal only with no cell added, moved, resized or removed, and every project check passed on its layout (`runs/release_reacquire.rst`). A fresh clone of 1fd24c8, brought forward to eefb7f7, rebuilt their layouts byte for byte, and `make GRADE=... signoff` and the release run of each gave SIGNOFF PASS with 31 checks, record included, with every project check passed.
- The bench's check of that command fails on the RTL of releases 1.4.1, 1.3 and 2.0 and passes on the mended RTL (`tests/reacquire_miss.sh`, in CI for release 1.4.1).
- Release 2.1 meets its own goals in its record run (`runs/release_2p1.rst`): 933 clk_core tree cells against at most 944 and 10.909 mW of clock power against 11.557 mW.
- `make signoff` from a fresh clone of 28afaca ended with exit status 0 in 2 h 38 min, with SIGNOFF PASS for all ten configurations, releases 1.1 to 2.1.1, and every project check passed. All ten final DEFs came out byte for byte as released (`runs/signoff_15.rst`).
- The ECO of release 1.2, the spares of release 1.4 and the metal-only fix of release 1.4.1 meet their own goals (release notes, sections Release 1.2, output hold and Releases 1.4 and 1.4.1, spare cells and a fix in metal only).
- No pending row is open. CI passed 28 of 28 checks in a clean clone of 2432ba2 in 640 s. It leaves out the layouts of releases 2.1, 1.4.2, 1.3.1 and 2.1.1, since their flows start from routed layouts.

Open or weak points:

- The release runs (`--release`) were not run in the clone of 28afaca. Releases 1.4.2, 1.3.1 and 2.1.1 last had theirs in a fresh clone of eefb7f7 (`runs/release_reacquire.rst`), releases 1.1 to 2.0 in one of 6170110 (`runs/signoff_13.rst`), and release 2.1 none.
- Release 1.4.2 keeps 0.075 ns of setup slack at the slow corner, against 0.443 ns in release 1.4.1, on a path that rests on one spare buffer (release notes, section Releases 1.4.2, 1.3.1 and 2.1.1, the reacquire mend).
- A reacquire command in a bank that lets a fade end in the same cycle is not tested, and the interface's row for a command in FADE does not name that case (the same section).
- Release 1.4.2's reference netlist is synthesized without release 1.4.1's wire pricing (the same section).
- Release 2.0's resets_together run ends with status 1 in the simulator with the unit testbenches' models, since the snapshot assertions fire before the first reset; sign-off's runs pass (the same section).
- Releases 2.0 and 2.1 support only an even L, which nothing rejects, and their correlator bank does not guard against a sweep_start during a sweep (release notes, section Release 2.0, the four-SRAM derivative; `runs/release_2p0.rst`).
- The snapshot buffers of releases 2.0 and 2.1 are not written in test modes, their read registers are not tested at speed, and their two-cycle read rests on the kit's behavioural SRAM model (the same section).
- The block's snapshot and bank unit testbenches do not run on the derivative's RTL, which has its own (the same section).
- Five mutants of the derivative survive within the bars, number 26 new to it (the same section; `runs/release_2p0.rst`).
- Release 2.0's clock tree has 168 more cells than release 1.4.1's: the tree builder drove three taps' clusters with drive-2 buffers of five or six sinks on the placement that the read registers held at the macro pins give (the same section; `runs/release_2p1.rst`). Release 2.1 removes them.
- What inside the tree builder picks drive-2 or drive-4 clusters was not traced, so release 2.1's margin of 11 cells under its goal of 944 rests on its placement (release notes, section Release 2.1, clock-tree recovery of the four-SRAM derivative).
- Release 2.1's abstract equals release 2.0's in header and pins, but not in obstructions and the antenna areas of 29 pins (the same section).
- Release 1.4.1 changes Metal5 and Via4 as well as the lower layers (release notes, section Releases 1.4 and 1.4.1, spare cells and a fix in metal only; `runs/release_1p4p1.rst`).
- The one-island trial's wired flop was not taken through DRC, LVS, power or a scan shift simulation, and the spare distance is measured between cell centres (the same section; `runs/spare_trial.rst`).
- Release 1.4.1's bench runs take 52 s in sign-off, which sign-off notes as slow (the same section; `runs/signoff_11.rst`).
- Release 1.3's SRAM clock pins are advanced only 0.10 to 0.20 ns, its power recovery found nothing above its margin, and its power is 6% above release 1.2's (release notes, section Release 1.3, the 156.25 MHz grade; `runs/release_1p3.rst`).
- Mutant 28 survives on release 1.3, whose bench is frozen. Its macro ties are 49 um from the farthest pin, outside the 20 um halos, and six sg13g2_decap_4 cells come from the routed repair, on which sign-off's DRC passes (the same section).
- Release 1.2's new hold check is disarmed during scan shift, its ECO's reference netlist differs from the base synthesis across the design, and the power gain that the ECO aims at is not measured (release notes, section Release 1.2, output hold; `runs/release_1p2.rst`).
- In releases 1.1 to 1.4 the first snapshot after an acquisition start can begin one output late, which release 1.4.1 fixes (the same section; `runs/bench_time.rst`).
- Sign-off's RTL check leaves 484 to 491 compare points of each layout to random cycles (release notes, section Releases 1.1 and 1.0; `runs/signoff_13.rst`).
- The hold buffers did not fall with the narrower spread of release 1.1, and why clk_core insertion rose to 2.216 ns on its derived outline was not traced (the same section; `runs/release_1p1.rst`).
- The crosstalk of the shared tie nets was not analysed, and the repair warns on 153 of them (the same section; `runs/macro_ties_156.txt`).
- Power recovery gave only 0.14 mW on release 1.0's outline, and the clock power moves by up to 0.19 mW between builds (the same section).
- Three mutants of the general draw and one of the control draw survive in releases 1.1 and 1.2 (the same section; `runs/signoff_4.rst`).
- The bench's twelve runs take 25 to 52 s against an aim of about 25 s (the same section; `runs/bench_time.rst`).
- DRC runs without density rules, the SRAMs are black boxes to DRC and LVS, and the IR drop rests on assumed chip straps (the same section; integration notes, section Supplies and IR drop).
- Power comes from a simulation without cell delays, so glitch power is left out (the same section).
- The design is flat, so flat timing across a hierarchy does not apply.

## Using the repository

You need the sign-off command `signoff`, which judges every result and is
the project's sign-off, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` names with their versions.
KLayout, OpenROAD, Verilator, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT` do the rest.

| Command | What it does |
|---|---|
| `make ci` | The test command: 28 checks, from bench and mutants to the flow through placement of each release and the paths that the documents name. It ends with a count of checks passed and failed. |
| `make signoff` | Rebuilds every release to GDS from a clean checkout, runs the whole sign-off of each and the project's own checks on every final layout. |
| `make GRADE=reacquire gds views` | Release 1.4.2's GDS and hand-off views, in `build/grade_reacquire/`, from release 1.4.1's layout. |
| `make GRADE=156_reacquire gds views` | Release 1.3.1's, in `build/grade_156_reacquire/`, from release 1.3's. |
| `make GRADE=4sram_reacquire gds views` | Release 2.1.1's, in `build/grade_4sram_reacquire/`, from release 2.1's. |
| `make metal-gds metal-views` | Release 1.4.1's, in `build/metal/`. |
| `make GRADE=156 gds views` | Release 1.3's, in `build/grade_156/`. |
| `make GRADE=4sram gds views` | Release 2.0's, in `build/grade_4sram/`. |
| `make GRADE=4sram_recovery gds views` | Release 2.1's, in `build/grade_4sram_recovery/`, from release 2.0's layout. |
| `make GRADE=reacquire timing-reports`, and the same with `156_reacquire` and `4sram_reacquire` | Per-mode timing reports at both corners from each release's views, with their excerpts in `runs/`. |

The document Building cuyahoga-ifc, in `doc/`, lists every make target
and each check of `make ci`. `build/` is a scratch folder, and nothing in
it is committed.

## Where things are

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, integration notes, release notes, the make targets, design review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tests/cases/` | Bit-exact reference model, and the cases it generates for the bench |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Unit testbenches, the clock controller simulation, and the project's own checks |
| `sdc/` | Constraints by mode |
| `flow/` | Layout flow, one Tcl script per stage |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `eco/` | RTL and bench patches of releases 1.2 and 1.4.1, and of the reacquire mend |
| `derivative/` | RTL and bench patches of release 2.0 |
| `signoff/` | Sign-off configurations of each release and of the spare trial, and the specification's limits |
| `runs/` | Run table and run records |
