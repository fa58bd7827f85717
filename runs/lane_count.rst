Lane count of the correlator bank
=================================

The plan sets L, the number of correlator lanes, between 2 and 5 after the
first synthesis, so that the placed cell count comes nearest 32,000. Both
candidates below were built from commit c1a8e7a with only ``LANES`` in
``rtl/ifc_pkg.sv`` changed, through synthesis at the slow corner and
detailed placement (``make place``, 4 threads), in folders of their own.

.. list-table::
   :header-rows: 1

   * - L
     - Synthesized cells
     - Without buffers
     - Registers
     - Synthesized area (um2, with macros)
     - Placed instances
     - Placed utilization
   * - 3
     - 34,964
     - 34,116
     - 6,089
     - 971,124
     - 39,052
     - 52%
   * - 2
     - 32,927
     - 32,071
     - 5,909
     - 944,537
     - 36,955
     - 52%

Placed instances count every instance in the placed DEF: cells, scan ties
and the six macros, before the clock tree. A lane costs about 2,000 cells,
so L = 4 and 5 would only move further from 32,000 and were not built.

L is set to 2. Both figures are above 32,000 because the scan flops on IHP
need a tie cell for each flop without a reset, and repair buffers are
counted. The acquisition sweep then takes ceil(257/2) = 129 passes, about
35,000 clk_core cycles (250 us) a sweep. With two lanes, tracking has the
early and late lags only, and the prompt magnitude in status stays 0.

Placed timing of both trials at the slow corner showed the same worst
paths (scan data inputs timed between clk_scan and clk_core in the flow's
constraints), which do not depend on L; those are recorded with the
constraints' fix.
