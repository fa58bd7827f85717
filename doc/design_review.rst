==========================
cuyahoga-ifc design review
==========================

The plan was reviewed before design work began, against the statement of
work alone, by working concrete cases through it. Findings R1 to R12 come
from that review, each with the failing case that was shown on the plan. A
second review of the fixed plan named C1 to C4 with their fixes, and their
failing cases are written here from those fixes. The plan was corrected for
all sixteen, and the specification holds the corrected design.

A testbench run is a run of tb/cuyahoga_ifc_tb.sv selected by
``+test=NAME``, as the bench section of design.json lists them. The model
cases are the reference model's cases in tests/cases. The scripts named
are in tests/ and run on the routed layout in make layout-checks.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Diversity 37.5 samples late. The early branch (main) was delayed by
       37 and the diversity branch by 0.5, so the streams left one sample
       apart and the loop's slope was reversed.
     - serious
     - tau is the delay added to the diversity branch, split by floor:
       Dd - Dm = floor(tau) and mu = tau - floor(tau).
     - testbench run datapath (model cases tau_plus_37_5 and
       tau_minus_37_5), testbench run workload (diversity 37.5 samples
       late)
   * - R2
     - tau dithers around 0. Dm switched between 0 and 1 at each crossing,
       so the demodulator's input slipped a whole sample.
     - serious
     - Dm is set at confirmation to max(0, p) + 8 and held through
       tracking. Only Dd follows tau, and Dd leaving 0 to 240 restarts
       acquisition.
     - testbench run track (tau dithered around 0 and around -5, Dd driven
       below 0)
   * - R3
     - tau steps from 37 + 255/256 to 38. The same entry was read again and
       the repeated sample entered the taps. The reverse step skipped a
       sample.
     - serious
     - The step is applied in the tap register with the new fraction. The
       taps hold on +1 and take two samples on -1, using a spare cycle.
     - testbench run ramp
   * - R4
     - At L = 3 the last pass needs diversity sample 512, whose word address
       wraps to 0.
     - minor
     - Lanes beyond +128 are masked in the peak search, and word addresses
       stop at 255.
     - testbench run acquire_edges (peaks at +128 and -128, and at L = 2
       the lane at +129 masked)
   * - R5
     - rst_adc_n alone at a count of 341. The fall to 0 read in clk_core as
       171 new samples, stale outputs left, and the reader could meet the
       writer on one 2P entry.
     - serious
     - rst_adc_n enters clk_core through a synchronizer and clears the
       reader, no output leaves until the counts cover the delay, and after
       a clk_core reset the reader loads its index from the first
       synchronized count.
     - testbench runs resets, resets_sweep and resets_together
   * - R6
     - Two ring writes, then rst_core_n alone. The core returned to its
       defaults and no transfer followed, so the core ran with settings that
       differed from the ring's readback.
     - serious
     - Each side's handshake flops are cleared by the other side's reset
       through a synchronizer, and the whole bank is sent again once both
       resets have released.
     - testbench runs resets and resets_sweep (writes, each reset alone,
       readback and the core following the written values)
   * - R7
     - scan_en changes 0.1 ns after a clk_scan edge. The combinational mux
       select cut a 0.1 ns pulse into part of the tree, or added an edge.
     - serious
     - The pulse gate is held closed while scan_en is high, and the test
       protocol holds clk_scan low for one scan period around each change
       of scan_en.
     - tests/controller/run.sh
   * - R8
     - The controller's own flops stitched into a chain shift at the wrong
       rate, and clocked from the controller's output they stop their own
       clock.
     - serious
     - These five flops per controller are not scan flops, run on the raw
       fast clock and are cleared while scan_en is high. They are the only
       exception to full scan.
     - tests/floorplan_check.tcl (scan flops and chains),
       tests/scan_shift.sh (every chain)
   * - R9
     - 702.8 + 100 + 416.6 + 40 + 416.6 = 1,676 um of north macro row
       against a 1,650 um die.
     - serious
     - The two macros of a snapshot pair stand 10 um apart, and the outline
       is derived from the measured area. Release 1.1's 1749.12 um core
       leaves a 203 um channel in the north row (release 1.0's 1788.48 um
       core, 242 um), so the pairs lie flat.
     - tests/floorplan_check.tcl (macro positions, orientations, channels,
       pin sides)
   * - R10
     - In shift and capture the ring flops run on clk_scan (20 ns), where
       the 22 ns ring budget left about -1.9 ns of slack in and -4 ns out.
     - serious
     - In test modes the ring ports are held to 40% of the scan period,
       like the test ports, and the limits say so.
     - sign-off timing in shift and capture
   * - R11
     - The controller's mux and gate take 0.43 to 0.56 ns at the slow
       corner, and a gate inside the tree adds 0.29 ns, for 2.75 to 2.89 ns
       against 2.7 ns.
     - serious
     - clk_core runs on a trunk from its controller to an H of four taps,
       with leaf trees below them. Every functional clock gate drives one
       leaf buffer, because the kit's scan clock gate alone gives eight
       flops an edge slower than the 150 ps clock slew limit. Insertion is measured at every corner
       with the late derate: at most 2.22 ns on clk_core and 1.25 ns on
       clk_adc in release 1.1 (runs/signoff_5.rst), 2.21 and 1.41 ns in
       release 1.0.
     - tests/clock_insertion.tcl in func and capture
   * - R12
     - In shift clk_scan reached flops through the clk_core tree (about
       2.3 ns), the ring mux (about 1.0 ns) and the clk_adc controller
       (about 1.7 ns), a spread of 1.3 to 1.5 ns against 0.6 ns.
     - serious
     - The test-only clk_scan legs to the three muxes get delay cells up to
       the latest tree, and the controllers' own flops get delay cells up to
       their tree. The skew of clk_scan in shift is 0.247 ns in release 1.1
       (runs/signoff_5.rst), 0.435 ns in release 1.0.
     - tests/clock_insertion.tcl in shift, sign-off timing in shift and
       capture
   * - C1
     - A gap in adc_div_valid alone. With a write count per branch, the
       diversity count fell behind the main count, and the reader paired
       samples that were the length of the gap apart from then on.
     - serious
     - One write counter serves both buffers. A slot is written to both
       when either valid is high, and the branch without a sample writes
       zero.
     - testbench run datapath (one-sided valid gaps at the full rate)
   * - C2
     - A reset of one domain cleared running flops of another domain
       asynchronously, so their release was not timed against their own
       clock. With a two-flop count synchronizer, a restarted count could
       reach the reader as its clear released.
     - serious
     - A foreign reset passes a two-flop synchronizer and is applied as a
       synchronous clear. The Gray count passes four flops, two more than
       the reset, so the reader is cleared before a restarted count
       arrives.
     - testbench runs resets, resets_sweep (reset edges swept over a
       transfer) and resets_together
   * - C3
     - The sign of the slicer error was not stated. A demodulator that
       returns received minus decision drives the weight away from its
       optimum.
     - serious
     - dem_err is decision minus received, stated at the port, and
       CONTROL.err_negate inverts it.
     - testbench run weight (err_negate), testbench run workload (LMS
       convergence with decision minus received)
   * - C4
     - Reacquisition from tracking. Snapshots taken behind the Farrow
       filter with the old Dd and fraction, or left from before the
       restart, measured the peak against the old delays, while the
       confirmation rule assumes Dd = Dm.
     - serious
     - When acquisition starts, Dd is set equal to Dm and mu to 0, older
       snapshots are discarded, and snapshots are taken ahead of the
       Farrow filter. The move of Dd is a tap reload, so the combined
       stream goes on.
     - testbench run acquire (reacquire in TRACK, DELAY_DIV equal to
       DELAY_MAIN), testbench run track (main stream checked across the
       restart when Dd leaves its range)

The second review gave no severities. Those of C1 to C4 are the project's
own reading, since each gives a wrong output or a wrong lock in normal
operation.

The measured figures of R9, R11 and R12 are those of the specification,
under Floorplan and budgets.

Release 1.3 adds a grade with clk_core at 6.4 ns (156.25 MHz), and its
plan went through the same review, with every budget of the grade
recomputed from the kit's Liberty. The review found no serious fault and
the two minor findings G1 and G2 below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Clock-gate enable budget too generous. A leaf sg13g2_slgcp_1 that
       drives eight scan flops takes 0.29 ns from CLK to GCLK and needs
       0.20 ns of GATE setup, so the enable path has
       6.4 - 0.192 - 0.20 - 0.29 = 5.72 ns, not the 6.11 ns that the
       period less the gate's arrival gives.
     - minor
     - The budget table of the grade gives the worked formula, and each
       gate's starting slack is its release 1.2 slack less 0.72 ns.
     - The inner path table of runs/timing_156_func.txt,
       timing_156_capture.txt and timing_156_shift.txt (worst clock-gate
       enable of each mode), compared with release 1.2's in the
       specification, section Clock-gate enables
   * - G2
     - Nothing held the area cap or the crossing bound. The 3% cap comes
       from release 1.2's measured cell area, which no limit of the
       specification carries, so a grade at 730,000 um2 would have passed.
       A crossing bound left at 7.142 ns would also have passed.
     - minor
     - The grade's sign-off configuration has a goal of at most
       706,200 um2 on cell_area_um2, and the grade's constraints derive
       the crossing bound from the clk_core period.
     - The goals check of the grade's sign-off, and its exceptions
       record, which shows the 6.4 ns bound (runs/release_1p3.rst)

Releases 1.4 and 1.4.1 add spare cells to the release 1.2 layout and then
change the function in metal only on them. Their plan went through the
same review, which worked the spares' sites, names, flops and the reset
sweep of the new bench through the layout, the sign-off configurations
and the clocks. It found four serious faults and the minor points of S5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spares on fill sites short release 1.2's wires. Release 1.2 was
       filled before detailed routing, so signal wires and vias on Metal1
       and Via1 cross its fill. A spare on such a site puts its Metal1 on
       a wire, and routing its ties either shorts or reroutes function
       nets, which nothing in the spares configuration would show.
     - serious
     - Spares go only on sites where no other net has a Metal1 or Via1
       shape, found by query, and where each pin has a free Metal2 track
       above it. The tie nets are routed in a session of their own with
       every other net held as special wiring, and only their wires are
       copied into the layout. The frozen layers list names every
       wiring and via layer, with spare_* excepted.
     - The spares configuration's frozen check, and its nets_rerouted
       figure, which counts the tie nets alone (runs/release_1p4.rst)
   * - S2
     - Spare exceptions in the wrong check. Entries for spares under
       [[allow]] in the structure checks match nothing that the check
       reports, and an entry that matches nothing fails. The added spare
       flops meanwhile fail frozen's clock_tree and placement items.
     - serious
     - No structure entry. The spares configuration's [frozen] table has
       except = ["spare_*"] with its reason.
     - The structure and frozen checks of the spares configuration
       (runs/release_1p4.rst)
   * - S3
     - A spare flop that cannot be used. A later fix that wires a spare
       flop to a clk_core leaf fails frozen's clock_tree item in the
       metal configuration, a leaf of eight sinks breaks the fanout limit
       of 8, and a flop outside the chains fails the project's scan
       check. A trial of the unused flop alone shows none of this, and
       the flops take about a third of the area cap.
     - serious
     - The one-island trial also wires the flop in as a metal change
       would (a clk_core leaf of six sinks, a scan enable net of three,
       spliced into one of the shortest chains, which becomes 737 flops
       long) and signs that copy off under a metal-only configuration
       with spare_* excepted. The scan check takes a spare flop whose
       clock is still tied as unused, and any other spare flop must be
       chained.
     - The trial's record (runs/spare_trial.rst)
   * - S4
     - The reset sweep reaches two of the five converter phases. clk_core
       at 7.142 ns and clk_adc at 10 ns repeat their relative phase every
       50 ns, so a converter's first sample can fall at five phases to the
       core clock. A converter reset moved over one clk_core period is
       released on at most two clk_adc edges.
     - serious
     - The acquire run releases the converter reset on each of the five
       clk_adc edges in a 50 ns window, checks that the five phases fall
       in five different fifths of the core period, and checks the start
       at output 9 at each.
     - The patched bench's acquire run on release 1.4.1, and its failure
       on release 1.2's RTL at 4 of 5 phases (make ci-first-snapshot-miss,
       runs/release_1p4p1.rst)
   * - S5
     - Minor points. The one-island trial needs sign-off's logic, gatesim
       and timing groups, since gate simulation and timing also meet tied
       clock pins and shared ties. The distance is measured along rows
       and columns, about 200 um, and the area cap is 1% of 685,649 um2,
       6,856 um2. The metal stage must judge its start against the
       released release 1.4 DEF, not against a rebuild.
     - minor
     - The trial runs those three groups. tests/spare_distance.py measures
       Manhattan distance between cell centres for each spare type, with a
       limit of 200 um. The spare stage reports the islands' area against
       the cap. flow/release_1p4.sha256 holds the released DEF's sha256,
       and the metal stage stops on any other start.
     - runs/spare_trial.rst, runs/release_1p4.rst, and make
       metal-start-check in make signoff

Four-SRAM derivative, release 2.0
=================================

Release 2.0 keeps each branch's snapshot ping-pong in one 512-word macro.
Its plan went through the same review, which read the plan's release 2.0
section with the released project, the kit's SRAM datasheets, Liberty and
models, and sign-off's help on timing, logic and closing. Every budget of
the section was recomputed. The read over two cycles, the hold check at
the fast corner, the one-word wait where a read and a write meet, the
swap, discard and single-domain resets, the north row and the die
derivation held. The review found three serious faults, D1 to D3, and the
minor points of D4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The two-cycle read is a one-cycle path in capture. A scan load sets
       a read enable and the first stage of its load flag at once, so the
       first capture pulse starts a read and the second loads the read
       register one clk_core period later. Capture times clk_core at
       7.142 ns, where a one-cycle read has -0.09 to -0.24 ns at the slow
       corner, so the multicycle path is either untrue in capture or
       fails setup there.
     - serious
     - The wrapper holds the snapshot macros' A_MEN low in shift and
       capture by a gate on test_mode, which case analysis reaches. No
       test pulse starts an access, A_DOUT keeps its value, and the path
       holds in every mode. The specification states that the read
       registers are therefore not tested at speed.
     - The RTL assertion that no snapshot macro is accessed in test mode,
       and sign-off's timing and exceptions checks in capture
       (signoff/cuyahoga_ifc_4sram.toml)
   * - D2
     - Bench checks that reach inside the design. The checks of the read
       cadence, of write-through and of the load two cycles after a read
       need the macro pins, which the ports do not show, and sign-off's
       bench may not reach inside the design. The patched bench would
       have failed the design check in CI on its first landing.
     - serious
     - The checks are assertions in the RTL of the snapshot unit, beside
       the macro pins, which fail every RTL run of the bench when they
       fire, and the bench stays at the ports. A unit testbench of the
       snapshot unit with the correlator bank sees each assertion fail on
       a broken copy.
     - The derivative's ``signoff run --only design,bench`` in CI, and
       the unit testbench with its broken copies
       (tests/snapshot_assertions.sh)
   * - D3
     - Release 1.4's island grid cannot meet both the distance and the
       area cap. On the derivative's core the 191.34 um tall snapshot
       macros cover four grid points beside their pin edges, which leaves
       33 islands, and a read register just outside a snapshot macro's
       halo lies about 300 um from the nearest island, against the target
       of 200 um. Moving the four points out gives 37 islands of
       188.70 um2, 6,982 um2, over the cap of 1%.
     - serious
     - The derivative has its own grid and mix, derived in the
       specification from its core and macros. A point that falls on a
       macro is moved beside the macro's pin edge, and both the cap and
       the distance are met.
     - tests/spare_distance.py on the derivative's layout, and its
       failure on a copy with one island left out
   * - D4
     - Minor points. A write that leaves A_DOUT unchanged rests on the
       kit's behavioural model and the datasheet's operation table, which
       the unconditional Liberty arc cannot show, and the released
       wrapper drives A_REN high in idle cycles. The floorplan stage sizes
       the outline from a netlist without spares. The spare distance
       check and its test cases named the 256-word macro's size. Spares
       made before the scan stitch would join chains and move their
       inputs to shared ties. The sweep reads the diversity macro in two
       successive cycles at every pass boundary, so the idle cycle is
       needed at each. The power feed points were written for the
       block's die.
     - minor
     - The specification states the output hold as a modelling
       assumption, and defines a read as A_MEN and A_REN high with A_WEN
       low. The floorplan stage adds the islands' area before dividing by
       53%. The distance check reads macro sizes from the LEF. The
       islands are made after the scan stitch. The correlator bank leaves
       an idle cycle between every two passes, 128 a sweep at L = 2. The
       derivative's feed points are written for its own die.
     - The specification, sections Memories of the derivative and
       Snapshot read timing. The derivative's die area goal in its
       sign-off. tests/spare_distance.py on the derivative's layout. The
       project's scan checks on that layout (tests/floorplan_check.tcl,
       tests/scan_shift.sh). The assertion that reads of one macro are a
       cycle apart, and the sweep of 33,295 cycles in the correlator
       bank's unit testbench. Sign-off's IR drop check on the
       derivative's feed points.

Clock-tree recovery, release 2.1
================================

Release 2.1 lays out release 2.0's netlist again to bring its clk_core
tree back to the block's size. Its plan went through the same review. One
reviewer read the plan's release 2.1 section with release 2.0's release
notes and run record, the clock reports of releases 2.0 and 1.4.1, the
tree, placement, scan and spare stages and their settings, the
derivative's sign-off configuration and locked limits, the integration
notes, and sign-off's help on the frozen table and its checks. The review
found five serious faults, T1 to T5. It found the power goal of 0.5 mW
measurable, at 2.6 times the build-to-build spread of 0.19 mW and below
release 2.0's excess of 0.756 mW. The hold floor, the locked outline, the
multicycle path of the snapshot read, the test modes and the clocks of
the spare flops were found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A fix in the derivative's settings moves release 2.0.
       ``make GRADE=4sram`` reads the derivative's settings file and
       builds release 2.0 in its own folder. A fix made there moves
       release 2.0's final DEF off 6aa4426b..., and a release 2.1 built
       in that folder overwrites its own frozen start.
     - serious
     - Release 2.1 has its own settings file, which reads release 2.0's
       and adds two settings, and its own grade and build folder. A
       shared stage changes only under a setting that release 2.1 alone
       sets. Every session of release 2.1 checks release 2.0's final DEF
       against flow/release_2p0.sha256 and stops on any other.
     - make signoff, which rebuilds the six earlier final DEFs byte for
       byte, and ``make GRADE=4sram_recovery recovery-start-check``
   * - T2
     - The drop-in held neither the clock arrivals nor the slack. The
       integration notes have the chip deliver clk_core to the
       demodulator at the block's mean insertion, which in release 2.0 is
       1.886 to 2.090 ns at the slow corner and 0.783 to 0.913 ns at the
       fast one, and the slow range moved by about 0.1 ns between releases
       1.4.1 and 2.0. The plan bounded only the 2.7 ns limit. Its slack
       tolerance of 20 ps, with an escape clause, was smaller than the
       build-to-build spread (0.255, 0.338 and 0.192 ns) and let any
       loss pass.
     - serious
     - The mean arrival of clk_core and clk_adc in func at the slow and
       fast corners must lie within 50 ps of release 2.0's, trimmed at
       the trunk (core_trunk_span). Worst setup in func and capture at
       the slow corner must be at least 0.150 ns and worst hold at least
       0.050 ns, with no escape.
     - The project's clock report and clock insertion tables, and
       sign-off's timing on release 2.1's final layout, with the goals in
       signoff/cuyahoga_ifc_4sram_recovery.toml
   * - T3
     - Re-placement restitches the scan chains, and nothing keeps the
       netlist. A fix at placement runs the scan stitch again, which
       orders the flops by location, so the chain order and lockup
       latches change and the chip's test patterns must be generated
       again. The frozen table kept no logic, and equivalence runs with
       scan_en at 0, so nothing checked that the layout still held
       release 2.0's netlist.
     - serious
     - Release 2.1 starts from release 2.0's final netlist with its
       buffers taken out, so the chains and lockup latches come with it
       and no stitch runs. Every repair keeps the logic (keep_logic), and
       the frozen table keeps logic as well as ports, pins, pin order and
       outline.
     - Sign-off's frozen check (keep logic, ports, pins, pin_order,
       outline), and the scan chains of the floorplan check
       (tests/floorplan_check.tcl). A first build that placed the
       synthesized netlist again failed the frozen check on logic, since
       its repairs rebuilt other cones than release 2.0's (run record of
       release 2.1, build A1).
   * - T4
     - The tree-cell goal was tighter than the block's own tree. 1.15
       times 817 is 939.55, so the cap read as 939 where the plan said
       940, and release 1.4.1, the reference, stands at 939/813 = 1.155
       and would have failed it.
     - serious
     - One integer, at most 944 clk_core tree cells, which is release
       1.4.1's ratio at release 2.0's floor of 817, read from the cells
       column of the clock report on the final layout.
     - The clock report of release 2.1
       (runs/clock_tree_4sram_recovery.txt)
   * - T5
     - The branch where no fix is found left make signoff failing. The
       plan added a seventh configuration to make signoff while allowing
       that release 2.1 might not be made, so its checks would fail
       without a layout and hold back the signed-off state of releases
       1.1 to 2.0. It also named the smaller die as a suspect while the
       die was frozen.
     - serious
     - The configuration and the make target are added only once a
       trial meets the goals. If the cause lies outside what release 2.1
       may change, or no fix reaches the goals, the record says why, the
       README's open point on release 2.0's tree names the traced cause,
       and nothing is added to make signoff or the pending list.
     - The run record of release 2.1 (runs/release_2p1.rst). On release
       2.0's placement the tree builder drove the clusters of three of
       the four clk_core taps with drive-2 buffers of five or six sinks,
       584 leaf buffers in all, where release 1.4.1's layout and release
       2.0's fourth tap get drive-4 buffers of seven or eight (454 in
       release 1.4.1). A trial each ruled out register density, row
       fill, the spare islands, the span split of gate leaves, timing,
       the skew limit and tree balancing, and placement with the read
       registers free gives 447 to 454 leaves. The configuration and
       target were added only once a trial met the goals at the tree and
       at global route.

Reacquire mend, releases 1.4.2, 1.3.1 and 2.1.1
===============================================

Releases 1.4.2, 1.3.1 and 2.1.1 mend a reacquire command in the bank that
ends IDLE on the layouts of releases 1.4.1, 1.3 and 2.1. The mend was
reviewed after it had been built and signed off in the working tree. One
reviewer read the plan's section on the mend, the RTL and bench patches,
the supervisor, the edit script and its make rules, the rules of the
specification and the interface that it must meet, and the run record,
and ran short simulations of its own. The review found no fault in the
function: a command in each state, ring and core resets swept across a
transfer, the first bank after a core reset, two banks close together,
the crossings, scan and the edits as applied to the three netlists all
held. It found one medium fault and two low ones.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A netlist with a buffer on the toggle's output in front of both
       its next-state XOR and the supervisor's compare. The buffer lies in
       the next-state logic, so its pins stay, and only toggle_seen's D
       moves. The compare then reads the register while the copy follows
       the next state, and every command is lost. The edit script wrote
       this one edit without an error. None of the three released
       netlists has that shape.
     - medium
     - The edit script stops where a next-state cell that reads the
       toggle drives a pin outside that logic other than the register's
       D, and where the register's Q_N is in use.
     - make fix-edit-check on each mended release, in its make signoff:
       a damaged copy of the start (tests/cases/damage_reacquire.tcl)
       stops the script with "which reads the toggle, also drives". The
       earlier script took the same copy with one edit. Sign-off's
       equivalence on each layout.
   * - R2
     - The bench's cancel_sweep aims its reacquire commands with
       REACQUIRE_CYCLES = 6, measured before the mend. On the mended RTL a
       command acts one cycle earlier, so the trial aimed 3 cycles after
       the end of the sweep lands 2 after it, within the margin but off
       its aim.
     - low
     - eco/reacquire_bench.patch sets REACQUIRE_CYCLES = 5.
     - cancel_sweep on the mended RTL of all three releases: the
       commands aimed 3 cycles before and after the end land at -2 to -3
       and +2 to +4 and straddle it (runs/release_reacquire.rst).
   * - R3
     - The frozen tables' reasons spoke of two rerouted nets in every
       release, where release 1.4.2 reroutes 5 and gives the command's
       wire to a spare buffer, and release 2.1.1 reroutes 27.
     - low
     - Each configuration's reason names what its release changes.
     - The configurations themselves.
