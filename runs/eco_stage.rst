First runs of the ECO stage
===========================

The ECO stage (flow/eco.tcl) is the last stage of ``make final``. It reads
the routed database, times it at the slow and fast corners on parasitics
extracted from the routed wires, and repairs only where an endpoint falls
below the flow's setup margin (0 ns) or hold margin (0.10 ns), or where a
slew, capacitance or fanout limit is broken. The final DEF and netlist,
and with them the GDS, the views, equivalence and every own check, come
from its database.

Routed layout of 846c19e
------------------------

The stage ran in ``make final`` on the routed layout of 846c19e, whose
routed DEF is the same file, byte for byte, as the one that signed off at
ff8c791 (sha256 ffb42ca8...). Nothing was below a margin, so the stage kept
the routed database and wrote the same DEF. From its log::

  eco before:
    instances                122772
    setup_slack              0.778 ns
    hold_slack               0.102 ns
    setup_violations         0
    hold_violations          0
    slew_violations          0
    capacitance_violations   0
    fanout_violations        0
  eco: no endpoint below the setup margin (0.0 ns) or the hold margin (0.10 ns), and no slew, capacitance or fanout violation; the layout is unchanged

The instance count includes fill cells. The slacks are the flow's own, on
its nominal extraction, and read better than sign-off's (0.635 ns setup
and 0.057 ns hold on the same layout), which is why hold is judged against
the margin and not against zero.

Repair path on a tightened copy
-------------------------------

To see the repair path work, the stage was run on a copy of the same
routed database, in a scratch folder, with the flow's constraints plus a
hold uncertainty of 0.2 ns and a setup uncertainty of 2.6 ns on clk_adc.
Neither the copy nor its constraints are part of the project.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Instances, fill included
     - 122,772
     - 123,467
   * - Worst setup slack
     - 0.778 ns
     - 0.776 ns
   * - Worst hold slack
     - -0.048 ns
     - 0.108 ns
   * - Endpoints with negative hold slack
     - 36
     - 0
   * - Router violations after detailed routing
     -
     - 0
   * - Antenna violations
     -
     - 0

The hold repair inserted 998 buffers and resized 87 cells, since every
endpoint below the 0.10 ns margin was repaired (127 endpoints, of which 36
were negative). The stage placed only the 1,073 new and resized cells,
took the wires off 1,744 nets and routed them again (3.2 s of detailed
routing). The setup uncertainty left clk_adc with positive slack, so the
setup repair and the slew, capacitance and fanout repair did not run in
this trial, and no sign-off was run on the repaired copy.
