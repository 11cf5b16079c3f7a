====================================
Rebuilt top closed, and release 1.0
====================================

The top rebuilt from committed files at 7cd6945 failed sign-off's antenna
check on one net and missed two of its own clock measurements. All three
had a cause in the flow, not in the design. With those fixed, the top was
laid out again from its floorplan and gave SIGNOFF PASS with ``--record``;
the partition did not change (same DEF and views as at 457c99e).

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
     - setup (ns)
     - hold (ns)
     - what failed
   * - ``conv_engine`` (clean worktree, ``--record``)
     - 2755ab5
     - PASS (30 passed)
     - +0.252
     - +0.113
     - nothing
   * - ``make signoff``, fresh clone, empty build folder
     - 7dcc2b8
     - both PASS (30 and 31 passed), record compared; every own check; 28 bad inputs rejected
     - +0.669, +0.252
     - +0.087, +0.113
     - nothing (38.6 minutes)
   * - ``release_conv_partition`` (``--release``, same clone)
     - 7dcc2b8
     - PASS (30 passed)
     - +0.669
     - +0.087
     - nothing
   * - ``release_conv_engine`` (``--release``, same clone)
     - 7dcc2b8
     - PASS (31 passed)
     - +0.252
     - +0.113
     - nothing

Setup is the worst over both modes at the slow corner and hold at the fast
corner. The fresh clone rebuilt both layouts byte for byte (final DEF checksums equal
to those of the recorded runs). The top's run also gave IR drop 0.119% (VDD) and 0.104% (VSS),
79.3 mW for the block over the workload, 3.998 MACs a cycle and lane,
coverage 100% of lines and 99.34% of branches, and mutants 29 of 30 and
17 of 20. DRC with the kit deck's extra rules, and LVS, are clean.

Antennas at the partition pins
==============================

Sign-off's check at 7cd6945::

    FAIL  antenna      0 of 1 items passed, 58 s
            fail nets: 1 nets break an antenna rule: net46750 on Metal2 at
            u_part3/wgt_data[43] (ratio 264.70, at most 200.00)

The net left the partition's Metal2 pin on a 240 um Metal2 run. The
partition's LEF gives that input's gate area on Metal3, where the gate joins
inside the partition, and the router's antenna check counts the gate only
from that layer, so it saw no violation on Metal2 and repaired nothing. The
ECO's diodes beside the pin were joined through Metal3 and left the ratio
unchanged. Sign-off's check counts the top's wire from the pin's own layer.

The top's floorplan now reads a copy of the partition LEF with each gate
area moved onto its pin's port layer (175 entries). Read so, the router's
check on the old layout found that net and seven more near the limit, and on
the new layout its global-route repair put 36 jumpers on 50 nets. The ECO
cured the two clock trunk nets that the repair leaves, and its sign-off
check gave 0 marks after the first round. The whole run agreed::

    PASS  antenna      1 of 1 items passed, 64 s

Partition clock entries
=======================

The partition's slow view gave its mean register arrival for an ideal edge
at the clock pin (0.990 ns). Behind the top's entry wire the pin sees about
0.13 ns of transition, and the mean is then 1.05 to 1.07 ns, which is why
the flow's estimate missed the flat measurement by 0.07 ns. The view now
gives the mean at six transitions, and the clock tree stage and the ECO read
it at the pin's own edge. The ECO sets the four entries again on the routed
arrivals (another size, one more cell ahead of each, or one fewer), which
moved the partitions' mean from 0.092 ns before the middle of the top's own
sinks to 0.010 ns after it.

Result stream window
====================

The trim left gated branches early: a ``buf_16`` below a clock gate, sized
down, came out faster, since the gate then drove less. An early branch that
no size brings up now gets one more trim cell ahead of its sinks, a late
branch loses its own trim cell where that misses less, sizes reach
``buf_16``, and the margins are 0.03 ns below and 0.05 ns above, since
routed branches came out up to 0.055 ns later than predicted and the top of
the window is also the insertion limit. The ECO converged in two rounds::

    round 1 eco: result stream sinks before 4.828 to 5.031 ns (653 sinks, 526 below and 0 above the window)
    round 1 eco: result stream sinks after 4.943 to 5.092 ns (653 sinks, 15 below and 0 above the window)
    round 2 eco: result stream sinks after 4.951 to 5.092 ns (653 sinks, 0 below and 0 above the window)

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - limit
     - 7cd6945
     - 2755ab5
   * - insertion, flat
     - <= 5.1 ns
     - 5.081 ns
     - 5.092 ns
   * - mean insertion
     - >= 4.6 ns
     - 4.810 ns
     - 4.755 ns
   * - core skew, flat
     - <= 0.7 ns
     - 0.438 ns
     - 0.457 ns
   * - result stream sinks
     - 4.95 to 5.1 ns
     - 4.852 to 5.081 ns, 76 below
     - 4.951 to 5.092 ns
   * - top's own sinks against the partitions' mean
     - within 0.15 ns
     - -0.187 to +0.008 ns
     - 0.097 ns (0.093 typical, 0.084 fast)
   * - trunk spread to the partition pins
     - <= 0.10 ns
     - 0.069 ns
     - 0.054 ns
   * - antenna, sign-off's check
     - 0 nets
     - 1 net
     - 0
   * - flat timing, setup (slow) and hold (fast)
     - >= 0
     - +0.176 ns, +0.081 ns
     - +0.162 ns, +0.093 ns
   * - result stream against the neighbours' clock
     - >= 0
     - +0.844 ns, +0.041 ns
     - +0.920 ns, +0.043 ns (``res_data``), ratio 0.434
   * - cells as placed, top's own
     - 
     - 30,690
     - 31,223

Release 1.0
===========

The release is commit 7dcc2b8. On the fresh clone, after ``make signoff``:

* ``signoff run signoff/conv_partition.toml --release`` gave SIGNOFF PASS
  (30 passed, record compared). The release run leaves out the kit deck's
  extra DRC rules for a block of over 10,000 cells (``note: the kit's extra
  rules were not run``); the whole runs of ``make signoff`` ran them and
  passed.
* ``signoff run signoff/conv_engine.toml --release`` gave SIGNOFF PASS (31 passed, record compared; the kit deck's extra rules
  left out as above).
* ``make handoff`` wrote 24 views, 17 reports and the manifest in 3 min 52 s,
  and every check of the views passed. Both SDC files read alone in a clean
  timer session (``func``: 747 commands, 3 clocks, 7 exceptions, 0 warnings;
  ``shift``: 740 commands, 0 warnings), with a clean ``check_setup``.

The block's timing views carry the core clock's insertion without derates:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest (ns)
     - latest (ns)
   * - slow
     - 4.385
     - 4.820
   * - typical
     - 2.772
     - 3.049
   * - fast
     - 1.881
     - 2.085

The rule reports of the hand-off: trunk wire on Metal1 to Metal3 0 um in 0
nets at both levels, 0 block shapes on the reserved Metal5 tracks in each
level's DEF and in each assembled GDS, 0 shapes on TopMetal2.


What was not run or is open
===========================

* Four top mutants survive within the bar. Each was traced on a scratch
  copy of the RTL and of the bench, outside the repository, and none can be
  seen in a use that the specification allows, so no test was added:

  - ``entry_q[221]`` stuck at 0 is the last-word flag of result FIFO entry
    5. A strip has a multiple of four words and the pointers start at 0
    after a core reset, so a strip's last word lands only in entries 3, 7,
    11 and 15; a monitor over the twelve bench runs saw no other.
  - ``u_broadcast0.wgt_valid_q`` without reset differs only while copy 0 is
    itself in reset and at the first edge after it, when copy 0 loads a
    weight word still held at 0 onto a register already at 0. A scratch run
    with the set-0 reset upset at 16 times gave the same logs, status and
    result words with and without the mutation.
  - The pixel FIFO's ``~full`` stuck at 1 acts only on a write while full.
    The core side reads every cycle the FIFO holds a word, and a monitor over
    every run, the camera and reset runs included, never saw more than five
    of eight entries in use.
  - ``u_seq2.busy`` stuck at 1 changes the 2-of-3 vote only when copies 0
    and 1 disagree while copy 2 would be 0. Copies 0 and 1 disagree only
    during a one-cycle set reset upset, and two upsets need two register
    writes of about 12 core cycles each.
* The camera reset fix rests on reasoning and a zero-delay RTL sweep; no
  gate-level run with delays was made.
* The bench's random start state runs in two of the twelve sign-off runs,
  through Verilator's random reset. The sign-off command takes at most twelve
  runs of a bench.
* The first fresh clone (fd2345f) stopped at the top's abstract, which read
  a setting that only the partition has; the second (891c950) was stopped
  once three bad inputs of the clock measurements were seen to fail on the
  layouts of 2755ab5 (their faults no longer matched the layouts). Both
  were fixed before the clone of the release.
