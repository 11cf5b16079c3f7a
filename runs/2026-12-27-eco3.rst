==========================================
2026-12-27: release 1.3 ECO on the top
==========================================

Release 1.3 keeps release 1.2's change, RTL and gate patch, and mends its
ECO layout where it broke a rule of the specification or could not repeat.
A new clock leaf buffer now faces its trunk, the free detailed routes are
bounded by iterations instead of wall time, and the release's whole run
follows the partition's own run, as in ``make signoff``. The ECO was run
again from its placement stage (``make LEVEL=conv_engine VARIANT=eco1
synth layout``), the four stages after the patch being the ones that
changed.

Trunks
======

``make measure_trunks`` on release 1.2's ECO layout (sign-off's export of
the layout of 03d644d):

.. code-block:: text

   trunk nets 1011, wire 85185.7 um, pin access within 5.0 um of a pin
         1.64 um on Metal1 to Metal3 in clknet_10_26__f_core_clk
   FAIL trunk wire on Metal1 to Metal3 beyond pin access 1.64 um in 1 nets, 1 low vias away from pins, limit 0

The new leaf buffer ``eco1_clock_leaf_5`` (``sg13g2_buf_8``) stood at
(888.00, 1179.36) um in orientation R0, with its input ``A`` at the cell's
west end (x 888.57 to 889.51 um). The trunk came down on Metal4 at
x = 896.05 um from a Metal5 wire to the north-east. The VSS Metal4 strap at
x = 894.08 to 894.88 um ran between the two, so the router crossed under
it on Metal3 from x = 896.15 to 892.63 um and went up again to Metal4 and
Metal5 to reach the pin. That 3.52 um jog lies 1.64 um beyond the 5 um of
pin access. Routing the net again first with its rule found the same way,
since the cell's input was on the wrong side of the strap.

The placement stage now turns each new leaf buffer to its row's
orientation or the mirrored one (R0 or MY, MX or R180), whichever puts
its input nearer the trunk net's Metal4 and Metal5 wire, and holds the
buffers with the released cells through the later legalizations:

.. code-block:: text

   eco1: clock: leaf buffer eco1_clock_leaf_1 turned to MY, its input 27.7 um from the trunk's Metal4 and Metal5 wire against 29.7
   eco1: clock: leaf buffer eco1_clock_leaf_2 turned to MY, its input 86.6 um from the trunk's Metal4 and Metal5 wire against 88.1
   eco1: clock: leaf buffer eco1_clock_leaf_3 kept at R0, its input 68.2 um from the trunk's Metal4 and Metal5 wire
   eco1: clock: leaf buffer eco1_clock_leaf_4 kept at R0, its input 52.3 um from the trunk's Metal4 and Metal5 wire
   eco1: clock: leaf buffer eco1_clock_leaf_5 turned to MY, its input 64.6 um from the trunk's Metal4 and Metal5 wire against 68.7

On release 1.3's ECO layout the measurement covers all 1,011 trunk nets,
the four whose pins the ECO changed (``clknet_10_20__f_core_clk``,
``clknet_10_21__f_core_clk``, ``clknet_10_26__f_core_clk`` and
``clknet_11_16__f_core_clk``) among them:

.. code-block:: text

   pass trunk wire on Metal1 to Metal3 beyond pin access 0.00 um in 0 nets, 0 low vias away from pins, limit 0
   pass trunk nets without the clock_trunk rule: 0, limit 0

The router's own report (``DRT-9860``) names no trunk net in any route of
the stage, and the finish stage's reroute of the four trunk nets leaves 0
violations.

Route bound
===========

Release 1.2's free routes ran ``detailed_route`` with a limit of 1,200 s.
The router starts a route that does not close again while that gains, and
under a time limit it routes late nets no more in the limit's last
quarter, so a slow or loaded machine could end with a different layout.
The routes now take no time limit and the router's own bound of 64
iterations (``route_iterations`` in the ECO's settings), and the stage
fails where a violation is left.

.. list-table::
   :header-rows: 1

   * - route of release 1.3's ECO
     - rounds
     - wall time
     - violations left
   * - first route (2,280 nets whose pins changed)
     - 9
     - 185 s
     - 0
   * - timing round 1 (100 nets)
     - 2
     - 4 s
     - 0
   * - trunk reroute at the finish (4 nets)
     - 1
     - 1 s
     - 0

The router still counts the supply grid's 42,760 Via4 ``Minimum Cut``
markers and prints ``DRT-9910`` at the end of each route; sign-off's
router check and the kit's DRC deck pass them. A probe with 6 threads and
no limit, and the stage with 8 threads under release 1.2's limit, gave the
same violation count at every round of the first route (73, 34, 118, 34,
29, 11, 0 in the last start). The ECO built twice from 632de02, in the work
tree and in a second worktree, gave the same DEF (MD5 5a9b9804...), and so
did the fresh clone below.

Layout
======

The first route moved 9,217 released wires. Timing by the stage's
extraction after it was -1.085 ns: log 1's compare of the sequencers'
``busy`` vote, whose released driver (``_10161_``, ``nand2_2``) carries six
loads over 0.213 pF, into ``u_vote_log1/differ_q``. Log 2's ``differ_q`` missed by
0.11 ns. The timing round added 2 buffers for the
load limit and 39 buffers for setup, resized 10 new cells, routed 100 nets
again (1,305 released wires moved) and left +0.136 ns setup and +0.110 ns
hold. Release 1.2's first route had missed by 0.856 ns and needed one cell.

.. list-table::
   :header-rows: 1

   * - class of added cells
     - release 1.2 (03d644d)
     - release 1.3 (9485527)
   * - logs and register file patch, from synthesis
     - 998
     - 998
   * - buffers at the fanout limit
     - 2
     - 2
   * - buffers beside the drivers of far loads
     - 66
     - 66
   * - clock leaf buffers
     - 5
     - 5
   * - reset and scan enable buffers
     - 8
     - 8
   * - repairs before routing, timed on a held global route
     - 67
     - 67
   * - repairs on the extracted layout
     - 1
     - 41
   * - in all
     - 1,147
     - 1,187

Before and after, against release 1.2's ECO layout and release 1.0's top.
Sign-off figures come from the whole runs (release 1.0: ``conv_engine`` at
2755ab5; release 1.2: ``record_conv_engine_eco1`` at 03d644d; release 1.3:
``record_conv_engine_eco1`` at 9485527), the others from the project's own
make targets on the same layouts (``make checks_eco1`` for the ECO
layouts).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.2
     - release 1.3
   * - cells added, goal at most 1,103
     - none
     - 1,147
     - 1,187
   * - nets rerouted, goal at most 3,350
     - none
     - 10,575
     - 10,541
   * - setup, slow / fast (ns), functional mode
     - +0.252 (scan) / +3.140
     - +0.120 / +3.131
     - +0.238 / +3.130
   * - hold, slow / fast (ns), functional mode
     - +0.372 / +0.113
     - +0.372 / +0.114
     - +0.372 / +0.112
   * - flat timing, setup slow / hold fast (ns)
     - +0.162 / +0.093
     - +0.072 / +0.093
     - +0.136 / +0.093
   * - clock insertion, slow (ns), limit 5.1
     - 5.092
     - 5.095
     - 5.095
   * - core skew, slow (ns), limit 0.7
     - 0.457
     - 0.457
     - 0.457
   * - result stream clock pins, slow (ns), window 4.95 to 5.1
     - 4.951 to 5.092
     - 4.954 to 5.095
     - 4.954 to 5.095
   * - trunk wire on Metal1 to Metal3 beyond pin access
     - 0
     - 1.64 um in 1 net
     - 0
   * - block shapes on reserved Metal5 tracks
     - 0
     - 0
     - 0
   * - padded cells closer than one site
     - 0 of 4,238
     - 0 of 4,280
     - 0 of 4,280
   * - IR drop (%)
     - 0.119
     - 0.124
     - 0.124
   * - power on the workload (mW)
     - 79.3
     - not recorded (run without the partitions' runs)
     - 79.79
   * - mutants, all and control
     - 29/30, 17/20
     - 29/30, 18/20
     - 29/30, 18/20

Release 1.2's padding and reserved-track figures were measured again for
this table on sign-off's export of its layout. The result stream window is
met by 4 ps at its low end (4.954 against 4.95 ns), as in release 1.2.

Worst path of each group
========================

From the whole run of release 1.3 (``scripts/path_groups.py`` on
``record_conv_engine_eco1``), functional mode, with release 1.2's run read
the same way and release 1.0's top from its release notes:

.. list-table::
   :header-rows: 1

   * - group
     - setup slow, 1.0 / 1.2 / 1.3 (ns)
     - hold fast, 1.0 / 1.2 / 1.3 (ns)
     - worst setup path of release 1.3 (slow)
     - worst hold path of release 1.3 (fast)
   * - registers
     - +0.456 / +0.120 / +0.238
     - +0.113 / +0.114 / +0.112
     - ``u_register_handshake.access_address[0]`` to
       ``u_reg_file.response_rdata[5]``
     - ``u_reg_file.weight_data[62]`` to ``A_DIN[62]`` of
       ``u_weight_store.u_data_low``
   * - inputs
     - +1.500 / +1.483 / +1.490
     - +0.124 / +0.124 / +0.124
     - ``res_ready`` to ``u_result_stream.g_set[1].copy_q[10]``
     - ``haddr[10]`` to ``u_ahb_port.request_address[8]``
   * - outputs
     - +0.667 / +0.530 / +0.526
     - +0.198 / +0.198 / +0.198
     - ``u_result_stream.g_set[2].copy_q[15]`` to ``res_data[5]``
     - ``u_ahb_port.hrdata[29]`` to ``hrdata[29]``
   * - crossings
     - +4.621 / +4.534 / +4.516
     - not checked
     - ``u_ahb_port.request_address[2]`` (``fab_clk``) to
       ``u_register_handshake.access_address[2]``
     - none
   * - asynchronous
     - +0.270 / +0.254 / +0.261
     - +0.123 / +0.123 / +0.123
     - ``core_rst_n`` to ``u_reset_control.u_pix_sync.meta_q``, recovery
     - ``hresetn`` to ``u_ahb_port.hrdata[22]``, removal
   * - scan
     - +0.252 / +0.237 / +0.243
     - +0.118 / +0.122 / +0.119
     - ``scan_in[32]`` to the scan input of ``u_cam_port.data_q[2]``
     - ``u_result_stream.entry_q[14][13]`` to the scan input of
       ``u_result_stream.entry_q[11][8]``

The registers' worst setup path is the register port's read data, as in
release 1.2, now with 0.118 ns more. Release 1.0's ran from a partition's
status flag into the register file with +0.456 ns, and its paths are in the
release notes (Release 1.0, Worst path of each group).

Sign-off
========

DRC of release 1.2's whole run
------------------------------

Release 1.2's whole run (``record_conv_engine_eco1`` at 03d644d) was made
without the partition's own run under ``build/signoff``. A hardened block
counts as checked inside only beside a run of its own in which DRC and LVS
passed on the same GDS, so sign-off read each partition's GDS whole. The
partition's GDS was the same file that its own run signs off (SHA-256
834c114f... of ``build/flow/conv_partition/final.gds`` in both runs). What
differed is the kit's SRAM inside it: ``RM_IHPSG13_1P_512x32_c2_bm_bist``
is a black box at the level that places it (the partition's own run, and
the five SRAMs at the top), but inside a partition's GDS read whole it is
checked with the rest. The 6,144 markers of ``metal1_pin_Offgrid`` were
counted again from the deck's report (``back.lyrdb``) and the checked GDS:

.. list-table::
   :header-rows: 1

   * - where
     - markers
   * - ``u_part0``, ``u_part1``, ``u_part2``, ``u_part3``
     - 1,536 each
   * - top level outside the partitions
     - 0
   * - Metal1 pin shapes off the 5 nm grid, by cell of the checked GDS
     - 3,072 in ``RM_IHPSG13_1P_BLDRV``, 3,072 in ``RSC_IHPSG13_WLDRVX4``,
       12 in ``RSC_IHPSG13_CBUFX8``, all cells of the kit's SRAM

The shapes are pins of the SRAM's bit-line and word-line drivers and of
one buffer, drawn off the 5 nm grid in the kit's own layout. Release 1.2's record gave the first
marker's place and said the shapes lay inside ``u_part1``; they lie in all
four partitions. The same report also holds 201 ``M1.b`` markers along
x = 416.70 um at the top, at the edge of the SRAM ``u_weight_store.u_check``,
which sign-off did not list as an item. DRC took 93 minutes of that run.

Release 1.3's whole run
-----------------------

The partition's whole run was made first in the work tree, on the same
GDS, as ``make signoff`` makes it (``signoff run
signoff/conv_partition.toml``, SIGNOFF PASS, 30 passed, 6.6 minutes). The
ECO layout's whole run followed with ``--record`` on a clean worktree of
9485527 (folder ``record_conv_engine_eco1``, 19.9 minutes):

.. code-block:: text

   PASS  lvs          13 of 13 items passed, 600 s
           note: black boxes, not checked inside: conv_partition (passed in .../signoff/conv_partition/report.json)
   PASS  drc          3 of 3 items passed, 1189 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        4 of 6 items passed, 0 s
           fail cells_added: 1187 (at most 1103)
           fail nets_rerouted: 10541 (at most 3350)
   SIGNOFF OPEN conv_engine_eco1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

DRC ran 862 rules with 0 markers, the kit deck's extra rules included.
Setup +0.238 ns and hold +0.112 ns over both modes and corners, IR drop
0.124%, 79.79 mW on the workload with the partitions' power, coverage 100%
of lines and 99.37% of branches, mutants 29 of 30 and 18 of 20,
equivalence with the patched RTL's synthesis, ``[frozen]`` with 0 changes.
Its figures were written to ``runs/signoff.csv`` (38ffaaa).

Fresh clone
-----------

``make signoff`` ran on a fresh clone of 38ffaaa in the project's workspace,
its build folder empty at the start. ``make routed`` and ``make
LEVEL=conv_engine VARIANT=eco1 synth layout`` built the three layouts
first (13.7 minutes), while the work tree's whole run was in progress, and
``make signoff`` then found them current and made every check and sign-off
run (56.3 minutes):

.. code-block:: text

   SIGNOFF PASS conv_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS conv_engine: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF OPEN conv_engine_eco1 (not signed off): 31 passed; open: goals; not applicable: rebuilt, faults
   pass every own check and every bad input

Each level's record check compared its figures with ``runs/signoff.csv``
and passed (19, 21 and 21 items). Every own check of both top layouts
passed (floorplan, voter and set drivers, clock, trunks, reserved tracks,
TopMetal2, padding, flat timing, result stream timing, reset X checks,
scan shift, path groups), and 40 bad inputs were rejected. The final DEFs
came out byte for byte as in the recorded runs (SHA-256 of
``final.def``: partition 2c370cb7..., release 1.0's top 71d7d877...,
ECO layout 72df97cb..., as in the inputs of the work tree's runs
``conv_partition`` and ``record_conv_engine_eco1``).
Each GDS differs from the work tree's only in the date fields of its
library and cell headers: with those zeroed, a short script (not kept)
read the same SHA-256 for all three.

Release runs
------------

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
   * - ``release_conv_engine`` (release 1.0's top)
     - SIGNOFF PASS (31 passed)
     - 10.0 minutes
   * - ``release_conv_engine_eco1``
     - SIGNOFF FAIL (31 passed; failed: goals)
     - 11.7 minutes

The release bars take no open item, so the ECO layout's two goals fail its
``--release`` run, as they did in release 1.1's. Every other item of it
passed.

Hand-off
--------

``make handoff`` on the same clone, pulled to f6efc70 (records and
documents only, no layout input changed), wrote 40 files and the manifest
in 4.1 minutes. Its 20 checks of the views passed, among them the trunk,
reserved-track and TopMetal2 measurements of both levels, the stand-alone
reads of both modes' constraints and the insertion delay of each timing
view. The manifest check read the manifest against ``signoff/pending``,
``runs/signoff.csv`` and the clone's whole runs:

.. code-block:: text

   pass conv_engine_eco1: SIGNOFF OPEN as in build/signoff/conv_engine_eco1/report.json
   pass conv_partition: SIGNOFF PASS as in build/signoff/conv_partition/report.json
   pass manifest build/handoff/MANIFEST.rst: release 1.3, conv_engine_eco1 SIGNOFF OPEN, conv_partition SIGNOFF PASS as the record holds

CI
--

``.ci/run`` on a fresh clone of 46e0ef0 with an empty home: 14 passed, 0
failed, in 10.7 minutes. Later commits change only this record and the
release notes.

Goals
=====

.. list-table::
   :header-rows: 1

   * - goal
     - release 1.1 (4929592)
     - release 1.2 (03d644d)
     - release 1.3 (9485527)
   * - cells added, at most 1,103
     - 1,205
     - 1,147
     - 1,187
   * - cells removed and moved, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - nets rerouted, at most 3,350
     - 10,837
     - 10,575
     - 10,541

No further attempt at the two goals was made. They stay in
``signoff/pending`` with the best routed figures (1,147 cells, release
1.2; 10,541 nets, release 1.3) and every attempt. Release 1.3 adds 40 cells
more than release 1.2: its first route laid the logs' compare nets
differently, and the timing round needed 41 cells where release 1.2's
needed one.

What failed or went unchecked
=============================

* The ECO's two goals, as above. The top of release 1.3 is not signed
  off; release 1.0 stays the signed-off layout.
* The ECO still routes with every wire free and moves 9,217 released
  wires in its first route. Its first route's incremental global route
  leaves 2,886 tracks over the adjusted capacity on 2,556 gcell edges, all
  with free tracks (``GRT-9010``), and the timing round's 45, and detailed
  routing starts from them. The rule of no overflow before detailed
  routing is therefore not met, as in releases 1.1 and 1.2; both routes
  closed with 0 violations.
* Sign-off's check of the ECO layout's netlist against the RTL rests 413 of
  15,417 compare points (SRAM data inputs) on 20,000 random cycles, not on
  a proof.
* The byte-for-byte comparison of the GDS files ignores their date fields;
  the script that zeroed them was not kept.
* Release 1.2's padding and reserved-track figures were measured on
  sign-off's export of its DEF, not on the flow's own DEF, which release
  1.3's build replaced.
