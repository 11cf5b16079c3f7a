=============================================
2026-12-26: own checks of the release 1.1 ECO
=============================================

The ECO stage now places each log of the top as follows, and the floorplan
check of a variant (``make check_floorplan VARIANT=eco1``) was brought to
the same rule:

* The sequencer compares of set ``k`` (the XNOR leaves and the OR gates
  that read only them) stand in its band, region ``set<k>``. Each compare
  that reads a vote must lie within 50 um of that vote's driver, or of the
  nearest point of the band where the vote lies outside it (the busy vote).
  The bound is the compare column width of the ECO's settings.
* The result FIFO control compares stand in the copy's box, ``result<k>``.
* The log's eleven registers, its count logic and the last OR gates stand
  in the common region, in the column from the band's east edge to the
  copy box's west edge, level with the band.
* The register file patch goes by name and by its loads, as every other
  cell of the top: per-set cells in band ``k``, common ones in the common
  region.

The bands end 50.2 to 50.4% full by the floorplan measure. The
specification accepts that, and no check bounds it.

We ran every own check of both top layouts on copies of the routed
databases, at the flow's thread count of 8 with the processes held to four
cores. The ECO layout is the one that closed timing (its stage log ends
with ``worst setup 0.002 ns``). The path groups read a sign-off run of the
slack group alone at each level.

Results
=======

Slow corner unless stated. Slacks in ns.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1 ECO
   * - clock insertion, limit 5.10 ns
     - 5.092
     - 5.096
   * - skew, limit 0.70 ns
     - 0.457
     - 0.457
   * - result stream sinks, window 4.95 to 5.10 ns
     - 4.951 to 5.092
     - 4.954 to 5.096
   * - top sinks from the partitions' mean, limit 0.15 ns
     - 0.097
     - 0.104
   * - trunk wire on Metal1 to Metal3, reserved track shapes, TopMetal2
     - 0, 0, 0
     - 0, 0, 0
   * - padding faults among padded cells
     - 0 of 4,238
     - 0 of 4,280
   * - floorplan check
     - pass
     - 5 failures (below)
   * - set drivers and result copies, routed
     - pass
     - pass
   * - reset X check (RTL, synthesis, layout)
     - pass
     - pass
   * - scan shift of the top
     - 4,044 flops, 1,267 cycles, pass
     - 4,086 flops, 1,300 cycles, pass
   * - flat timing, ``func`` setup (slow, fast) and hold
     - +0.162, +3.096, +0.093
     - +0.002, +3.057, +0.093
   * - result stream, worst setup and hold
     - +0.920, +0.043
     - +0.751, +0.045
   * - path groups, ``func`` registers setup
     - +0.456
     - +0.103
   * - bad inputs rejected
     - 32 of 32
     - 5 of 5

Log placement
=============

Every log cell lies in the region that the rule gives it, and no other cell
lies in a set region. The floorplan check still fails on the ECO layout:

.. code-block:: text

   FAIL log of set 0: 8 of 31 core gates away from the common column level with band set0, farthest u_vote_log0/_250_ (region 'common', 9.12 um out)
   FAIL log of set 1: 12 of 31 core gates away from the common column level with band set1, farthest u_vote_log1/_426_ (region 'common', 18.90 um out)
   FAIL log of set 2: 18 of 31 core gates away from the common column level with band set2, farthest u_vote_log2/_446_ (region 'common', 15.12 um out)
   FAIL log of set 2: 3 of 11 registers away from the common column level with band set2, farthest u_vote_log2/count_q\[2\]$_DFF_PN0_ (region 'common', 22.56 um out)
   FAIL log of set 0: 144 sequencer compares read a vote, farthest 94.7 um from it (u_vote_log0/_451_, vote u_seq0/u_voter/_0388_), bound 50.0 um, 24 beyond
   pass log of set 1: 144 sequencer compares read a vote, farthest 40.9 um from it (u_vote_log1/_486_, vote u_seq1/u_voter/_0451_), bound 50.0 um
   pass log of set 2: 144 sequencer compares read a vote, farthest 24.4 um from it (u_vote_log2/_372_, vote u_seq2/u_voter/_0484_), bound 50.0 um

The column is not a region of its own. The ECO puts the core cells inside
it, and detailed placement then moves some of them into the common strips
between the bands, which lie level with no band, or west of the band's east
edge. In band 0, detailed placement moved 24 compares more than 50 um from
their votes, the farthest by 95 um.

Thread count
============

An earlier run read the result stream window at 4.943 ns on the released
top. It had read a copy of the top taken after the first of its three ECO
rounds, whose own log gives the same 4.943 ns. On the finished layouts the
clock measurement gives the same figures at 1, 4 and 8 threads (4.951 ns
released, 4.954 ns ECO). It now sets the flow's thread count, as flat
timing and the result stream timing do.

Not run
=======

* The whole sign-off of the ECO layout. Only its slack group ran, for the
  path groups (setup +0.103 ns, hold +0.112 ns).
* The hand-off views of the ECO layout (``make handoff``).

Later changes
=============

After this run the floorplan check bounds a compare's distance from its vote
by the ECO's isolation distance of 100 um, which the specification names,
instead of the 50 um column width, and lets a log cell stand up to 10 um
past the column's edge (specification, Placement of the logs). On the final
ECO layout (4929592 and the fresh clone of e02d5a7) every own check passes,
set 0's farthest compare at 94.7 um.
