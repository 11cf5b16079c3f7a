========================================
2026-12-26: release 1.1 ECO on the top
========================================

Release 1.1 adds a disagreement log to each set of the top (specification,
Disagreement log of the top). The change is an ECO on the released top:
``make LEVEL=conv_engine VARIANT=eco1 eco1`` reads the released routed
database (``build/flow/conv_engine/11_eco.odb``), adds the three logs and
the register file's gate patch, each synthesized alone from the patched
RTL, and writes ``12_eco1`` with its DEF, netlist, SPEF and GDS. The
partitions are the released ones.

What the ECO does
=================

#. Traces the 489 voter outputs of the three sequencers and result FIFO
   copies through their buffers and inverter pairs, and finds the one net
   that forms the majority of the three ``busy`` registers.
#. Makes the parts' cells under their own names, hands each set's sequencer
   bits to the compares in the order of the OR's tree along the band, and
   moves the 84 data pins of the changed registers onto the patch's outputs.
#. Taps 1,116 released nets (982 copy and vote nets, the clear strobes and
   141 nets that the patch reads), with a buffer where a net is at the
   fanout limit of 8.
#. Places each compare at the vote that it reads, the patch at the register
   that it feeds, the log's registers and count in the column east of its
   band, and the result compares in the copy's box. A new load more than
   100 um from every released pin of its net goes behind a buffer beside
   the driver.
#. Joins the 42 new scan flops to leaves of the core tree (five leaf buffers
   on the branches of full leaves), to the reset and scan enable trees, and
   splices them into chains 33 to 35 next to where they stand.
#. Buffers new nets over their limits, routes the changed nets again, and
   starts the detailed route from another seed where it rests with
   violations left.
#. Extracts the layout as sign-off reads it and repairs in rounds: nets
   over a limit first, then setup on new cells and on buffers added to
   released nets. No released cell is resized, moved or removed; the script
   stops if one is.

Placement and timing, from the runs
===================================

The first runs stopped on the database itself: votes behind inverter
pairs, part registers named with a dollar sign, nets at the fanout limit,
and full clock leaves. Then:

.. list-table::
   :header-rows: 1

   * - attempt
     - global route
     - detailed route
     - worst setup, slow (ns)
   * - every sequencer compare in the column beside its band
     - 35,237 tracks over, up to 423% at the band's east edge
     - 136,079 violations, router rested
     - not extracted
   * - compares in the band up to half full, the rest in the column
     - 3,468 over, 160% at most
     - 3 violations
     - -5.768
   * - compares at their votes, bits in the tree's order, the rest of the
       band's share in the column
     - 3,443 over, 132% at most
     - 847 violations with seed 0, 0 with seed 7
     - -4.736
   * - every compare in its band, compare registered (RTL patch 5535a3e)
     - 3,799 over, 132% at most
     - 0 violations
     - -2.069
   * - the same, far loads behind buffers, repairs on the extracted layout
     - as above
     - 0 violations
     - +0.092

In the second and third attempts, a compare in the column lengthened the
released copy and vote nets by up to 500 um, and the OR ran from the band
to the column and back. The slow corner's votes settle about 3.7 ns after
the clock, which left less than 4 ns for the compares, the OR over 600 to
840 um of band and the saturating count. The RTL patch therefore registers
the OR and the clear strobe once; the specification and the interface give
the one-cycle later view in ``TOP_LOG``, and the bench passes unchanged
(``runs/2026-12-26-eco1-bench.rst``). In the fourth attempt the patch's
decode reached registers in all three sets through released nets that it
had lengthened, and released register file paths fell to -0.10 ns. Buffers
beside the drivers of those nets, and repairs on the extracted layout, close
it.

Cells added
===========

.. list-table::
   :header-rows: 1

   * - class
     - cells
   * - logs, from synthesis (256 each: 164 compares, their OR, the count,
       11 registers)
     - 768
   * - register file patch, from synthesis (236, of which 4 identity buffers
       are left out)
     - 232
   * - buffers at the fanout limit
     - 2
   * - buffers beside the drivers of far loads
     - 61
   * - clock leaf buffers
     - 5
   * - buffers of new nets before routing (slew, load, 700 um)
     - 44
   * - repairs on the extracted layout (setup and limits)
     - 93
   * - in all
     - 1,205

The goal of at most 1,103 added cells, set before the first ECO run from
the parts' synthesis with an allowance of 100, is missed by 102. Three
attempts with the same placement gave 1,101 cells with released paths at
-0.185 ns (far loads beyond 150 um only), 1,172 cells at -0.006 ns (no wire
bound before routing), and 1,205 cells with every path met. The allowance
had not foreseen the buffers that the extracted wires of the new nets and
the far taps of released nets need; the row stands in ``signoff/pending``.

Worst paths through the new logic
=================================

From the ECO's own report (``eco1_timing.rpt``), functional mode:

.. list-table::
   :header-rows: 1

   * - check
     - slow corner
     - fast corner
   * - setup
     - +0.25 ns, ``u_reg_file.response_rdata[9]`` through the read data
       patch; the registered compare ``u_vote_log2/differ_q`` +0.44 ns
     - +5.26 ns, ``u_reg_file.response_rdata[2]``
   * - hold
     - +0.47 ns, scan input of ``u_vote_log1/count_q[1]``
     - +0.17 ns, scan input of ``u_vote_log2/clear_q``

Top before and after
====================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - synthesized cells of the top, registers
     - 22,253, 4,044
     - 23,479, 4,086
   * - worst setup and hold over all scenes, the ECO's extraction
     - +0.252, +0.113 ns (sign-off)
     - +0.092, +0.109 ns
   * - flat timing, setup slow and hold fast
     - +0.162, +0.093 ns
     - +0.088, +0.093 ns
   * - clock insertion, skew, mean (slow)
     - 5.092, 0.457, 4.755 ns
     - 5.096, 0.457, 4.763 ns
   * - result stream clock pins (window 4.95 to 5.10 ns)
     - 4.951 to 5.092 ns
     - 4.955 to 5.096 ns
   * - top's own sinks from the partitions' mean
     - 0.097 ns
     - 0.104 ns
   * - set bands, floorplan measure
     - 48.2, 48.3, 48.4%
     - 50.2, 50.3, 50.4%
   * - top scan chains 32 to 35
     - 1,011 flops each
     - 1,011, 1,044, 1,017, 1,014 flops
   * - nets routed again
     - none
     - 2,255 in the ECO's route, 195 in its repair round

The clock, flat timing and result stream figures are ``make checks_eco1``
on the ECO layout of 4929592; release 1.0's are those of the README.

``conv_engine_eco1_routed.png`` is the ECO layout drawn by ``make
LEVEL=conv_engine VARIANT=eco1 picture_routed`` at 4929592.

Sign-off
========

The ECO layout was built again from committed files on a fresh clone with
an empty build folder, and its DEF came out byte for byte as in the work
tree (MD5 dc414403...), as did release 1.0's top (8f78d08e...).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
     - what failed or stands open
   * - ``make signoff``, fresh clone, empty build folder (67 minutes)
     - 8f2777f, brought to 3a2b2e1 while release 1.0's top was in sign-off
       (records, README, the hand-off manifest script and a first record of
       release 1.1's figures; no input of a layout changed)
     - ``conv_partition`` PASS (29 passed), ``conv_engine`` PASS (30
       passed), ``conv_engine_eco1`` FAIL (29 passed); every own check of
       both top layouts passed, 37 bad inputs rejected
     - release 1.1's record check: that first record came from the groups
       with figures alone (``--record --only``), which left out the timed
       endpoints and gave the top's power without the partitions' (24.4 mW
       against 79.8 mW); open: the two goals
   * - ``record_conv_engine_eco1``, whole run with ``--record``, same clone
     - 3a2b2e1
     - OPEN (29 passed)
     - open: the two goals
   * - ``make signoff``, fresh clone of the release commit in the
       project's workspace, empty build folder (61.5 minutes)
     - e02d5a7
     - ``conv_partition`` PASS (30 passed), ``conv_engine`` PASS (31
       passed), ``conv_engine_eco1`` OPEN (31 passed, lock and record
       compared); every own check of both top layouts passed, 37 bad
       inputs rejected
     - open: the two goals
   * - ``release_conv_engine_eco1``, ``--release``, same clone
     - e02d5a7
     - FAIL (31 passed)
     - goals: the release bars take no open item
   * - ``make handoff``, same clone
     - e02d5a7
     - 40 files and the manifest, 17 view checks passed
     - nothing

In the whole run: setup +0.192 ns and hold +0.112 ns over both modes and
corners, DRC 0 markers of 862 rules, LVS clean, 0 antenna nets, IR drop
0.121% (VDD) and 0.107% (VSS), 79.78 mW on the workload run, mutants 29 of
30 and 18 of 20, coverage 100% of lines and 99.37% of branches,
equivalence with the patched RTL's synthesis proved, ``[frozen]`` with 0
changes of ports, pins, pin order, outline and placement. The clone outside
the project's workspace had no specification lock beside it to compare, so its lock
check was not applicable; the release commit's clone stands beside it.
