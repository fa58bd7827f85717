# cuyahoga-ifc

cuyahoga-ifc is the two-branch IF space-diversity combiner of a long-haul
microwave backhaul receiver, in IHP SG13G2. It takes the main and diversity
branches from the converter interface as 12-bit I/Q at 100 MS/s on clk_adc,
delays each through a bulk-delay SRAM buffer into the 140 MHz clk_core
domain, aligns the diversity branch to a 1/256 sample with a cubic Farrow
filter, cophases it with an LMS-adapted complex weight and adds it to the
main branch. The sum leaves for the demodulator as 16-bit I/Q. A correlator
bank finds the differential delay by a sweep of +/-128 lags and then tracks
it with early and late correlators; a supervisor freezes both loops in a
fade. Settings and status are reached over a serial register ring. The block
is one flat level, `cuyahoga_ifc`, with six SRAM macros, four clocks and
three modes (func, shift, capture).

![Placed layout: bulk-delay macros in the west corners, snapshot pairs in the east corners, pins by edge](doc/layout.png)

## Release 1.0

This is release 1.0 of the block for chip integration. Every figure below
comes from `make signoff` and `signoff run signoff/cuyahoga_ifc.toml
--release` in a fresh clone of commit 744abd3 with an empty build folder
(`runs/signoff_4.rst`): both gave **SIGNOFF PASS**, and every project check
on the final layout passed. Later commits change only documents and run
records. The port rows quote the per-mode timing reports
of the same build (`runs/timing_func.txt`, `runs/timing_shift.txt`,
`runs/timing_capture.txt`). The slow corner is 1.08 V, 125 C; the fast
corner 1.32 V, -40 C; 5% OCV.

## Targets and results

| Target | Limit | Measured |
|---|---|---|
| Setup, slow corner with OCV, func / capture / shift | slack >= 0 | 0.635 / 0.635 / 1.396 ns |
| Hold, slow and fast corners, all modes | slack >= 0 | 0.057 ns worst (shift, fast) |
| Uncertainty | setup 3% of each period, hold 50 ps | in `sdc/clocks.tcl`; sign-off's sdc check passes |
| Insertion delay, clk_core, func and capture, incl. controller | <= 2.7 ns | 2.206 ns (slow, late derate) |
| Insertion delay, clk_adc, func and capture, incl. controller | <= 2.7 ns | 1.409 ns (slow, late derate) |
| Skew within each domain, every mode | <= 0.6 ns | 0.435 ns worst (clk_core, and clk_scan in shift) |
| Converter inputs after clk_adc, func and capture | 0.5 ns min, 4.0 ns max | setup slack 4.057 ns, hold slack 0.589 ns |
| Demodulator error input, func and capture | 0.5 ns min, 3.6 ns max | setup slack 0.886 ns, hold slack 0.587 ns |
| Demodulator output delay, func and capture | 3.2 ns | setup slack 0.918 ns, hold slack 0.196 ns |
| Ring in and out | 22 ns in func, 40% of clk_scan in shift and capture | func: setup slack 15.885 ns, hold slack 0.137 ns; test modes: 10.380 and 0.084 ns |
| Scan in and out, every mode | 40% of clk_scan | setup slack 3.717 ns, hold slack 0.200 ns |
| Weight loop, error pins to weight register | <= 5 clk_core cycles | 4 edges (`tests/weight_loop_depth.py`) |
| Utilization of the final layout | 53% | 52.78% |
| Outline | 1.5:1 | 1808.64 x 1205.82 um die, 1.4999:1, 2,180,894 um2 |
| Pin sides | converter west, demodulator east, ring and test north | all 134 port bits on their edge |
| Routing layers | Metal1 to TopMetal1, no TopMetal2 | 0 um on TopMetal2 |
| Static IR drop, each rail | <= 2% | 0.088% worst rail, fed every 200 um |
| Sustained output rate | >= 99.9 MS/s | 99.998 MS/s |
| Scan | full scan, 8 balanced chains | 5,893 scan flops in 8 chains of 736 and 737; the clock controllers' 10 flops are the only plain flops |
| Clock controller simulation | 2 pulses, no short pulse | pass (`runs/controller_sim.txt`) |
| DRC; LVS; router | clean | 0 markers; clean; 0 violations |
| Size | planned 39,368 routed cells at L = 2 | 32,982 synthesized, 39,368 routed (`runs/cell_origins.txt`) |

Each port row gives the worst slack over both corners and the modes that
it names, from the per-mode reports. In shift every data port is held to
40% of the clk_scan period instead, and those slacks are in
`runs/timing_shift.txt`. The reports time a path to an output port from
another clock arrival at its reference register than sign-off does, so
those paths read up to 208 ps less slack there (`tools/README.rst`); the
worst slack of each mode and corner agrees with sign-off's within 2 ps.

## Status

Closed: every target of the specification is met and signed off at release
1.0, `signoff/pending` holds no row, the ECO stage runs after detailed
routing in every build (on this layout it found nothing to repair and left
the layout unchanged, `runs/eco_stage.rst`), and the hand-off views include
an SDC for each mode. RTL freeze is at commit 6802f96, the last change to
`rtl/`; any later functional change goes in as an ECO.

Open or weak points, each with its record:

- Three mutants of the general draw survive (27 of 30 caught, 26
  needed) and one of the control draw (19 of 20). They are the cancel of
  a sweep's last magnitude, which moves by one core cycle a boundary at
  which the specification allows either outcome, a clock gate of the
  weight-history bank, and two changes to the reader's clear and reset that show
  only on dem_out_i and dem_out_q while dem_out_valid is low. The reasons
  come from reading the RTL and from aimed runs, not from a proof
  (`runs/signoff_4.rst`).
- The bench found that the first snapshot after the start of acquisition
  can begin one output later than the specification gave. The RTL is
  frozen and unchanged; the specification now states the RTL's rule, and
  the bench checks both cases (`runs/bench_time.rst`).
- The bench's twelve runs take 25 to 36 s together, depending on the
  load, and 33.6 s inside the release's make signoff, against an aim of
  about 25 s (`runs/bench_time.rst`).
- The size is 39,368 routed cells against the first estimate of about
  32,000. The SRAMs' constant pins take one tie cell each, 862 in all,
  where about 610 would serve the whole block (the specification,
  section Size).
- DRC ran without the density rules, since the block carries no metal
  fill, and the SRAM macros are black boxes to DRC and LVS. The IR drop
  rests on assumed chip TopMetal2 straps every 200 um, which the chip
  integrator must confirm (integration notes, section Supplies and IR drop).
- Power (57.8 mW) comes from a simulation without cell delays, so glitch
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
| `make ci` | The test command: bench, coverage and mutants through the sign-off command, synthesis, equivalence, the flow through placement, equivalence of the placed netlist, the constraints on the placed layout (`signoff run --early`), the floorplan and scan check, and the four-state reset check. It ends with a line of checks passed and failed. |
| `make synth`, `make place`, `make final` | Synthesis, and the layout flow to detailed placement or to the ECO round after detailed routing. Each stage is redone only when the content of its inputs changes. |
| `make gds views` | The merged GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode) in `build/views/`. |
| `make timing-reports` | A timing report for each mode at the slow and fast corners from the views, in `build/reports/`, and their excerpts in `runs/`. |
| `make signoff` | Rebuilds everything to GDS from a clean checkout, runs the whole sign-off, runs the project's own checks on the final layout, and writes the cells by class. |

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
| `signoff/` | Sign-off configuration and the specification's limits |
| `runs/` | Run table and run records |
