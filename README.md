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

## Targets and results

All figures below come from the clean rebuild of commit 066d1d3 and its
sign-off run (`runs/signoff_2.rst`), and from `make layout-checks` on the
same layout. `make signoff` in a fresh clone of commit ff8c791 rebuilt the
identical layout and gave **SIGNOFF PASS** with all 30 checks that apply,
lock and record included, and every project check passed
(`runs/signoff_3.rst`). The
slow corner is 1.08 V, 125 C; the fast corner 1.32 V, -40 C; 5% OCV.

| Target | Limit | Measured |
|---|---|---|
| Setup, slow corner with OCV, func / capture / shift | slack >= 0 | 0.635 / 0.635 / 1.396 ns |
| Hold, slow and fast corners, all modes | slack >= 0 | 0.057 ns worst (shift, fast) |
| Uncertainty | setup 3% of each period, hold 50 ps | in `sdc/clocks.tcl`; sign-off's sdc check passes |
| Insertion delay, clk_core, func and capture, incl. controller | <= 2.7 ns | 2.153 ns (slow, late derate) |
| Insertion delay, clk_adc, func and capture, incl. controller | <= 2.7 ns | 1.389 ns (slow, late derate) |
| Skew within each domain, every mode | <= 0.6 ns | 0.443 ns worst (clk_core, and clk_scan in shift) |
| Converter inputs after clk_adc | 0.5 ns min, 4.0 ns max | constrained and met (slack, sdc checks) |
| Demodulator output delay; error input | 3.2 ns; 0.5 ns min, 3.6 ns max | constrained and met |
| Ring in and out | 22 ns | constrained and met (40% of clk_scan in test modes) |
| Weight loop, error pins to weight register | <= 5 clk_core cycles | 4 edges (`tests/weight_loop_depth.py`) |
| Utilization of the final layout | 53% | 52.78% |
| Outline | 1.5:1 | 1808.64 x 1205.82 um die, 1.500:1 |
| Pin sides | converter west, demodulator east, ring and test north | all 134 port bits on their edge |
| Routing layers | Metal1 to TopMetal1, no TopMetal2 | 0 um on TopMetal2 |
| Static IR drop, each rail | <= 2% | 0.088% (VSS), 0.079% (VDD), fed every 200 um |
| Sustained output rate | >= 99.9 MS/s | 99.998 MS/s |
| Scan | full scan, 8 balanced chains | 5,893 scan flops in 8 chains of 736 and 737; the clock controllers' 10 flops are the only plain flops |
| Clock controller simulation | 2 pulses, no short pulse | pass (`runs/controller_sim.txt`) |
| DRC; LVS; router | clean | 0 markers; clean; 0 violations |
| Size | about 32,000 placed cells (estimate) | 32,982 synthesized, 39,368 placed, L = 2 (`runs/lane_count.rst`) |

## Status

Signed off: `make signoff` on a clean clone of commit ff8c791 gave SIGNOFF
PASS, and the project's own checks on its final layout passed. The outline
derived at RTL freeze and the 53% utilization are held by sign-off goals. RTL freeze is declared at
commit 6802f96, the last change to `rtl/`; any later functional change
goes in as an ECO.

Open or weak points, each with its record:

- The specification's limits plan 64,000 cells, twice the statement of
  work's 32,000; this stands as an own row in `signoff/pending`, since the
  locked file can't be changed here.
- The placed count (39,368) lies above the 32,000 estimate even at the
  smallest lane count, because every scan flop without a reset needs a tie
  cell on IHP and repair adds buffers (`runs/lane_count.rst`).
- Four mutants of the general draw survive, one fewer than the bar allows
  to fail it; why no port-level test reaches them is in `runs/signoff_2.rst`.
- The bench's twelve runs take 30 to 45 s together, depending on load,
  against the sign-off command's 40 s.
- DRC ran without the density rules, since no metal fill is drawn. The IR
  drop rests on assumed chip TopMetal2 straps every 200 um
  (`doc/integration.rst`), which the chip integrator must confirm.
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
| `make synth`, `make place`, `make final` | Synthesis, and the layout flow to detailed placement or detailed routing. Each stage is redone only when the content of its inputs changes. |
| `make gds views` | The merged GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF per corner, SDC) in `build/views/`. |
| `make signoff` | Rebuilds everything to GDS from a clean checkout, runs the whole sign-off, and runs the project's own checks on the final layout. |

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
| `signoff/` | Sign-off configuration, the specification's limits, pending items |
| `runs/` | Run table and run records |
