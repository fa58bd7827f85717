Release 1.3: the 156.25 MHz grade
=================================

Release 1.3 is the block with the function of release 1.2, closed with
clk_core at 6.4 ns on release 1.2's die, macro and pin positions
(specification, section Release 1.3, the 156.25 MHz grade). This record
gives the grade's first build, which met every target, and the checks
that it took. The clean-clone sign-off is in signoff_8.rst.

The first build
---------------

The build ran in the working tree of commit 4b074ea, where the flow was
given the grade's settings (flow/grade_156.tcl) and the block's scripts
gained the variables that those settings set. With the variables at the
block's values, make rebuilt the block's final DEF (46a30fbe...) and
release 1.2's ECO DEF (d14705f9...) byte for byte.

The grade's plan was carried out as it stood, in one build:

- Synthesis at 6.4 ns, with the late derate 5% above the constraints',
  met the clock by its layout estimate with 0.08 ns to spare
  (33,571 cells against 31,966 in release 1.2's wire-priced synthesis).
- The 21 error registers were fixed beside the east pins through global
  placement.
- Each macro's constant pins got ties of their own.
- The SRAM clk_core pins were delayed up to 0.25 ns before the earliest
  register.
- Setup repair ran where a path failed, and power recovery kept the
  block's 0.40 ns margin.

.. list-table:: Worst setup slack by stage, from the flow's own estimates
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Note
   * - Placement, before repair
     - -0.717
     - ideal clocks
     - setup repair on the failing paths
   * - Placement, after repair
     - 0.23
     - ideal clocks
     - 372 cells added, 561 resized
   * - Clock tree
     - 0.099
     - 0.10
     - no setup repair; hold repair 299 and 43 (shift) buffers
   * - Global route
     - 0.237
     - 0.10
     - power recovery undone: it gained no area above the 0.40 ns margin
   * - Detailed route, extracted
     - 0.148
     - 0.102
     - 11 cells of routed repair; the ECO stage found nothing
   * - Views, slow / fast corner
     - 0.088
     - 0.076
     - runs/timing_156_func.txt

Global routing left 2 tracks over the reduced capacity on 2 edges, with
no edge short of real tracks, and detailed routing ended with no
violation and no antenna fault.

The working tree's sign-off of this layout (``signoff run
signoff/cuyahoga_ifc_156.toml``, 45 min) passed 29 checks and failed one,
the record check, since runs/signoff.csv held no figures of the grade yet::

   PASS  slack        57 of 57 items passed, 154 s
   PASS  clocks       27 of 27 items passed, 291 s
   PASS  exceptions   3 of 3 items passed, 314 s
   PASS  drc          3 of 3 items passed, 2693 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL cuyahoga_ifc_156 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

A run with only the checks that give the main figures, and ``--record``,
then wrote 14 of the grade's rows into runs/signoff.csv, and a run of the
placement and goals checks with ``--record`` wrote die_aspect, the
fifteenth. Both were partial runs and signed nothing off.

Crossing bound and area cap
---------------------------

The crossing bound follows the period. Sign-off's record of the
exceptions in func at the slow corner
(build/grade_156/signoff/timing/func/slow_1p08V_125C/sta.tsv) reads::

   sdc	set_max_delay	-ignore_clock_latency	-from	clocks:clk_adc	-to	clocks:clk_core	6.400000
   sdc	set_max_delay	-ignore_clock_latency	-from	clocks:clk_ring	-to	clocks:clk_core	6.400000
   sdc	set_max_delay	-ignore_clock_latency	-from	ports:rst_adc_n ports:rst_core_n ports:rst_ring_n ports:test_capture_adc	6.400000

and its figure max_delays_ns is 26.4 (the 6.4 ns bound and the 20 ns
bound of the scan inputs), against 27.142 in release 1.2. The 27
exceptions all have their reasons and all match paths. The goal on
cell_area_um2 (at most 706,200 um2) passed at 689,510 um2, and the
utilization goal at 53.38%.

Paths by name
-------------

Slow corner, from the timing reports of the views, in ns:

.. list-table::
   :header-rows: 1

   * - Path
     - func
     - capture
     - shift
   * - Worst path of the mode
     - 0.088, u_supervisor.state[1] to
       u_correlator_bank.g_lane[1].u_lane.g_product_bank[4].bank[1]
     - 0.088, the same path
     - 1.818, rst_core_n to u_correlator_bank.stage_shift[1]
   * - SRAM read, u_bulk_div B_DOUT[7] to u_bulk_read.div_word[7]
     - 0.480
     - 0.480
     - 13.672
   * - Farrow filter, u_farrow.farrow_q[6] to u_combiner.product_iq[22]
     - 0.361
     - 0.361
     - 13.553
   * - Error input, dem_err_i[0] to u_weight_loop.error_i[9]
     - 0.302
     - 0.302
     - 9.102
   * - Clock-gate enable, u_supervisor.state[1] to a product bank gate of
       lane 0
     - 2.424
     - 2.424
     - 15.616

Release 1.2 at 7.142 ns read 1.056 ns on the SRAM read path and 0.649 ns
on the error input. At 6.4 ns these would have been about 0.34 and
-0.07 ns with nothing else changed. The advance of the macro clock gave
the read path about 0.14 ns more, and the error registers at the pins
gave the error input 0.37 ns.

Cells by origin
---------------

From runs/cell_origins_156.txt (routed cells, macros and fill aside):

.. list-table::
   :header-rows: 1

   * - Origin
     - Release 1.2
     - Grade
   * - Synthesis, left in the layout
     - 31,657 (release 1.1) and 37 of the ECO
     - 32,341
   * - Global placement's rebuffering
     - 2,910
     - 3,091
   * - Ties
     - 663
     - 707
   * - Placement's design and setup repair
     - 311 and 0
     - 355 and 372
   * - Clock tree cells (gate leaves, trunks, trees, delays)
     - 1,080
     - 1,040
   * - Hold buffers (after the tree, in shift, after global routing)
     - 524
     - 477
   * - Routed repair
     - 0
     - 11
   * - Total
     - 38,020, 685,649 um2
     - 38,545, 689,510 um2

The release 1.2 column is release 1.1's table (runs/cell_origins.txt)
with the ECO's 37 cells. The grade's total equals sign-off's count.
The first table of the grade counted six cells and 44 um2 more: the
routed repair refills the gaps that it opens with any spacer cell of the
kit, and took sg13g2_decap_4 in six of them, which the table counted as
logic and sign-off as fill. The table now leaves out every cell of class
CORE SPACER. The flow's own fill has no decap cells, because they can
break rule M1.b next to the rails; sign-off's DRC passed on these six.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Slow corner, func, late derate
     - Release 1.2
     - Grade
   * - clk_core insertion, latest sink
     - 2.216 ns
     - 2.130 ns
   * - clk_core spread, all sinks / registers
     - 0.230 / 0.230 ns
     - 0.395 / 0.197 ns
   * - clk_adc insertion and spread
     - 1.252 and 0.070 ns
     - 1.187 and 0.044 ns
   * - clk_scan in shift, spread
     - 0.247 ns
     - 0.395 ns (registers 0.224 ns)

Each clk_core macro pin, ahead of the earliest register (1.933 ns):
u_bulk_main B_CLK 0.198 ns, u_bulk_div B_CLK 0.098 ns, u_snap_main0
0.105 ns, u_snap_main1 0.146 ns, u_snap_div0 0.104 ns and u_snap_div1
0.125 ns. The tree builder hung every macro earlier than its target
(1.683 ns) would have delayed it to, so none got a delay cell.

The project's tree check first judged the whole clk_core tree against
the trees' 0.30 ns target and failed the grade at 0.395 ns. It now holds
the registers to 0.30 ns and the whole tree to 0.30 ns plus the advance
that the settings give. Run with the block's settings, which give no
advance, on the grade's layout, it fails as before::

   func     slow   clk_core    5188     1.735     2.130     0.395    pass    pass    FAIL  u_weight_loop.product_ii[21]$_DFF_P_/CLK
   CLOCK INSERTION FAIL: 1 figures over their limits in func

Power and IR drop
-----------------

At the typical corner on the workload: 57.868 mW, of which clock 11.669,
sequential 25.292, combinational 8.151 and macros 12.757 mW (release
1.2: 54.589 mW, 10.800, 23.241, 7.582 and 12.967 mW). Static IR drop
0.078% on the worst rail (0.94 mV), against 0.084% in release 1.2.

Other checks of the build
-------------------------

- make GRADE=156 layout-checks: the floorplan check against the block's
  placed layout (45 passed), the clock controller simulation at 6.4 ns
  (two pulses 6.400 ns apart in each of 18 captures, no level shorter
  than 3.2 ns), the scan shift through eight chains of 736 and 737
  flops, the four-state check, the weight loop depth (4 edges) and the
  clock insertion and skew in each mode all passed.
- The floorplan check rejects a copy with dem_err_i[0] moved by
  4.2 um, with ``FAIL reference pins: 134 ports, 134 in the reference,
  1 differ: dem_err_i[0] east Metal3 ...``.
- The controller bench, run with clk_core at 7.142 ns while its checks
  expect 6.4 ns, fails with ``FAIL ... core pulses 7.142 ns apart`` in
  each of its 18 captures.
- Mutants: 26 of 30 of the general draw and 19 of 20 of the control
  draw were caught, and both goals passed, the general one at exactly
  the 26 that it needs. The survivors are those of release 1.2 (6, 14,
  24 and 102) and one more, 28, which inverts bit 7
  of one weight-history entry's sample. At 7.142 ns the bench caught it.
  The frozen bench was not changed. The section Mutant 28 at 6.4 ns
  traces it.
- Nothing was tuned on the grade after this build, so a second or third
  attempt was not needed.

Mutant 28 at 6.4 ns
-------------------

Mutant 28 inverts bit 7 of the I sample stored in weight-history entry
11. Aimed runs of the bench's weight test (``+test=edges_weight``, seeds 1
and 2) at both periods, with the bit inverted by hand in a copy of the
weight loop and the loop's state printed, showed that the LMS
accumulator's saturation absorbs it at 6.4 ns. The programmed latency is
32 at both periods.

Entry 11 is read with a valid sample, a nonzero error and LMS running
only in the test's last part, which sends an error of 200 with every
output at step 6.

.. list-table::
   :header-rows: 1

   * - Weight test, last part
     - 7.142 ns
     - 6.4 ns
   * - Outputs sent with an error
     - 91
     - 400
   * - Reads of entry 11 with a valid sample and error, LMS running
     - 2
     - 5
   * - WEIGHT_I at the end, mutant / expected
     - ec69 / ec37
     - 8000 / 8000

At 6.4 ns the core and converter clocks stand exactly 25 to 16, so the
outputs keep one pattern, and some history entries wait about ten passes
of 64 cycles for a valid output. The test therefore sends 400 outputs
before every entry has been read, against 91 at 7.142 ns. Each read of
the inverted entry moves the weight by 25 LSB. At 7.142 ns the two reads
leave the weight 50 LSB off, and the bench fails at 1,575.145 us. At
6.4 ns the I accumulator reaches -2^31 after about 375 errors, so the
mutant only saturates one error later, and both runs end at 0x8000,
which the bench's own model also expects. The ports differ for 151
outputs (1,449.252 to 1,450.749 us), while the bench's output check is
off for the sweep.

A test that would catch it keeps the accumulator out of saturation for
400 outputs (an error of at most 120 at step 6, or a restart and a check
of the weight after each pass of 64 cycles), or checks dem_out against
the model during the sweep. The bench is frozen for the grade, so the
mutant stays listed as a survivor.
