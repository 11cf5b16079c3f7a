========================================
2026-12-27: release 2.0, the top anew
========================================

Release 2.0 carries the disagreement logs of the top in its RTL and builds
the top through the normal flow, from synthesis to GDS, on release 1.0's
partition. This record gives the bring-up of the new top, what each run
decided, the whole runs and the fresh clone, and the figures against
release 1.0's top and release 1.3's ECO layout.

RTL and synthesis
=================

The ECO's RTL and bench patches went into ``rtl/``, ``model/`` and ``tb/``
unchanged in function (d2fb5a5). The log compares each group in a
``vote_compare`` module of its own, so that synthesis, which keeps
``vote_log`` and ``vote_compare`` like the voters, names the sequencer
compares ``u_vote_log<k>/u_state/*`` and the result FIFO control compares
``u_vote_log<k>/u_control/*``. The floorplan places them by those names.

Cells by unit come from ``make unit_cells`` (a synthesis that keeps every
unit apart; the flat synthesis of the layout shares logic across units and
counts fewer). Release 1.0 was read at 7dcc2b8, release 1.3 on its patched
RTL at 38ffaaa, release 2.0 at d2fb5a5 with the keeps of 45c7e44.

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.0
     - release 1.3
     - release 2.0
   * - ``layer_seq`` (three)
     - 6,357
     - 6,693
     - 6,693
   * - ``reg_file``
     - 5,146
     - 4,904
     - 4,899
   * - ``result_stream``
     - 1,964
     - 1,977
     - 2,069
   * - glue at the top, the logs included
     - 319
     - 1,101
     - 1,099
   * - other units
     - 9,184
     - 9,182
     - 9,182
   * - total, units kept apart
     - 22,970
     - 23,857
     - 23,942
   * - flat synthesis (sign-off's count)
     - 22,262
     - 23,379
     - 23,468

The change needs no constraint of its own: the logs and their compares
are ``core_clk`` registers and logic like the rest of the top, and the
ECO's constraint file served only the synthesis of its parts.

The flat count stays 532 cells under the ceiling of 24,000. Against release
1.3's patched synthesis it grows by 89 cells, most of them in the result
stream, whose control copies and votes now leave it as ports to the logs'
kept compares. No setting of synthesis was changed for the count.

Floorplan
=========

With the logs in the bands and release 1.0's common column of 240 um, the
floorplan report put the bands at 50.3%, 50.3% and 50.6%, over the half
full that detailed routing needs. A taller spine by one row step would take
the die to 5,235,103 um2, over the locked area, so the room came from the
column: at 206 um the bands stand at 48.3%, 48.4% and 47.9% (b8a1929).

.. list-table::
   :header-rows: 1

   * - band
     - release 1.0
     - with the logs, column 240 um
     - release 2.0, column 206 um
   * - set 0
     - 48.2%
     - 50.3%
     - 48.3%
   * - set 1
     - 48.3%
     - 50.3%
     - 48.4%
   * - set 2
     - 48.4%
     - 50.6%
     - 47.9%

Each log's registers, count and joining OR sit in a box of 35.04 by
60.48 um at its band's east edge, level with the band's middle (40.2% of
the box). The result FIFO control compares raise the result copies' boxes
to 22 rows by 81.12 um (43.8 to 44.4%).

Placement and global route
==========================

The first full layout (b8a1929, placement as in release 1.0) routed, but
global route ended with 5,033 tracks over the capacity that the layer
adjustments leave, on 3,724 gcell edges, all with free tracks, against
2,500 in release 1.0's top, and detailed routing took 758 s against about
120 s. Three placements were judged at global route, each after the
route's repairs:

.. list-table::
   :header-rows: 1

   * - placement
     - tracks over the reduced capacity
     - judged
   * - timing-driven, as in release 1.0
     - 5,033
     - the first layout
   * - routability-driven, with the route's layer adjustments set before it
     - 2,839
     - kept
   * - the same with a routing target of 0.8
     - 6,566
     - dropped
   * - the same with a placement density of 0.54
     - 4,333
     - dropped

The routability-driven placement judges congestion against the same
reduced capacity as the global route. It halved the tracks over it and cut
detailed routing to 186 to 210 s.

The clock of the top's own sinks
================================

The top's own sinks must lie within 0.15 ns of the partitions' mean at
every corner, which the ECO rounds meet by moving the partitions' entry
cells. On the first layouts the top's sinks spread over 0.32 to 0.36 ns
after routing, against 0.2 ns at the tree's estimate, so no entry could
meet the budget (``make measure_clock``). Routing delayed each sink by
0.28 to 0.44 ns against the estimate. Three changes brought them together:

* The tree step lifts early branches of the top's registers and SRAM clocks
  to within 0.08 ns of the latest (estimated 4.404 to 4.606 ns before,
  4.479 to 4.633 ns after on 9a4cac4). A first version that took the
  latest sink after each round as its ceiling climbed the whole tree by
  0.28 ns in three rounds and was replaced.
* Each ECO round trims the branches outside 0.22 ns around the middle of
  the top's sinks on the routed arrivals, with the trim that keeps the
  result stream in its window. A first version that trimmed every branch
  below a window under the latest sink drew 2,045 sinks up behind one late
  branch in one round (runG in the list below), and the next round broke
  timing and the insertion limit.
* The entries can take another size for a cell that an earlier round put
  ahead of them, or lose it. Before, a round could only add one, and two
  rounds stayed 0.11 to 0.15 ns off.

Synthesis gave the ``INJ_TOP`` target registers of all three sets one
clock gate. It sat in the common region, its tree spanned the three bands,
and its sinks came out 0.17 ns later than the rest at the tree's estimate.
The tree step now copies such a gate for each set's registers, in the set's
band (2 copies), so that no clock gate serves two sets.

The ECO rounds
==============

The normal ECO rounds met faults that release 1.0's top never reached:

* A clock trim took out a cell that the round had locked by object, and
  the round stopped on the destroyed cell (``dbInst_setPlacementStatus``).
  The cells are now kept by name.
* An entry candidate whose edge at a partition pin lay outside the view's
  table (0.825 ns) stopped the round. It is now not taken.
* Two trunk nets that the round's own route laid on Metal2 and Metal3
  stayed there when routed again in the same session, and went onto
  Metal4 and Metal5 in a fresh session. The rounds go on, up to five,
  while a trunk net is off its layers.
* ``repair_timing`` left a register file write path at -0.015 ns,
  weighing the area of a further step against its slack with 98% of the
  core free. The top's repairs now take a weight of 10% of area for 1% of
  the period.

The result outputs are timed in the constraints against the tree's own
mean, and at the fast corner the neighbours may sit at release 1.0's
2.213 ns. The first layout with a ratio of 0.423 missed ``res_data`` hold
there by 7 ps, so the ECO holds the result outputs 0.20 ns later than the
constraints ask. A lead of 0.15 ns left +0.009 ns.

The placement step moves each sequencer compare onto its voter before the
repairs and holds it there while the placement is improved. Moved after
them, a fanout buffer on a copy net drew eight compares of set 1 up to
250 um from their votes, and improved for wire length they went back up to
156 um.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - result
   * - run1
     - b8a1929
     - first layout
     - global route 5,033 over; ECO stopped on a destroyed cell; top sinks
       4.644 to 4.965 ns
   * - runA3
     - 9a4cac4
     - tree lift, routability off
     - top sinks 4.773 to 4.962 ns; entries stayed 0.11 to 0.15 ns off
   * - runD
     - 10aa33c
     - routability, gate copies, ECO trim under the latest, compares moved
       after the placement's repairs
     - routed in 186 s; top sinks 0.126 ns; compares up to 156 um from
       their votes; two trunk nets on Metal2 and Metal3; -0.015 ns setup
   * - runF
     - dced097
     - compares held, five rounds, trunk rounds
     - every own check but the compare distance (250 um after the
       placement's repairs); 40 bad inputs rejected
   * - runG
     - f9b1e35
     - compares before the repairs
     - compares within 82 um; the ECO trim drew 2,045 sinks up and broke
       round 4
   * - runH, the release layout
     - 3e76a70
     - ECO trim around the middle of the top's sinks
     - every own check passes (below)

The release layout
==================

The layout of 3e76a70 is the release's: a fresh clone built it again byte
for byte (below). Its ECO ended after five rounds with no trim, antenna
mark or trunk net off its layers left:

.. code-block:: text

   round 1 eco: top sinks 4.614 to 4.853 ns, partitions' mean 4.455 ns, -0.279 ns off their middle, worst 0.398 ns, limit 0.15 ns
   round 1 eco: partition clock entries: ahead sg13g2_dlygate4sd1_1, +0.290 ns expected, the partitions' mean then +0.011 ns off the middle
   round 4 eco: partition clock entries: fewer, -0.041 ns expected, the partitions' mean then -0.001 ns off the middle
   round 5 eco: top sinks 4.592 to 4.767 ns, partitions' mean 4.676 ns, -0.004 ns off their middle, worst 0.091 ns, limit 0.15 ns
   round 5 eco: result stream sinks after 4.950 to 5.073 ns (653 sinks, 0 below and 0 above the window)
   round 5 antenna check: 0 marks
   round 5 trunk nets off their layers: 0

Global route ended with no gcell edge short of tracks and 3,201 tracks over
the capacity that the layer adjustments leave, on 2,322 gcell edges, the
most at 144% near (676.8, 936.0) um, the west end of band 2 beside the
check SRAM. Detailed routing took 141 s.

.. code-block:: text

   [INFO GRT-9010] 2322 gcell edges exceed the adjusted capacity by 3201 tracks; all have free tracks.
   [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to 144% near (676.8, 936.0) um.
     With 2853 tracks over 115% and 0 gcell edges short of free tracks (0.4 tracks a crowded gcell), ...

Finding T3 asked for zero overflow before detailed routing. On the
router's capacity no edge is short, as in release 1.0, whose record gave
its global overflow as 0 on that measure. On the capacity that the
adjustments leave, release 1.0's top had 2,500 tracks over and release
1.3's first ECO route 2,886, and release 2.0 has 3,201. The three
placements above are all that were tried; none reached zero on that
measure, and T3 stays open on it.

Own checks of the release layout (``make LEVEL=conv_engine measure
check_floorplan check_sets_routed``, ``make checks``, ``make checks_bad``
in the work tree at 3e76a70):

.. code-block:: text

   pass insertion 5.073 ns, limit 5.10 ns
   pass skew 0.499 ns, limit 0.70 ns
   pass mean insertion 4.698 ns, floor 4.60 ns at the slow corner
   pass result stream sinks 4.950 to 5.073 ns (653 sinks), window 4.95 to 5.10 ns at the slow corner
   pass top sinks within 0.093 ns of the partitions' mean 4.674 ns (3209 sinks, worst u_reg_file.response_error$_DFFE_PP0P_/CLK), limit 0.15 ns
   pass top sinks within 0.074 ns of the partitions' mean 2.976 ns (typical)
   pass top sinks within 0.071 ns of the partitions' mean 2.033 ns (fast)
   pass trunk wire on Metal1 to Metal3 beyond pin access 0.00 um in 0 nets, 0 low vias away from pins, limit 0
   pass log of set 0: 143 sequencer compare inputs from a vote, farthest 63.4 um, none beyond 100.0 um
   pass log of set 1: 143 sequencer compare inputs from a vote, farthest 35.5 um, none beyond 100.0 um
   pass log of set 2: 143 sequencer compare inputs from a vote, farthest 82.3 um, none beyond 100.0 um
   pass IRQ_EN bit 5: 3 distinct voters
   pass flat timing (func slow +0.143 ns setup, func fast +0.093 ns hold)
   worst res_data hold: +0.285 ns slow, +0.060 ns fast at 2.210 ns (tree ratio), +0.057 ns fast at 2.213 ns (release 1.0)
   SCAN SHIFT PASS 36 chains, 1278 shift cycles

Every one of the 40 bad inputs was rejected, among them the log core moved
into band 1 (placed and routed), the copies of ``IRQ_EN`` bit 5 on one
vote on the routed top, and a log flop taken out of its chain. The
result stream's earliest clock pin meets its window by less than 1 ps.

The unchanged partition
=======================

The partition was built at the head and compared with a build of release
1.0 (a clone of 7dcc2b8 with an empty build folder) by ``make
partition_unchanged RELEASE_BUILD=...``:

.. code-block:: text

   pass synth.v the same byte for byte
   pass final.def the same byte for byte
   pass gds compare: build/flow/conv_partition/final.gds and .../final.gds are the same apart from header dates
   pass partition_unchanged: the partition is that of .../flow/conv_partition

208 of 208 structure headers differ in their dates only, since release
1.0 wrote the time of the run there and release 2.0 writes fixed dates.
The SHA-256 of the final DEF is 2c370cb7..., as in releases 1.0 to 1.3.

Whole runs
==========

Both whole runs were made with ``--record`` in the work tree, clean at
3e76a70, in ``make signoff``'s order, and their figures committed in
``runs/signoff.csv`` (15b7fae):

.. code-block:: text

   SIGNOFF PASS conv_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record   (7.8 minutes)
   SIGNOFF PASS conv_engine: 30 passed; not applicable: frozen, rebuilt, faults, record              (22.1 minutes)

The top's run (folder ``record_conv_engine``) read:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 108 s
   PASS  rtl          7 of 7 items passed, 547 s
           note: not a full proof: 419 of 15417 compare points rest on 20000 random cycles (u_weight_store.u_check.u_macro/A_DIN[7], ...)
   PASS  lvs          13 of 13 items passed, 637 s
   PASS  drc          3 of 3 items passed, 1321 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: synth_cells=23459 die_area_um2=5.2004e+06 cell_area_um2=5.4638e+05 wire_length_um=4.0719e+06
            power_mw=80.363 setup_slack_ns=0.17406 hold_slack_ns=0.088542 macs_per_lane=3.998

DRC ran the kit deck's 862 rules with no marker, antenna 0 nets, IR drop
0.109% (VDD) and 0.093% (VSS), mutants 29 of 30 and 18 of 20 (survivors
15, 91 and 99, as in release 1.3), coverage 100% of lines and 99.37% of
branches. The sign-off's RTL check rests 419 of 15,417 compare points (the
SRAMs' data inputs) on random cycles, as release 1.3's rested 413.

Against release 1.0 and release 1.3
===================================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 top
     - release 1.3 ECO layout
     - release 2.0 top
   * - cells synthesized, top's own
     - 22,253
     - 23,379 (patched RTL)
     - 23,468
   * - cells as placed, top's own
     - 31,223
     - 32,410 (1,187 added)
     - 32,563
   * - setup, hold (whole run)
     - +0.252, +0.113 ns
     - +0.238, +0.112 ns
     - +0.174, +0.089 ns
   * - flat timing, setup slow and hold fast
     - +0.162, +0.093 ns
     - +0.136, +0.093 ns
     - +0.143, +0.093 ns
   * - clock insertion, mean (slow)
     - 5.092, 4.755 ns
     - 5.095 ns
     - 5.073, 4.698 ns
   * - core skew (slow)
     - 0.457 ns
     - 0.457 ns
     - 0.499 ns
   * - result stream clock pins (slow)
     - 4.951 to 5.092 ns
     - 4.954 to 5.095 ns
     - 4.950 to 5.073 ns
   * - result stream hold, fast, at the tree's ratio and at 2.213 ns
     - +0.043 ns (ratio 0.434)
     - +0.045 ns
     - +0.060 ns (ratio 0.433), +0.057 ns
   * - top's own sinks against the partitions' mean (slow)
     - 0.097 ns
     - not read
     - 0.093 ns
   * - IR drop, top
     - 0.119%
     - 0.124%
     - 0.109%
   * - power, workload, block
     - 79.3 mW
     - 79.79 mW
     - 80.36 mW
   * - trunk wire on Metal1 to Metal3
     - 0 um
     - 0 um
     - 0 um
   * - shapes on reserved Metal5 tracks, database and GDS
     - 0, 0
     - 0, 0
     - 0, 0
   * - padded cells closer than one site
     - 0 of 4,238
     - 0
     - 0 of 4,282
   * - global route, edges short / tracks over the reduced capacity
     - 0 / 2,500
     - 0 / 2,886 (first free route)
     - 0 / 3,201

Release 1.3's as-placed count is release 1.0's 31,223 with its 1,187
cells added, and its flat figures are those of its own record. The top's
sinks were not read on release 1.3's layout in the same way.

Worst path of each group
========================

From the two whole runs (``make path_groups`` on ``record_conv_partition``
and ``record_conv_engine``), functional mode, the top against release 1.0
and 1.3 (release 1.3's run record, Worst path of each group):

.. list-table::
   :header-rows: 1

   * - group
     - setup slow, 1.0 / 1.3 / 2.0 (ns)
     - hold fast, 1.0 / 1.3 / 2.0 (ns)
     - worst setup path of release 2.0 (slow)
     - worst hold path of release 2.0 (fast)
   * - registers
     - +0.456 / +0.238 / +0.174
     - +0.113 / +0.112 / +0.100
     - ``u_register_handshake.access_address[1]`` to
       ``u_reg_file.response_rdata[24]``
     - ``arrive_data[12]`` to ``u_result_stream.entry_q[2][12]``
   * - inputs
     - +1.500 / +1.490 / +1.511
     - +0.124 / +0.124 / +0.128
     - ``res_ready`` to ``u_result_stream.g_set[0].copy_q[11]``
     - ``hready`` to the gate input of a clock gate of ``fab_clk``
   * - outputs
     - +0.667 / +0.526 / +0.908
     - +0.198 / +0.198 / +0.203
     - ``u_result_stream.g_set[2].copy_q[15]`` to ``res_data[1]``
     - ``u_ahb_port.hrdata[18]`` to ``hrdata[18]``
   * - crossings
     - +4.621 / +4.516 / +4.434
     - not checked
     - ``u_ahb_port.request_address[3]`` (``fab_clk``) to
       ``u_register_handshake.access_address[3]``
     - none
   * - asynchronous
     - +0.270 / +0.261 / +0.331
     - +0.123 / +0.123 / +0.158
     - ``core_rst_n`` to ``u_reset_control.u_pix_sync.meta_q``, recovery
     - ``hresetn`` to ``u_ahb_port.hrdata[8]``, removal
   * - scan
     - +0.252 / +0.243 / +0.322
     - +0.118 / +0.119 / +0.089
     - ``scan_in[32]`` to the scan input of ``u_cam_port.vsync_last_q``
     - ``u_result_stream.entry_q[2][26]`` to the scan input of
       ``u_result_stream.entry_q[0][25]``

The partition's run gives release 1.0's setup and hold, +0.669 and +0.087 ns.

Fresh clone
===========

``make signoff`` ran on a fresh clone of 15b7fae with an empty build
folder. ``make routed`` had built both layouts there first (15.5 minutes,
at 3e76a70, whose layout inputs 15b7fae keeps), while the work tree's whole
runs were in progress, and ``make signoff`` then found them current and
made every own check and sign-off run (35.5 minutes):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS conv_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS conv_engine: 31 passed; not applicable: frozen, rebuilt, faults
   pass every own check and every bad input

Every own check of both levels passed (floorplan, voter and set drivers,
clock, trunks, reserved tracks, TopMetal2, padding, cells, flat timing,
result stream timing, reset X checks, scan shift, path groups), and 40 bad
inputs were rejected. The final DEF and GDS of each level came out byte for
byte as in the recorded runs, the GDS compared whole with no date set
aside:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, work tree and fresh clone
   * - ``conv_partition/final.def``
     - 2c370cb7af04dd39...
   * - ``conv_partition/final.gds``
     - 6dc86cb2d2f78841...
   * - ``conv_engine/final.def``
     - b806b77d0aaa43d9...
   * - ``conv_engine/final.gds``
     - 36cd52876294843f...

Hand-off
========

``make handoff`` on the same clone at 15b7fae wrote 40 files and the
manifest in 4.6 minutes, beside the release runs below. Its 17 checks of
the views passed (each GDS holds every cell it places, the pin tables, both
modes' constraints read alone, the insertion delay of each timing view, the
abstract with its reserved tracks open and the router's check across it),
and so did the trunk, reserved-track and TopMetal2 measurements of both
levels on the hand-off GDS. The manifest check read the manifest against
``signoff/pending``, ``runs/signoff.csv`` and the clone's whole runs:

.. code-block:: text

   pass conv_engine: SIGNOFF PASS as in build/signoff/conv_engine/report.json
   pass conv_partition: SIGNOFF PASS as in build/signoff/conv_partition/report.json
   pass manifest build/handoff/MANIFEST.rst: release 2.0, conv_engine SIGNOFF PASS, conv_partition SIGNOFF PASS as the record holds

The timing views carry the new tree's insertion: 4.331 to 4.807 ns at the
slow corner, 2.749 to 3.061 ns typical and 1.861 to 2.105 ns fast, without
the derates.

Release runs
============

On the same clone, ``signoff run signoff/NAME.toml --release`` for each
level, one after the other:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - time
   * - ``release_conv_partition``
     - SIGNOFF PASS (30 passed)
     - 5.4 minutes
   * - ``release_conv_engine``
     - SIGNOFF PASS (31 passed)
     - 11.3 minutes

Both release runs note that the kit deck's extra rules were not run, as a
release of over 10,000 cells skips them. They ran in the whole runs with
``--record`` and in the fresh clone's ``make signoff``, with no marker.

CI
==

``.ci/run`` on fresh clones with an empty home: 12 passed, 0 failed, at
3e76a70 (7.0 minutes) and at 87524f7 (7.0 minutes). Later commits change
only this record and the closing documents.

What failed or went unchecked
=============================

* Global route is not free of overflow on the capacity that the layer
  adjustments leave (3,201 tracks), so finding T3 and the target of zero
  overflow before detailed routing stand open on that measure. No gcell
  edge is short of tracks.
* The result stream's earliest clock pin is at 4.950 ns, within 1 ps of
  the window's floor.
* Sign-off's RTL check of the top rests 419 of 15,417 compare points on
  random cycles.
* The growth of the top's cells was classed by ``make measure_cells`` but
  not traced to its trees again as for release 1.0 (specification, What
  drives the growth).
* Release 1.3's top sinks against the partitions' mean were not read for
  the comparison above.
* The layout runs of the bring-up are in the table above; their logs were
  not kept beyond the build folders.
