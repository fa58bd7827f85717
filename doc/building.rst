=====================
Building cuyahoga-ifc
=====================

cuyahoga-ifc is built by make from the committed files and the installed
tools. Every result goes into ``build/``, which you can link to a scratch
disk, and nothing in it is committed. A layout stage is redone only when
the content of its inputs changes, so a second call of a target finishes
at once. The layout runs at four threads, because a run repeats exactly
only at a fixed thread count.

The block's own targets build release 1.1. The targets with the ``eco-``,
``spares-`` and ``metal-`` prefixes build releases 1.2, 1.4 and 1.4.1 on
it, and ``GRADE=156``, ``GRADE=4sram`` and ``GRADE=4sram_recovery`` build
releases 1.3, 2.0 and 2.1 in folders of their own. ``GRADE=reacquire``,
``GRADE=156_reacquire`` and ``GRADE=4sram_reacquire`` build releases
1.4.2, 1.3.1 and 2.1.1, which mend releases 1.4.1, 1.3 and 2.1 on their
released layouts. The release notes say what each release is.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make unit``
     - The unit testbenches of the RTL modules and the top-level wiring
       check, 18 runs through the simulator (``tests/unit/run.sh``;
       ``UNIT_SEED`` sets the seed).
   * - ``make synth``, ``make place``, ``make final``
     - Synthesis, and the layout flow to detailed placement or to the ECO
       round after detailed routing. Each stage is redone only when the
       content of its inputs changes.
   * - ``make gds views``
     - The merged GDS and the hand-off views (LEF, Liberty per corner,
       netlist, SPEF per corner, SDC per mode) in ``build/views/``.
   * - ``make timing-reports``
     - A timing report for each mode at the slow and fast corners from the
       views, in ``build/reports/``, and their excerpts in ``runs/``.
   * - ``make eco``, ``make eco-gds eco-views``
     - Release 1.2: patches a copy of the RTL and bench, synthesizes it, runs
       the ECO on the routed release 1.1 database, and writes its GDS and
       views into ``build/eco/``.
   * - ``make eco-timing-reports``
     - The per-mode timing reports of the ECO layout, their excerpts
       ``runs/timing_eco_MODE.txt``, and the slacks into the output registers
       before and after (``runs/eco_output_registers.txt``).
   * - ``make eco-layout-image``
     - The layout picture of release 1.2 with the added cells marked
       (``doc/layout.png``).
   * - ``make spares``, ``make spares-gds spares-views``
     - Release 1.4: places the spare islands on the routed release 1.2
       database, routes their tie nets with every other net held, and writes
       its DEF, GDS and views into ``build/spares/``.
   * - ``make metal``, ``make metal-gds metal-views``
     - Release 1.4.1: checks the start against ``flow/release_1p4.sha256``,
       rewires three spares for the first-snapshot fix, routes the touched
       nets with every other net held, and writes its DEF, GDS and views into
       ``build/metal/``. ``make metal-sources metal-synth`` patches and
       synthesizes its RTL, the netlist that its equivalence compares with.
   * - ``make spares-timing-reports metal-timing-reports``
     - Their per-mode timing reports, the excerpts
       ``runs/timing_spares_MODE.txt`` and ``runs/timing_metal_MODE.txt``,
       and the changed paths before and after the fix
       (``runs/metal_changed_paths.txt``).
   * - ``make spares-layout-checks metal-layout-checks``, ``make metal-start-check``
     - The project's checks on both layouts, with the spare distance check,
       and the metal stage seen to stop on a start that is not release 1.4's.
   * - ``make spare-trial``, ``make release-1p4-record``
     - The one-island trial's two layouts in ``build/spare_trial/``, and the
       record of release 1.4's sha256.
   * - ``make spares-layout-image metal-layout-image``
     - The layout pictures of releases 1.4 and 1.4.1
       (``doc/layout_spares.png``, ``doc/layout_metal.png``).
   * - ``make GRADE=4sram TARGET``
     - Release 2.0, the four-SRAM derivative, in ``build/grade_4sram/``:
       ``derivative-sources`` (the three patch sets applied in order),
       ``synth``, ``place``, ``final``, ``gds views`` (its hand-off views),
       ``timing-reports`` (with ``runs/snapshot_timing_4sram.txt``),
       ``layout-checks``, ``floorplan-check``, ``spare-distance-check`` and
       ``derivative-layout-image`` (``doc/layout_4sram.png``).
   * - ``make GRADE=4sram_recovery TARGET``
     - Release 2.1, the clock-tree recovery of the derivative, in
       ``build/grade_4sram_recovery/``. It places and routes release
       2.0's final netlist again, starting from release 2.0's final
       layout, and builds release 2.0 first where its files are missing
       or out of date. Targets:
       ``final``, ``gds views``, ``timing-reports``, ``layout-checks``
       (with the floorplan, feed points and abstract compared with
       release 2.0's), ``clock-tree-report``
       (``runs/clock_tree_4sram_recovery.txt``), ``signoff`` (its
       sign-off, project checks and goal checks) and
       ``recovery-start-check`` (the settings seen to stop on a changed
       copy of release 2.0's final DEF).
   * - ``make release-2p0-record``, ``make tree-trace``
     - The record of release 2.0's final DEF sha256
       (``flow/release_2p0.sha256``), which release 2.1's settings check,
       and the clk_core trees of releases 1.4.1, 2.0 and 2.1 compared tap
       by tap from their final layouts (``runs/tree_trace.txt``).
   * - ``make GRADE=reacquire TARGET``, ``make GRADE=156_reacquire TARGET``,
       ``make GRADE=4sram_reacquire TARGET``
     - Releases 1.4.2, 1.3.1 and 2.1.1 in ``build/grade_reacquire/``,
       ``build/grade_156_reacquire/`` and ``build/grade_4sram_reacquire/``.
       Each builds the release that it mends first, where its files are
       missing or out of date. Targets: ``fix-sources`` (that release's
       sources patched with ``eco/reacquire_rtl.patch`` and
       ``eco/reacquire_bench.patch``), ``synth``, ``final`` (the edits of
       ``flow/reacquire_edits.tcl`` on the released layout, after its
       sha256 is checked against ``flow/release_1p4p1.sha256``,
       ``flow/release_1p3.sha256`` or ``flow/release_2p1.sha256``),
       ``gds views``, ``timing-reports``, ``layout-checks`` (with the feed
       points compared with those of the mended release),
       ``clock-tree-report``, ``fix-start-check`` (the metal stage seen to
       stop on a changed start), ``fix-edit-check`` (the edit script seen
       to stop on a copy with a buffer on the toggle,
       ``tests/cases/damage_reacquire.tcl``), ``fix-layout-image``
       (``doc/layout_reacquire.png`` for release 1.4.2) and ``signoff``.
   * - ``make GRADE=156 TARGET``
     - The same targets for the release 1.3 grade at 6.4 ns, in
       ``build/grade_156/``: ``synth``, ``place``, ``final``, ``gds views``,
       ``timing-reports``, ``layout-checks``, ``floorplan-check``, ``tie-
       report`` (``runs/macro_ties_156.txt``) and ``layout-image``
       (``doc/layout_156.png``).
   * - ``make signoff``
     - Rebuilds everything to GDS from a clean checkout, release 1.1, the
       release 1.2 ECO on it, releases 1.4 and 1.4.1 on that, the release 1.3
       grade, release 2.0 and release 2.1, runs the whole sign-off of each
       (``signoff/cuyahoga_ifc.toml``, ``signoff/cuyahoga_ifc_eco.toml``,
       ``signoff/cuyahoga_ifc_spares.toml``,
       ``signoff/cuyahoga_ifc_metal.toml``,
       ``signoff/cuyahoga_ifc_156.toml``,
       ``signoff/cuyahoga_ifc_4sram.toml``,
       ``signoff/cuyahoga_ifc_4sram_recovery.toml``) in two lanes beside
       the builds of the grade and the derivative, runs the project's own
       checks on every final layout, and writes the cells by origin and
       the clock tree reports (``runs/cell_origins*.txt``,
       ``runs/clock_tree*.txt``). Release 2.1 is built and signed off
       after release 2.0, in the same lane, because it starts from
       release 2.0's layout. Releases 1.4.2, 1.3.1 and 2.1.1 follow
       releases 1.4.1, 1.3 and 2.1 in their lanes in the same way
       (``signoff/cuyahoga_ifc_reacquire.toml``,
       ``signoff/cuyahoga_ifc_156_reacquire.toml``,
       ``signoff/cuyahoga_ifc_4sram_reacquire.toml``). Each
       configuration's run writes a log and its exit status to
       ``build/``. The target ends with the last lines of the ten logs
       and fails when a configuration failed or left no log. The start
       checks print the refusal of a changed layout
       that they test for on a line that begins with ``make: expected
       refusal:``, followed by a line that says the check passed.

Checks of make ci
=================

``make ci`` is the test command that CI runs. It runs each check below as
a make target of its own, goes on after a failure, and ends with a count
of the checks passed and failed. It fails when one check fails.
CI leaves out the layouts of releases 2.1, 1.4.2, 1.3.1 and 2.1.1,
because their flows start from routed layouts, which CI does not build.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it checks
   * - ``ci-bench``
     - Bench, coverage and mutants of release 1.1 through the sign-off
       command, with the lock.
   * - ``ci-eco-bench``
     - The patched bench of release 1.2 and its coverage on the patched
       RTL, through the ECO's configuration.
   * - ``unit``
     - The unit testbenches and the top-level wiring check.
   * - ``synth``, ``equiv``
     - Synthesis, and equivalence of its netlist with the RTL.
   * - ``place``, ``equiv-layout``
     - The flow through detailed placement, and equivalence of the placed
       netlist with the RTL.
   * - ``ci-early``
     - The early sign-off on the placed layout.
   * - ``floorplan-check``
     - The floorplan and scan check of the placed layout.
   * - ``ci-four-state``
     - The four-state reset check.
   * - ``grade-bench``, ``grade-place``, ``grade-equiv-layout``,
       ``grade-early``, ``grade-floorplan-check``
     - Release 1.3: its bench at 6.4 ns, its flow through placement with
       equivalence and the early sign-off, and its floorplan against the
       block's layout.
   * - ``derivative-bench``, ``derivative-unit``
     - Release 2.0: its bench on its RTL, and its unit testbench with the
       four broken copies that the snapshot assertions must catch.
   * - ``derivative-place``, ``derivative-equiv-layout``,
       ``derivative-early``, ``derivative-floorplan-check``,
       ``derivative-spare-distance``
     - Release 2.0: its flow through placement with equivalence and the
       early sign-off, its floorplan check, and its spare distance check,
       which must fail with one island left out.
   * - ``ci-metal-bench``, ``ci-first-snapshot-miss``
     - Release 1.4.1: its patched bench, and that bench's failure on
       release 1.2's RTL.
   * - ``ci-reacquire-bench``, ``ci-reacquire-miss``
     - Release 1.4.2: its patched bench, and the reacquire check failing on
       release 1.4.1's RTL in both cases and in nothing else
       (``tests/reacquire_miss.sh``, which with ``--mended`` passes only
       on the mended RTL).
   * - ``ci-spare-distance``
     - The spare distance check on islands at the grid points of the
       placed layout, and its failure with one island left out.
   * - ``doc-paths``
     - Every repository path that ``README.md`` and the documents in
       ``doc/`` name exists (``tests/doc_paths.py``).
