=================================================
2026-12-28: release 2.2, capture and weight store
=================================================

Release 2.2 mends three faults of the top's RTL and lays the top out once
more. The partition's RTL and layout are release 2.1's: its final DEF and
GDS are byte for byte those of release 2.1 (MD5 a7502fcb and 10592aa6).

* The sequencers leave the line wait for the layers when no line buffer is
  full and the line writer's ``capture_active`` is low, so a window whose
  last line ends unstored drains its strip (design review, D1).
* A camera reset in the cycle that stores the window's last line no longer
  arms the capture again, and an arm clears the keep and last-line marks of
  a line in progress (D2).
* Every register that reaches a weight macro's enable, address or data is
  cleared at a core clock edge from the synchronized reset, or has no reset
  where it is read only with its strobe (D3).

The figures come from the layouts' logs, from the whole runs
``record_conv_partition`` and ``record_conv_engine`` and from the project's
own checks on the same layouts.

Tests of the mends
==================

Each test fails on release 2.1's RTL (d360f68) and passes on release 2.2's,
in the four-state simulator and in the simulator of the sign-off bench.

.. list-table::
   :header-rows: 1

   * - mend
     - test or check
     - release 2.1
   * - D1
     - ``test=window`` (``test_last_line``): S 8, Wt 26, line 7 starts
       while line 5 loads and line 6 holds the other buffer, ended by
       blanking and by the next frame's start
     - ``BENCH FAIL strip not finished after 10192 core cycles, 0 of 832
       words``
   * - D2
     - ``test=camera`` (``test_reset_after_capture``): ``cam_rst_n`` falls
       60 to 140 ns after the last pixel of the window's last line in
       steps of 2.5 ns, with S 2 and S 4
     - ``BENCH FAIL result word 0 is 7f808080, model 807f7f7f``, and with
       S 4 ``STATUS 402, expected 002``
   * - D3
     - ``make weight_macro_resets`` on the synthesized and routed top, and
       ``make weight_macro_resets_bad`` on release 2.1's synthesized top
     - ``WEIGHT MACRO RESETS FAIL asynchronous clear or preset not tied
       inactive on 184 registers``

On release 2.2 the weight check reads:

.. code-block:: text

   WEIGHT MACRO RESETS PASS 3 macros, 15 pin groups from 184 registers, none with an asynchronous clear or preset, and no input port

In the camera sweep the mended RTL stores the window's last line when the
reset comes late enough (about 24 of 33 resets in the four-state
simulator, 16 to 17 in the bench's simulator), and otherwise runs the strip
on the next frame, as the interface allows. The bench's coverage is 100% of
lines and 99.38% of branches. The mutants reach 28 of 30 and 17 of 20. The
new survivor 1 sticks one sequencer copy's line release at 0; the control
voter outvotes it, and no log compares the sequencers' outputs, so it is
not observable at the ports. Survivors 15, 91, 101 and 102 are those of
release 2.1.

The top's synthesis gives 23,624 cells (release 2.1: 23,494). Top
equivalence against release 2.0's RTL no longer holds, by design, and CI
runs the weight check and its bad inputs in its place. The partition's
proof against release 2.0 stands.

Layouts of the top
==================

The first layout with the new RTL showed how little it took to move the
top. Each row is a top layout from the same RTL. Global route is the
figure of the first full global route, before the repairs of that stage.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - global route, tracks over
     - result
   * - r1
     - none (release 2.1's flow)
     - 3,880 on 2,723 edges
     - the ECO's setup repair rebuffered 435 nets for one register read
       path 2 ps inside the 0.10 ns margin; legalization moved cells up to
       660 um and the route kept about 4,000 violations
   * - r1'
     - ECO setup repair limited to few cells, no cell moves
     - 3,880
     - routed clean; the floorplan check failed one log compare 143.6 um
       from its vote (bound 100 um)
   * - r2
     - the 429 log compares' votes held during the placement improvement
     - 4,185 on 2,877 edges
     - sign-off slack -0.029 ns setup (``response_rdata[9]``) and
       -0.017 ns hold (``weight_data[40]`` to ``A_DIN[40]``)
   * - B
     - only a compare left beyond the bound placed on its vote again
     - 4,041 on 2,842 edges
     - sign-off slack +0.011 / +0.112 ns; the killed record run failed
       crossings (a read pointer synchronizer's first stage fed a lockup
       latch); flat timing -0.029 ns
   * - C
     - scan stitch keeps first stages inside their runs, and a setup margin
       of 0.20 ns before detailed routing
     - 9,679 on 6,568 edges
     - stopped before detailed routing
   * - D
     - the same stitch alone
     - 5,415 on 3,655 edges
     - stopped: the detailed route still had 19,039 violations
   * - B2
     - layout B, hold repair keeps the ECO's setup margin
     - 4,041
     - flat timing +0.103 ns on the scan path, -0.008 ns on
       ``response_rdata[9]``
   * - B3 (release)
     - layout B; the ECO moves the scan order, buffers one-drive cells on
       late paths and keeps the setup margin in hold repair
     - 4,041
     - every check passes (below)

Three causes stood behind the misses:

* The register port's read path to ``response_rdata[9]`` runs through
  ``a221oi_1``, ``nand4_1`` and ``nand3_1`` cells, each driving about
  50 fF with 1.0 to 1.2 ns edges. The kit has those gates in one drive, so
  sizing cannot speed them, and the repair at global route had read the
  path at +0.237 ns. The ECO now puts a buffer beside each such cell on a
  path under the setup margin. Three were added, and the flow's setup went
  from -0.008 to +0.164 ns.
* The ECO's hold repair for shift mode at ``u_cam_port.vsync_q``, the first
  flop of top chain 32, used up the functional path from ``scan_in[32]``
  through the same pin. Given the setup margin, it leaves +0.103 ns there.
* The stitch ended a domain's run on ``u_read_pointer_sync.meta_q[3]``
  behind ``meta_q[2]``. A stitch that avoids it moved the global route by
  1,374 tracks (D), so the ECO mends the order on the routed
  layout instead, by moving the nearest flop that is no first stage
  (``u_pixel_fifo.entry_q[2][1]``) to the end of the run.

The release layout's ECO took four rounds: the first changed the scan order,
the partitions' clock entries, 213 clock trim cells and the three stage
buffers; the next two set the entries again and trimmed 6 more; the fourth
changed nothing. A rerun from the clock tree stage with the setup repair's
options in a tools hook gave the same final DEF (MD5 910fa6c1).

Global route
============

The top's first global route leaves no gcell edge short of tracks, but
4,041 tracks over the adjusted capacity on 2,842 edges, against release
2.1's 3,460 and release 2.0's 3,201. The aim of no overflow stays unmet, as
in every release. The spread over r1, B and D, from the same RTL, is 3,880
to 5,415 tracks for small changes of placement, which is larger than the
difference between releases. No floorplan change was made in this release.

Whole runs
==========

The record runs were made with ``--record`` in the work tree, the partition
first, on the layouts of 92e846f (the same final DEF as 1a09a20), and
154af36 adds their figures to ``runs/signoff.csv``. Their folders are
``record_conv_partition`` and ``record_conv_engine``:

.. code-block:: text

   SIGNOFF PASS conv_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS conv_engine: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's run gives ``power_mw=70.238`` (goal at most 72.3),
``setup_slack_ns=0.17568``, ``hold_slack_ns=0.11173`` and
``synth_cells=23615``, and its IR drop check reads 0.151% on VDD and 0.101%
on VSS. DRC ran 862 rules with no marker, and the last check ended 1,436 s
after the start. The partition's run gives the figures of release 2.1
(11.958 mW, +0.692 and +0.065 ns). A record run of the top on layout B was
stopped after its crossings check had failed, and is not in the record.

Fresh clone
===========

``make signoff`` on a fresh clone of 73c6ff5 with an empty build folder
took 61 minutes from RTL for both levels:

.. code-block:: text

   SIGNOFF PASS conv_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS conv_engine: 31 passed; not applicable: frozen, rebuilt, faults
   pass every own check and every bad input

Both runs compared their figures with the record. The clone's final DEF and
GDS files equal the work tree's byte for byte (top DEF MD5 910fa6c1, GDS
087e030b; partition DEF a7502fcb, GDS 10592aa6). Sixty bad inputs were
rejected, among them release 2.1's synthesized top in the weight check. A
first clone, of 154af36, was stopped: CI on 9370c5e had shown that the
top's gated scrub bench still upset ``state_q``, which is now the assembly
of three registers, so its upsets did not take (``ERROR u_seq*.state_q copy
0 bit 0``). 73c6ff5 points the bench at ``held_q``, ``fetch_request_q`` and
``fetch_address_q``, and all 43 groups pass.

From the clone's own checks:

.. code-block:: text

   worst res_data hold: +0.263 ns slow, +0.067 ns fast at 2.216 ns (tree ratio), +0.071 ns fast at 2.213 ns (release 1.0)
   worst res_ready setup: +0.675 ns slow, +2.798 ns fast at 2.216 ns (tree ratio), +2.801 ns fast at 2.213 ns (release 1.0)
   SCAN SHIFT PASS 36 chains, 1278 shift cycles
   GATED SCRUB PASS engine: 43 groups pass
   RESET XCHECK PASS 2012 samples of 5 control outputs
   func   slow_1p08V_125C  setup registers      +0.244   +0.244      0  core_clk>core_clk  u_register_handshake.access_address[1]$_DFFE_PP0P_/Q -> u_reg_file.response_rdata[5]$_DFFE_PP0P_/D

Release runs and hand-off
=========================

On the same clone, ``--release`` gave:

.. code-block:: text

   SIGNOFF PASS conv_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS conv_engine: 31 passed; not applicable: frozen, rebuilt, faults

The top's DRC note reads "the kit's extra rules were not run: this is a
release of over 10,000 cells"; the whole runs ran them. ``make handoff`` on
the clone wrote 41 files in 4.6 minutes, and its manifest check passed:

.. code-block:: text

   pass manifest build/handoff/MANIFEST.rst: release 2.2, conv_engine SIGNOFF PASS, conv_partition SIGNOFF PASS as the record holds

CI
==

``.ci/run`` on a fresh clone of 9370c5e with an empty home ran 17 steps in
16 minutes: 16 passed, and the gated scrub failed, as above. On a fresh
clone of 574f032 it passed all 17 steps in 12.3 minutes. The weight macro
reset step, with release 2.1's synthesis, took 94 s there.

Own checks
==========

On the release layout, in the work tree:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make measure_clock`` (slow)
     - insertion 5.096 ns, mean 4.718 ns, skew 0.558 ns; result stream
       sinks 4.963 to 5.096 ns; top sinks within 0.132 ns of the
       partitions' mean (0.075 typical, 0.067 fast); trunk spread 0.023 ns
   * - ``fab_clk`` mean arrival (``make measure_clock``)
     - 4.698 ns slow, 2.952 ns typical, 1.997 ns fast, over 87 registers
   * - ``make flat_timing``
     - setup +0.173 ns (slow), hold +0.065 ns (fast)
   * - ``make check_floorplan``, ``check_sets_routed``
     - 0 failures; log compares at most 22.3, 21.6 and 77.8 um from their
       votes in sets 0, 1 and 2
   * - trunks, reserved tracks, TopMetal2, padding
     - 0 at both levels
   * - ``make measure_cells``
     - 23,615 cells in synthesis, 32,663 as placed; 1,178 hold buffers and
       3 one-drive stage buffers
   * - ``make weight_macro_resets``
     - PASS on the synthesized and routed netlists

What was not done
=================

* No floorplan change was tried against the global route figure, which the
  release's aims leave open.
* The first strip after power-on with an unstored last line, whose tile
  rows hold power-up contents, is not simulated (design review, D4).
* Release 2.1's "later ``START`` answers ``ERROR``" was not reached by the
  bench, which fails at the hang first.
