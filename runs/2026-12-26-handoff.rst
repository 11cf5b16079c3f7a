==========================================
2026-12-26: hand-off views for integration
==========================================

``make handoff`` used to copy eleven files. Its SDC sourced procedures of the
installed sign-off command, so it could not be read without that
installation, its LEF blocked Metal5 over the whole block, reserved tracks
included, and its Liberty came from the flow's abstract of the top. We now
build every view from the routed databases with committed scripts, check
each one, and write a manifest. The run below is ``make handoff`` at
ce84426 on a copy of the routed and ECO'd layouts of both levels
(``11_eco.odb`` of the top written 01:07 UTC, MD5
1a22651a..., of the partition 01:06 UTC, MD5 c98bfa18...). It took 3 min 50 s
and wrote 40 files and the manifest. ``make handoff_bad`` then rejected all
nine bad inputs, and ``make pin_tables_check`` passed.

Before and after
================

.. list-table::
   :header-rows: 1

   * - view
     - before
     - after
   * - SDC
     - the source files, which source those procedures and use their port
       budgets by variable
     - 770 lines for ``func``, every value resolved; reads alone with
       0 warnings and a clean ``check_setup``
   * - LEF
     - Metal1 to Metal5 blocked over the outline
     - Metal5 in 1314 strips with 1315 reserved tracks open; 0 layout
       shapes within spacing of a reserved wire; the router passes a chip
       wire on a reserved track
   * - Liberty
     - the flow's abstract: partitions as views, nominal capacitance at
       every corner; ``core_clk`` tree paths 1.845 to 2.106 ns at slow
     - flat through the partitions at each corner's capacitance;
       1.913 to 2.202 ns at slow, equal to the measured arrivals
   * - SPEF
     - nominal only
     - both levels at slow, typical and fast
   * - pin tables
     - none
     - 243 top pins and 621 partition pins, each on its planned edge
   * - rule measurements
     - in the build folder only
     - in ``reports/``: trunk wire 0 um and reserved-track shapes 0 at
       both levels

Constraints
===========

The first version read the constraints inside ``with_output_to_variable``,
which also swallows an error. Its body named a variable of the script that
it could not see, so ``read_sdc`` never ran, no clock was created, and the
timer wrote an SDC of four lines that passed. The script now catches the
error itself and fails on it, or where no clock exists. The flow's own
``read_constraints`` reads the constraints the same way. The clean session
of the ``func`` file:

.. code-block:: text

   read Liberty .../sg13g2_stdcell_slow_1p08V_125C.lib
   read Liberty .../RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
   read Liberty .../RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
   read Liberty .../RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
   read Liberty build/handoff/conv_partition_slow.lib
   read netlist build/handoff/conv_engine.v, conv_engine linked with 76364 instances
   read_sdc build/handoff/conv_engine_func.sdc: 0 warnings or errors
   check_setup -verbose: no unconstrained endpoint, unclocked register, loop or other gap
   build/handoff/conv_engine_func.sdc: 747 commands, 3 clocks, 7 exceptions, 0 warnings
   pass build/handoff/conv_engine_func.sdc stands alone and reads without a warning

The ``shift`` file gave 740 commands, 0 warnings and a clean
``check_setup``. The core and fabric port budgets count from
``u_result_stream.entry_q[7][6]`` and ``u_ahb_port.hrdata[14]``, the
registers nearest the mean arrival at all three corners.

As a one-off comparison, the source and the hand-off ``func`` files were each
read in a timer session with the top's slow parasitics. Both gave the same
ten worst endpoints with the same slacks, the port paths included.

Insertion delay
===============

Each view carries the earliest and latest ``core_clk`` arrival over all
9,474 core sinks (17 SRAM clock pins) as its clock tree paths. The check
compares the first entry of each table with the arrivals measured in the
same session, without derates.

.. list-table::
   :header-rows: 1

   * - corner
     - earliest (ns)
     - latest (ns)
     - flow's abstract (ns)
   * - slow
     - 1.913
     - 2.202
     - 1.845 to 2.106
   * - typ
     - 1.212
     - 1.384
     - 1.212 to 1.384
   * - fast
     - 0.821
     - 0.932
     - 0.854 to 0.972

The typical figures agree. At slow and fast the flow's abstract was
extracted at nominal capacitance, so it is 0.07 to 0.10 ns early at slow
and 0.03 to 0.04 ns late at fast. The partition's abstract, which the top
is built and timed with, is written the same way.

Reserved tracks
===============

The layout keeps every Metal5 shape at its spacing from a wire on a reserved
track, so the slots in the LEF are the wire and 0.21 um on each side. The
router's check passes a wire along the track at y 1103.76 um and flags one
on the signal track beside it, and on the flow's own abstract it flags the
first as a short. With a net between two chip pins on the reserved track
at y 1008 um of the block, OpenROAD's global router went round the block
(4,478 um against 2,433 um straight) for slots of 0.62, 0.68 and 0.8 um, and
went straight through once 4 um was open. It takes a macro's obstructions by whole
routing cells, so the chip must guide or draw its nets on these tracks.

Three-lane layouts
==================

``make handoff`` ran again at 55bfd35 on the layouts of the whole runs of
457c99e (partition) and b946a72 (top). It wrote 24 files, the manifest and
17 reports, and every check of the views passed. Both SDC files read alone
without a warning (``func``: 747 commands, 3 clocks, 7 exceptions; ``shift``:
740 commands, 3 clocks), and ``check_setup`` reports no gap. The block's
views carry the core clock's insertion, without derates:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest (ns)
     - latest (ns)
   * - slow
     - 4.396
     - 4.801
   * - typical
     - 2.779
     - 3.023
   * - fast
     - 1.868
     - 2.045

The partition's timing views now read each corner's scaled extraction, so
the note above on their nominal capacitance applies to the four-lane views
only. ``measure_clock`` reads the arrivals with the constraints' 5% late
derate, which is why it gives 5.074 ns where the slow view gives 4.801 ns.
The pin tables in the integration notes were written again from these
layouts (``make pin_tables``).

Release layouts
===============

``make handoff`` ran once more on the fresh clone of the release, 7dcc2b8,
whose top was laid out again (same partition). Every check of the views
passed, the SDC files read alone with 0 warnings (747 and 740 commands), and
the views give the core clock's insertion without derates as 4.385 to
4.820 ns at slow, 2.772 to 3.049 ns typical and 1.881 to 2.085 ns fast
(``measure_clock`` reads 5.092 ns at slow with the 5% late derate). The pin
tables did not change (``make pin_tables_check``). The release record gives
the rest.

Not done
========

* No view of the shift mode. The timing views come from ``func`` alone.
* The timing views leave out the exceptions that end on a clock, so their
  crossing arcs may be tighter than the block's constraints.
* The SDC files were read alone at the slow corner only.
* The Liberty has no ``pg_pin`` groups, only a voltage map.
* No LEF of the partition is handed off, and the hand-off GDS was not run
  through DRC or LVS again. They are the files that sign-off checked.
* ``pin_tables_check`` is not part of CI, which has no routed DEF.

Release 1.1
===========

``make handoff`` now takes the top's views from the ECO layout
(``build/flow/conv_engine_eco1``, database ``12_eco1.odb``) and the
partition's from the released one; ``HANDOFF_TOP_VARIANT=`` gives release
1.0's. We ran both on the same build at 4a0d767 and compared the files.
The first manifest of release 1.1 named the released top's files as the
sources of its views, though the views themselves came from the ECO layout
(their MD5 equal the ECO's files); the manifest now names each view's own
build folder (21720cd).

.. list-table::
   :header-rows: 1

   * - view
     - release 1.1 against release 1.0
   * - ``conv_partition`` GDS, netlists, SPEF, Liberty, pin table
     - the same files
   * - ``conv_engine`` pin table, and the LEF's pins, supply straps and
       obstructions
     - the same; the LEF's pins differ only in the antenna metal areas of
       the nets that the ECO routed again
   * - ``conv_engine`` SDC of both modes
     - the same, but for the commit in the header line
   * - ``conv_engine`` GDS, netlists and SPEF
     - the ECO layout: 42 more registers, 1,205 more cells
   * - ``conv_engine`` Liberty, ``core_clk`` insertion
     - 4.389 to 4.824 ns at slow (4.385 to 4.820), 2.781 to 3.051 ns at
       typical (2.772 to 3.049), 1.885 to 2.086 ns at fast (1.881 to 2.085),
       each equal to the measured arrivals within 0.005 ns
   * - reserved tracks, TopMetal2, trunk layers
     - 0 shapes on the reserved tracks and 0 on TopMetal2 in both; 1,011
       trunk nets with 85,190 um of wire (84,812 um), none on Metal1 to
       Metal3 beyond pin access

On the fresh clone of e02d5a7, after ``make signoff``, ``make handoff`` wrote
the 40 files and the manifest in 2 min 42 s from the same ECO database
(MD5 02eebbf7...), every one of its 17 view checks passed, and ``make
pin_tables_check`` passed.

Release and verdict
===================

The manifest of release 1.1 named no release and no verdict, and the
integration notes called the top's GDS "the block as signed off". The top's
views come from the ECO layout, whose whole sign-off run is SIGNOFF OPEN on
its two goals, so only the partition's views were signed off. The manifest
now opens with the release and a table of each level's layout, sign-off
configuration and verdict, and says "signed off" only beside SIGNOFF PASS.
The verdicts are set in the Makefile beside ``HANDOFF_TOP_VARIANT``, one
list a release. After writing the manifest, ``make handoff`` holds each
claim to ``signoff/pending``, to ``runs/signoff.csv`` and to a whole run
of the configuration under ``build/signoff`` where one is there, and fails
and removes the manifest where one of them does not hold it.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - manifest
     - commit, databases, files
     - release 1.1, ``conv_engine_eco1`` SIGNOFF OPEN (not signed off),
       ``conv_partition`` SIGNOFF PASS (signed off), then as before
   * - integration notes, top GDS
     - "the block as signed off"
     - the block's layout, with a table of the two levels' verdicts
   * - claim held to the record
     - no check
     - manifest check in ``make handoff``, two bad inputs, also in CI

``make handoff`` ran at 5d1eef3 (README edits not yet committed) in an
empty build folder, on four cores. It built both levels, the ECO layout
and the views in 15 min 17 s. The ECO database came out as in the release
(``12_eco1.odb`` MD5 02eebbf7..., final DEF dc414403...), every view
check passed, and the manifest check gave:

.. code-block:: text

   conv_engine_eco1: SIGNOFF OPEN, 2 pending rows, recorded
   conv_partition: SIGNOFF PASS, 0 pending rows, recorded
   pass manifest build/handoff/MANIFEST.rst: release 1.1, conv_engine_eco1 SIGNOFF OPEN, conv_partition SIGNOFF PASS as the record holds

``make handoff HANDOFF_TOP_VARIANT= HANDOFF_RELEASE=1.0`` wrote release
1.0's views in 2 min 47 s with both levels SIGNOFF PASS, and the check
passed. ``make handoff_bad`` then rejected all eleven bad inputs, the two
new ones among them:

.. code-block:: text

   FAIL conv_engine_eco1 claims SIGNOFF PASS, but the pending list holds 2 rows of it (conv_engine_eco1:goals:cells_added conv_engine_eco1:goals:nets_rerouted)
   bad input rejected: SIGNOFF PASS claimed for the ECO's top
   FAIL conv_engine_eco1 is called signed off with SIGNOFF OPEN
   bad input rejected: the ECO's top called signed off

Through make, ``handoff_views`` with release 1.0's verdicts on the ECO
layout stopped with ``FAIL no sign-off configuration or verdict given for
conv_engine``, and with ``conv_engine_eco1=PASS`` it failed on the pending
rows and left no manifest. ``make pin_tables_check`` passed.

What stays unchecked:

* No whole sign-off run was made here, so the comparison with a run under
  ``build/signoff`` was tried only on report files written for the test. A
  report of verdict OPEN passed, FAIL failed, and PARTIAL was set aside
  with a note.
* The record holds figures and no verdict. Without a run at hand, a level
  with a recorded run and no pending row passes as SIGNOFF PASS.
* The release name is not checked against anything.
