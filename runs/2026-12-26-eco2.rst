=========================================
2026-12-26: release 1.2 ECO on the top
=========================================

Release 1.2 builds release 1.1's change (the disagreement logs and the
register file's gate patch, specification, Disagreement log of the top)
again on a new ECO layout of the released top, against the goals as they
were set before the first ECO run: at most 1,103 cells added, none removed
or moved, at most 3,350 nets rerouted. It also gives each copy of
``IRQ_EN`` bit 5 a vote of its own (run record "2026-12-26: the copies of
IRQ_EN bit 5 on votes of their own") and checks the ``TOP_LOG`` latency at
the ports (run record "2026-12-26: TOP_LOG latency at the ports").

The ECO now runs in five stages with a database each (specification,
Routing the change): ``eco1_patch``, ``eco1_place``, ``eco1_route``,
``eco1_timing`` and ``eco1``, each started by ``make LEVEL=conv_engine
VARIANT=eco1 <stage>``. No route restarts from another seed.

Route method
============

Every release 1.1 layout went to detailed routing with 3,443 to 3,799
global-route tracks over, and the router moved 9,650 released wires. We
first ran release 1.1's own stage (``flow/eco1.tcl`` at e02d5a7) to its
placement, then routed its 2,255 changed nets globally with every other
net held: each held net made special, so that no router moves it. The same
global route was run on the released top with only the 1,145 released nets
that release 1.1 routed again stripped of their wires and nothing added,
which shows what holding costs where nothing changed.

.. list-table::
   :header-rows: 1

   * - global route, held wires
     - layer adjustments
     - tracks over
     - Metal2 / 3 / 4 / 5
     - band 0 / 1 / 2, column, rest
   * - release 1.1's placement
     - as in the release (0.3, 0.2, 0.1, 0.1)
     - 3,287
     - 1,283 / 823 / 729 / 452
     - 326 / 1,426 / 651, 329, 555
   * - release 1.1's placement
     - none
     - 396
     - 97 / 81 / 91 / 127
     - 60 / 126 / 34, 56, 120
   * - released top, 1,145 released nets alone
     - as in the release
     - 1,204
     - 563 / 170 / 361 / 110
     -
   * - released top, 1,145 released nets alone
     - none
     - 48
     - 20 / 6 / 15 / 7
     - 0 / 1 / 18, 0, 29

The hottest gcells lay at (619, 936) um, west of band 2, at 141% with the
release's adjustments and still 115% with the released nets alone. The
adjustments keep room for wires that a full route has not laid yet. Here
the held wires are laid and take their tracks, so the adjustments count
that room twice, and we dropped them from every global route of the ECO.
Even so, the released nets that the ECO taps do not fit back into the
layout that they came from (48 tracks over). Held wires can therefore not
bring these bands to a global route without overflow, whatever the
placement.

Where the held global route overflows, we also tried to release the held
nets that pass straight through each overflowing gcell (four passes, 248 to
289 nets a pass): the overflow stayed between 371 and 404 tracks, since the
released nets, routed again, fit no better than the ones they made way for.
That step was not kept.

The overflow was not zero, so by the job no detailed route was due. We
still ran the held detailed route on the first attempt's placement to see
what stops it. With the changed nets stripped of their wires, the router
found no access point for 842 pins of new cells (``DRT-0073``), shut in by
held Metal1 and Metal2 wires. The method that the attempts then used:

* every route holds every wire that it does not route;
* a released net that only gained pins (a tap) keeps its wire, and the
  detailed route adds the branches;
* held nets with wire on Metal1 or Metal2 within 0.1 um of a pin of a new
  cell on the routed nets are released by name before the detailed route;
* where the route rests with violations, held nets within 0.5 um of them
  are released by name, the margin doubling where none lies that near.

A released net that is released by name counts among the nets rerouted if
its wire changes, and the router changed nearly every one.

Attempts
========

Both attempts route with that method, continued past the global overflow
to see the rest (the job stops such an attempt at global route, which is
where each is judged). Cells are counted at placement, before timing
repair.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - cells at placement
     - global route, first route
     - first detailed route
     - timing
   * - 1, placement (7a89276)
     - four trial global routes with held wires in the placement stage;
       each overflowing gcell and 7.2 um round it are blocked while the new
       cells are placed again, so that they move to gcells with spare
       tracks
     - 1,127: parts 998, fanout 2, far loads 66, clock leaves 5, repairs 56
     - 246 tracks over (290 before the passes); Metal2 76, Metal3 48,
       Metal4 31, Metal5 91; band 0 52, band 1 102, band 2 39, column 3,
       rest 50
     - 1,460 held nets over new pins released; rested with 5 violations;
       5,264 released nets with new wires (4,188 of them neighbours)
     - not reached
   * - 2, logic (2efa9e6)
     - the register port decoded once, beside the port, into per-set
       strobes, a kept module of the gate patch, so that each band reads
       five strobes in place of the port's data bits
     - 1,122: parts 999, fanout 2, far loads 60, clock leaves 6, repairs 55
     - 237 tracks over (236 before the passes against attempt 1's 290);
       Metal2 65, Metal3 45, Metal4 29, Metal5 98; band 0 51, band 1 100,
       band 2 8, rest 78
     - 1,431 held nets over new pins released; 0 violations after 2
       passes; 5,431 released nets with new wires (4,357 of them
       neighbours)
     - first round -4.089 ns setup at the slow corner (the port's decode
       strobes, single-drive gates on wires of 0.1 pF); its route moved
       3,236 more released nets and rested with 5 violations
   * - 2 with repairs timed on a held global route (907fd39)
     - the pre-route repairs time the new nets on a global route around the
       held wires in place of the placement's estimate
     - 1,131: as attempt 2, repairs 64
     - 238 tracks over
     - 1,476 held nets over new pins released; 0 violations after 3
       passes; 6,460 released nets with new wires (5,386 neighbours)
     - rounds at -2.800, -1.537, -1.420 ns, ending at -1.573 ns setup
       and +0.104 ns hold; the rounds moved 747, 946 and 509 more released
       nets; 0 violations, 0 antenna violations, 1,136 cells

The worst path of the last layout runs from ``u_seq0/state_q[135]``
through the released buffer ``fanout41928`` (``sg13g2_buf_1``) into set
1's voter and set 1's log. That buffer drove 0.315 pF, several times its
released load: its net was released by name near a violation, and the
detailed router laid it again without a global guide, round the congestion.
No released cell may be resized, so the repair rounds could not mend it.
The log's OR gates on their long wires made up the rest of the 1.57 ns.

Release layout
==============

No attempt reached detailed routing without global overflow, and the
attempt routed past it failed setup by 1.57 ns, which a release cannot
take. Release 1.2's layout routes with every wire free, as release 1.1 did
(``held_routes 0``): the global route updates the changed nets and the nets
round its congestion, and the detailed router may move any wire, with a
time limit of 20 minutes within which it starts again while that gains. No
seed is changed. The placement and patch went through these runs to the
layout that was signed off:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - result
   * - 349dceb
     - attempt 2 routed with every wire free
     - +0.019 ns setup, 1,131 cells; sign-off stopped on the partitions
       left placed rather than fixed (the stages reset every released
       status), a scan enable slew of 2.74 ns and a clock slew of 167 ps,
       both on new registers that the room passes had moved away from the
       leaves and trees that they had joined
   * - c80cf7d
     - released statuses kept; room passes ahead of the joins
     - the first route rested with 1,561 violations after the router
       judged it as not closing, which the supply grid's Via4 markers
       bring about
   * - 4bd665e
     - new registers held in place through the room passes; a time limit
       on free routes
     - +0.154 ns, 1,300 cells; own checks failed: room passes had moved
       compares up to 118 um from their votes and log cores up to 87 um
       out of their column, and u_decode gates of one set stood in the
       common region
   * - 71f4440
     - no room passes, the gate patch without the decode module (its
       per-set gates belong in their bands, where it gives nothing), the
       hook's own route for a trunk
     - +0.035 ns, 1,159 cells; every own check passed; sign-off failed
       the scan enable slew (2.95 ns against 2.51) on seven new registers
       that had joined, by the nets' mean places, a net driven 600 um away
   * - e69745b
     - reset and scan enable pins join a tree net whose driver stands
       within 150 um, else a buffer beside them
     - +0.072 ns, 1,147 cells; own trunk measurement failed on 1.64 um of
       Metal1 to Metal3 wire in ``clknet_10_26__f_core_clk``
   * - 03d644d
     - trunk nets whose pins changed routed again ahead of the others with
       their rule
     - the same layout up to the finish; the same 1.64 um left (the
       release layout)

The release layout, from the stage logs at 03d644d:

.. list-table::
   :header-rows: 1

   * - class of added cells
     - cells
   * - logs, from synthesis (256 each)
     - 768
   * - register file patch, from synthesis (234, less 4 identity buffers, as
       221 gates and 9 registers)
     - 230
   * - buffers at the fanout limit
     - 2
   * - buffers beside the drivers of far loads
     - 66
   * - clock leaf buffers
     - 5
   * - reset and scan enable buffers
     - 8
   * - repairs before routing, timed on a held global route
     - 67
   * - repairs on the extracted layout (one round)
     - 1
   * - in all
     - 1,147

The first route changed the wires of 2,280 nets whose pins changed (1,146
new) and moved 9,344 released wires; the timing round routed 15 nets again
and moved 449. Timing by the stage's extraction: -0.856 ns after the first
route, +0.073 ns after one round, +0.072 ns setup and +0.112 ns hold at
the end.

Sign-off
========

The whole run of the release layout (``signoff run
signoff/conv_engine_eco1.toml --record``, folder
``record_conv_engine_eco1``, layout of 03d644d) was made in the work tree
alone, without the partition's own run that ``make signoff`` makes first:

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  frozen       5 of 5 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/metal1_pin_Offgrid: 6144 of '3.1 metal1_pin_Offgrid ...' at (2257.17, 2105.04) in conv_engine ...
   ERROR lvs          13 of 14 items passed
           error inside/conv_partition: nothing shows that this macro is clean ...
   FAIL  levels       0 of 1 items passed
           fail conv_partition: no run of its own has judged this GDS
   OPEN  goals        4 of 6 items passed
           fail cells_added: 1147 (at most 1103)
           fail nets_rerouted: 10575 (at most 3350)
   SIGNOFF FAIL conv_engine_eco1 (not signed off): 27 passed; failed: drc, lvs, levels; open: goals

Setup +0.120 ns and hold +0.114 ns over both modes and corners. The LVS and
level items ask for the partition's own run; the off-grid markers lie on
Metal1 pin shapes inside the instance ``u_part1`` (corrected in the run
record of release 1.3's ECO, Sign-off: they lie in the kit's SRAMs inside
all four partitions, 1,536 in each), and release 1.1's whole
run, made after the partition's, passed DRC. That the partition's run
clears them was not shown. The partition's own whole run, made afterwards
in the same folder, gave SIGNOFF PASS (30 passed), and ``--only
lvs,levels`` of the ECO layout then passed both (LVS 13 of 13, the
partition taken as checked by its run); DRC was not run again. The run's
figures lack the partitions' power
(24.4 mW against 79.8 mW), so its record was not committed. The run took 95
minutes, most of it in the DRC deck's extra rules.

``make checks_eco1`` on the same layout: every check and bad input passed,
and every own check but ``measure_trunks`` (1.64 um of Metal1 to Metal3
wire in ``clknet_10_26__f_core_clk``). Clock insertion 5.095 ns, skew
0.457 ns, result stream pins 4.954 to 5.095 ns, top sinks within 0.101 ns;
flat timing setup +0.072 ns (slow) and hold +0.093 ns (fast).

Goals
=====

.. list-table::
   :header-rows: 1

   * - goal
     - release 1.1 (4929592)
     - release 1.2 (03d644d)
   * - cells added, at most 1,103
     - 1,205
     - 1,147
   * - cells removed and moved, 0
     - 0, 0
     - 0, 0
   * - nets rerouted, at most 3,350
     - 10,837
     - 10,575

Both goals are missed again and stand in ``signoff/pending``, with every
attempt named there.

What failed or went unchecked
=============================

* No attempt met the job's rule of no global overflow before detailed
  routing; both were routed past it to find out what stopped them, and the
  release layout does not hold wires at all.
* The held routes were run from one placement each. Placing new cells only
  where held wires leave their pins reachable was not tried.
* No fresh-clone ``make signoff``, ``--release`` run or ``make handoff``
  of release 1.2 was made: a whole run of the top's ECO took 95 minutes on
  its own, and the layout was ready too late in the session.
* The decode module of attempt 2 was dropped from the release for the set
  regions' sake, without a run that shows what its per-set gates in their
  bands would have given.
* The figures of the section Route method come from the release 1.1 stage
  and from short scripts that ran its held global route and the detailed
  routes described there; the scripts were not kept. The attempts' figures
  come from the stage logs of the runs at the commits named.
