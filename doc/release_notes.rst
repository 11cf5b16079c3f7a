=============
Release notes
=============

Release 1.0 is the signed-off block, with four partitions (``conv_partition``)
and the top (``conv_engine``), built from the frozen RTL. Releases 1.1 to
1.3 keep the released RTL and layouts and add their change as patches under
``eco/`` and an ECO on the released top database (``conv_engine_eco1``), so
make still rebuilds release 1.0 from the same files. Only SIGNOFF PASS of
the sign-off command counts as signed off.

Whole runs are named by their folder under ``build/signoff/``.

Release 1.3
===========

Release 1.3 keeps release 1.2's RTL, gate patch, register map and ``ID``
(0x5743_4E03), and mends its ECO layout (``runs/2026-12-27-eco3.rst``):

* Each new clock leaf buffer is turned so that its input faces its trunk,
  and the trunk measurement gives 0 um on the ECO layout, against 1.64 um
  in one net in release 1.2.
* The ECO's free routes are bounded by the router's iterations, not by
  wall time, and the ECO layout repeats byte for byte.
* The release's whole run follows the partition's own run, and its DRC
  item passes. The markers of release 1.2's run lay in the kit's SRAMs
  inside the partitions, which a top reads whole without the partition's
  run.

The ECO layout passes every check of its whole run but the two goals, which
stay open in ``signoff/pending`` with every attempt, so the top is not
signed off.

.. list-table::
   :header-rows: 1

   * - target of the ECO
     - limit or goal
     - measured
     - commit, run
   * - core clock, setup and hold
     - slack >= 0
     - +0.238 ns, +0.112 ns over both modes and corners
     - 9485527, ``record_conv_engine_eco1`` (whole run, SIGNOFF OPEN)
   * - ECO stage timing, own extraction
     - slack >= 0
     - setup +0.136 ns, hold +0.110 ns
     - 632de02, ECO stage
   * - flat timing
     - slack >= 0
     - setup +0.136 ns (slow), hold +0.093 ns (fast)
     - 632de02, ``make checks_eco1``
   * - clock insertion, skew, result stream pins
     - 5.1 ns, 0.7 ns, 4.95 to 5.1 ns
     - 5.095 ns, 0.457 ns, 4.954 to 5.095 ns (slow)
     - 632de02, ``make checks_eco1``
   * - trunk wire on Metal1 to Metal3
     - 0
     - 0 um in 1,011 trunk nets
     - 632de02, ``make measure_trunks``
   * - DRC, LVS, antenna
     - clean
     - clean (862 rules, 0 markers)
     - 9485527, ``record_conv_engine_eco1``
   * - cells added
     - goal <= 1,103
     - 1,187 (pending)
     - 9485527, ``record_conv_engine_eco1``
   * - nets rerouted
     - goal <= 3,350
     - 10,541 (pending)
     - 9485527, ``record_conv_engine_eco1``
   * - IR drop, power on the workload
     - 2.0%, none
     - 0.124%, 79.79 mW
     - 9485527, ``record_conv_engine_eco1``
   * - ``make signoff``, fresh clone, empty build folder
     - every level and own check
     - ``conv_partition`` PASS (30 passed), ``conv_engine`` PASS (31),
       ``conv_engine_eco1`` OPEN on the goals (31); every own check, 40 bad
       inputs rejected; the three DEFs byte for byte as recorded
     - 38ffaaa, fresh clone
   * - ``--release`` runs
     - no open item
     - ``conv_partition`` PASS, ``conv_engine`` PASS, ``conv_engine_eco1``
       FAIL on the goals (31 passed)
     - 38ffaaa, same clone
   * - hand-off
     - views and manifest
     - 40 files, 20 view checks passed, manifest of release 1.3 checked
     - f6efc70, same clone
   * - CI (``.ci/run``, fresh clone, empty home)
     - every step
     - 14 passed, 0 failed (10.7 minutes)
     - 46e0ef0

Release 1.2
===========

Release 1.2 builds the ECO of release 1.1 again, in five stages with a
database each. It keeps the register map, the behaviour at the ports and
``ID`` (0x5743_4E03) of release 1.1 (specification, Disagreement log of
the top). The top's own logic synthesizes to 23,379 cells.

* Each set's copy of ``IRQ_EN`` bit 5 reloads from a vote of its own, in
  the RTL patch and the gate patch, and the own set check covers those
  copies (``runs/2026-12-26-enable-votes.rst``).
* ``test=inject_top`` checks the ``TOP_LOG`` latency at the ports
  (``runs/2026-12-26-eco2-bench.rst``).
* The attempts to hold the released wires, and the reason the release
  routes with every wire free, are in the specification (Routing the
  change) and ``runs/2026-12-26-eco2.rst``.

The ECO layout meets timing and every electrical, clock and layout check
that its whole sign-off run made. It misses both of its own goals again
and is not signed off.

.. list-table::
   :header-rows: 1

   * - target of the ECO
     - limit or goal
     - measured
     - commit, run
   * - core clock, setup and hold
     - slack >= 0
     - +0.120 ns, +0.114 ns over both modes and corners
     - 03d644d, ``record_conv_engine_eco1`` (whole run, SIGNOFF FAIL, see
       below)
   * - ECO stage timing, own extraction
     - slack >= 0
     - setup +0.072 ns, hold +0.112 ns
     - 03d644d, ECO stage
   * - flat timing
     - slack >= 0
     - setup +0.072 ns (slow), hold +0.093 ns (fast)
     - 03d644d, ``make checks_eco1``
   * - cells added
     - goal <= 1,103
     - 1,147 (pending)
     - 03d644d, ``record_conv_engine_eco1``
   * - cells removed, cells moved
     - goal 0
     - 0, 0 (``[frozen]`` passed)
     - 03d644d, ``record_conv_engine_eco1``
   * - nets rerouted
     - goal <= 3,350
     - 10,575 (pending)
     - 03d644d, ``record_conv_engine_eco1``
   * - held routes (attempts)
     - global route without overflow
     - 246 and 237 tracks over; 5,264 to 6,460 released nets moved by the
       first held route
     - 7a89276, 2efa9e6, 907fd39, ECO stage
   * - synthesized cells of the top
     - ceiling 24,000
     - 23,379
     - 03d644d, ``record_conv_engine_eco1``
   * - clock insertion, skew, result stream pins, top sinks
     - as release 1.0
     - 5.095 ns, 0.457 ns, 4.954 to 5.095 ns, 0.101 ns
     - 03d644d, ``make checks_eco1``
   * - trunk wire on Metal1 to Metal3 beyond pin access
     - 0
     - 1.64 um in one net (pending)
     - 03d644d, ``make checks_eco1``
   * - own checks, checks and bad inputs of the ECO layout
     - pass
     - all pass but the trunk measurement; every bad input rejected
     - 03d644d, ``make checks_eco1``

.. list-table::
   :header-rows: 1

   * - item
     - result
     - commit, run
   * - version
     - 1.2 (not signed off)
     - the repository head (``HANDOFF_RELEASE`` 1.2), no release commit named
   * - whole sign-off run of ``conv_engine_eco1`` with ``--record``
     - SIGNOFF FAIL with 27 passed. DRC failed on 6,144 off-grid Metal1
       pin shapes inside a partition instance, LVS because the partition
       was not shown clean, and the level check because no run of the
       partition's own stood beside it. The goals stand open. The run was
       made alone in the work tree, without the partition's run that
       ``make signoff`` makes first, and took 95 minutes. Its figures lack
       the partitions' power (24.4 mW against 79.8 mW in release 1.1), so
       its record was not committed.
     - 03d644d, ``build/signoff/record_conv_engine_eco1``
   * - partition's own whole run, then ``--only lvs,levels`` of
       ``conv_engine_eco1``
     - ``conv_partition`` SIGNOFF PASS (30 passed). With that run beside
       it, LVS 13 of 13 and levels 1 of 1 passed for the ECO layout. DRC
       was not run again, because its extra rules take over an hour.
     - cc8f4c6 work tree, layout of 03d644d, ``build/signoff/conv_partition``,
       ``build/signoff/eco1_lvs_levels``
   * - ``make signoff`` from a fresh clone, ``--release``, ``make handoff``
     - not run, because the ECO layout was ready about three hours before
       the session's end and a whole run of the top's ECO took 95 minutes
       on its own
     - none
   * - CI (``.ci/run``, fresh clone, empty home)
     - 14 passed, 0 failed
     - 1adfe15

Release 1.2's record placed the DRC markers inside ``u_part1``. Counted
again for release 1.3, they lie in the kit's SRAMs inside all four
partitions (1,536 each), which sign-off reads whole when no run of the
partition's own stands beside the top's. Release 1.3's whole run, made after
the partition's, passed DRC (``runs/2026-12-27-eco3.rst``, Sign-off).

Release 1.1
===========

Release 1.1 adds the register ``TOP_LOG`` (0x028, read only). For each set
of the top it holds a sticky flag and an 8-bit saturating count of the
cycles in which that set's copy of its sequencer state (143 bits), its
sequencer ``busy`` and its result FIFO control (20 bits) differed from the
vote.

* ``STATUS`` bit 11 is the OR of the flags, and ``IRQ_EN`` bit 5 enables
  it onto ``irq``.
* ``CLEAR`` clears the logs.
* ``INJ_TOP`` target 5 and a hold option reach every compared bit.
* ``ID`` reads 0x5743_4E03.

The design is in the specification (Disagreement log of the top, Placement
of the logs) and the interface.

.. list-table::
   :header-rows: 1

   * - target of the ECO
     - limit or goal
     - measured
     - commit, run
   * - core clock, setup and hold
     - slack >= 0
     - +0.192 ns, +0.112 ns over both modes and corners
     - 3a2b2e1, ``record_conv_engine_eco1`` (whole run, ``--record``,
       SIGNOFF OPEN on the two goals)
   * - flat timing
     - slack >= 0
     - setup +0.088 ns (slow), hold +0.093 ns (fast)
     - 4929592, ``make checks_eco1``
   * - cells added
     - goal <= 1,103
     - 1,205 (pending)
     - 4929592, ``eco1_goals`` (``--only frozen,goals``)
   * - cells removed, cells moved
     - goal 0
     - 0, 0 (``[frozen]`` placement passed)
     - 4929592
   * - nets rerouted
     - goal <= 3,350
     - 10,837 (pending), from 9,650 released nets with changed wires and
       1,205 new
     - 4929592, ``eco1_goals`` (``--only frozen,goals``)
   * - synthesized cells of the top
     - ceiling 24,000
     - 23,470, 4,086 registers
     - 3a2b2e1, ``record_conv_engine_eco1``
   * - power, workload
     - none
     - block 79.8 mW (79.3 mW in release 1.0)
     - 3a2b2e1, ``record_conv_engine_eco1``
   * - set bands, floorplan measure
     - the floorplan's half full, taken past by the specification
     - 50.2, 50.3, 50.4%
     - 4929592, ECO stage
   * - clock insertion, skew, result stream pins, top sinks
     - as release 1.0
     - 5.096 ns, 0.457 ns, 4.955 to 5.096 ns, 0.104 ns
     - 4929592, ``make checks_eco1``
   * - scan
     - new flops on chains
     - 42 new scan flops in chains 33 to 35 (1,044, 1,017, 1,014 flops),
       all 36 chains shift
     - 4929592, ``make checks_eco1``

.. list-table::
   :header-rows: 1

   * - item
     - result
     - commit, run
   * - version
     - 1.1 (not signed off)
     - e02d5a7
   * - ``make signoff``, fresh clone, empty build folder
     - ``conv_partition`` SIGNOFF PASS (30 passed), ``conv_engine``
       (release 1.0) SIGNOFF PASS (31 passed), ``conv_engine_eco1`` SIGNOFF
       OPEN (31 passed, open: the two goals), lock and record compared.
       Both top layouts came out byte for byte as in the work tree. Every
       own check of both top layouts passed and 37 bad inputs were
       rejected. The run took 61.5 minutes.
     - e02d5a7
   * - ``signoff run --release``, ``conv_engine_eco1``
     - SIGNOFF FAIL with 31 passed and the goals failed, because the
       release bars take no open item
     - e02d5a7, ``build/signoff/release_conv_engine_eco1`` on the same clone
   * - ``make handoff`` (views of the ECO layout)
     - 40 views and reports and the manifest in 2 min 42 s, all 17 view
       checks passed, pin tables match
     - e02d5a7, ``build/handoff/MANIFEST.rst`` on the same clone
   * - CI (``.ci/run``, fresh clone, empty home)
     - 13 passed, 0 failed, 12.2 minutes
     - b6de58a

Release 1.1 is therefore built, checked and handed off, but not signed off.
Its sign-off is OPEN on its two own goals and its ``--release`` run fails
on them. The hand-off manifest says so for each level (the top SIGNOFF
OPEN, the partition SIGNOFF PASS), and ``make handoff`` fails where that
claim differs from ``signoff/pending`` and ``runs/signoff.csv``.
``runs/2026-12-26-eco1.rst`` has the ECO, its attempts and its runs, and
``runs/2026-12-26-handoff.rst`` gives what changed in the views against
release 1.0.

Release 1.0
===========

Release 1.0 gives SIGNOFF PASS at both levels. Its runs are recorded in
``runs/2026-12-26-release.rst``.

.. list-table::
   :header-rows: 1

   * - item
     - result
     - commit, run
   * - version
     - 1.0
     - 7dcc2b8
   * - ``make signoff``, fresh clone, empty build folder
     - Both levels SIGNOFF PASS (30 and 31 passed, record compared), both
       layouts byte for byte those of the recorded runs, every own check
       passed, 28 bad inputs rejected, 38.6 minutes.
     - 7dcc2b8
   * - ``signoff run --release``, ``conv_partition``
     - SIGNOFF PASS, 30 passed
     - 7dcc2b8, ``build/signoff/release_conv_partition``
   * - ``signoff run --release``, ``conv_engine``
     - SIGNOFF PASS, 31 passed
     - 7dcc2b8, ``build/signoff/release_conv_engine``
   * - ``make handoff``
     - 24 views, 17 rule and view reports, manifest; every view check
       passed
     - 7dcc2b8, ``build/handoff/MANIFEST.rst``

Worst path of each group
------------------------

The top's setup slack of +0.252 ns in the README's targets is a scan path
that does not exist with ``scan_en`` at 0, so the slack rows there do not
give the margin of the functional logic. ``make path_groups`` reads each
level's whole sign-off run and names the worst path of each group. The rows
below come from the runs ``conv_partition`` and ``conv_engine`` of ``make
signoff`` on a fresh clone of 7dcc2b8, in the functional mode.
``runs/2026-12-26-path-groups.rst`` defines the groups and gives the shift
mode, which has more than 16 ns of setup and the same hold.

.. list-table::
   :header-rows: 1

   * - level, run
     - group
     - setup slow / fast (ns)
     - hold slow / fast (ns)
     - worst setup path (slow)
     - worst hold path (fast)
   * - partition, ``conv_partition``
     - registers
     - +0.669 / +5.154
     - +0.403 / +0.087
     - ``u_copy0/multiplier_q[16]`` to
       ``u_copy1/gen_lane[1].u_lane.product_q[15]``
     - ``u_copy0/cmd_q[7]`` to the SRAM's ``A_ADDR[7]`` in ``u_copy0``
   * - partition, ``conv_partition``
     - inputs
     - +1.142 / +3.901
     - +0.332 / +0.098
     - ``part_index[0]`` to the SRAM's ``A_DIN[25]`` in ``u_copy1``
     - ``part_index[1]`` to the SRAM's ``A_DIN[31]`` in ``u_copy0``
   * - partition, ``conv_partition``
     - outputs
     - +4.183 / +5.115
     - +0.527 / +0.166
     - ``u_copy1/u_log.count_q[3]`` to ``st_count[11]``
     - ``rd_data[26]`` to its port
   * - partition, ``conv_partition``
     - asynchronous
     - +1.797 / +4.028
     - +0.387 / +0.125
     - ``copy_rst_n[2]`` to ``u_copy2/read_q[16]``, recovery
     - ``copy_rst_n[0]`` to ``u_copy0/u_log.uncorr_q``, removal
   * - partition, ``conv_partition``
     - scan
     - +3.078 / +4.522
     - +0.366 / +0.104
     - ``u_copy2/read_q[2]`` to ``scan_out[7]``
     - ``u_copy2/gen_lane[1].u_lane.accumulator_q[5]`` to the scan input
       of ``u_copy2/read_q[31]``
   * - top, ``conv_engine``
     - registers
     - +0.456 / +5.170
     - +0.387 / +0.113
     - ``u_part0/st_flag[0]`` to ``u_reg_file.response_rdata[0]``
     - ``u_reg_file.weight_data[56]`` to ``A_DIN[56]`` of
       ``u_weight_store.u_data_low``
   * - top, ``conv_engine``
     - inputs
     - +1.500 / +3.140
     - +0.393 / +0.124
     - ``res_ready`` to ``u_result_stream.g_set[2].copy_q[10]``
     - ``haddr[10]`` to ``u_ahb_port.request_address[8]``
   * - top, ``conv_engine``
     - outputs
     - +0.667 / +3.184
     - +0.588 / +0.198
     - ``u_result_stream.g_set[2].copy_q[15]`` to ``res_data[5]``
     - ``u_ahb_port.hrdata[29]`` to ``hrdata[29]``
   * - top, ``conv_engine``
     - crossings
     - +4.621 / +6.985
     - not checked
     - ``u_ahb_port.request_address[2]`` (``fab_clk``) to
       ``u_register_handshake.access_address[2]``
     - none
   * - top, ``conv_engine``
     - asynchronous
     - +0.270 / +3.664
     - +0.444 / +0.123
     - ``core_rst_n`` to ``u_reset_control.u_pix_sync.meta_q``, recovery
     - ``hresetn`` to ``u_ahb_port.hrdata[22]``, removal
   * - top, ``conv_engine``
     - scan
     - +0.252 / +3.668
     - +0.372 / +0.118
     - ``scan_in[32]`` to the scan input of ``u_cam_port.data_q[2]``
     - ``u_result_stream.entry_q[14][13]`` to the scan input of
       ``u_result_stream.entry_q[11][8]``

The functional margin of the top is thus +0.456 ns, from the partition's
status flag into the register file, and the core reset into the pixel
domain keeps +0.270 ns.

Each sign-off row holds the worst path to its endpoint only, so a path of
one group can hide behind a worse one of another group at the same
endpoint. Apart from the crossings, no figure at the slow corner's setup or
the fast corner's hold can hide a lower path, and the crossings' figures
are confirmed by sign-off's own report of the bounded paths. The registers
may hide lower paths at the fast corner's setup (down to +3.901 ns in the
partition and +3.140 ns at the top) and at the partition's slow hold (down
to +0.356 ns).

RTL freeze
==========

RTL freeze is declared again with the RTL of commit 5e6dbd6 (three lanes,
the camera reset through its synchronizer, the result FIFO's upset target).
An RTL change from here on needs a reason from a report, a review row or a
failing test, named in its commit and run record. The outlines that it
fixes are derived in the design specification (Outlines):

* the partition 1133.76 x 771.12 um (core 1133.76 x 763.56 um, 52.93%)
* the top 2292.96 x 2268.00 um (core = die)
