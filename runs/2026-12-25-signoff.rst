==============================================
2026-12-25: whole sign-off runs of both levels
==============================================

Both levels were rebuilt from synthesis to GDS and run through the whole
sign-off, in ``func`` and ``shift`` at the slow and fast corners, each from a
clean worktree of its commit with ``--record``. The partition passes. The
top is OPEN on its mutants alone (24 of 30 caught, 26 needed), which
``signoff/pending`` lists with the argument for each survivor.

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
   * - ``conv_partition``
     - 2d6345d
     - PASS
     - +0.801
     - +0.059
     - nothing
   * - ``conv_engine``
     - 4b7f1a4
     - FAIL
     - +0.227
     - +0.040
     - antenna (2 nets into ``u_part1``), mutants, pending rows that no
       longer failed
   * - ``conv_engine``
     - 2d6345d
     - OPEN
     - +0.051
     - +0.002
     - mutants
   * - ``conv_partition``
     - a039ea4
     - PASS
     - +0.801
     - +0.059
     - nothing
   * - ``conv_engine``
     - a039ea4
     - OPEN
     - +0.513
     - +0.048
     - mutants (open, listed)

The last two rows are the figures in ``runs/signoff.csv``. Setup is the
worst over both modes at the slow corner and hold at the fast corner, with
the specification's uncertainty and 5% derates. The top is timed with the
partition's Liberty views.

Causes and fixes
================

Scan-out drivers. The stitch left the RTL's tie and the buffer that
synthesis put behind it on each ``scan_out`` net, beside the chain's own
buffer. It now removes the tie and every buffer that drives nothing else.
Structure passes at both levels.

Grid short at the top. pdngen leaves short Metal4 pieces beside macros, and
one VDD piece lay under a VSS TopMetal1 strap at (1196.3, 1381.8) um, where
the grid put a TopVia1 stack. A stack now goes only on a bar under a strap
of its own net (two stray bars have none). Routing, LVS and DRC pass.

Core reset into the register port. The crossing check found the
core-alive synchronizer in the fabric domain cleared by the core reset, so
the port's state and request flops sampled an asynchronous edge. The
synchronizer has no reset now, and the handshake's response fields keep
their value through a core reset (RTL of 050d60b). The line writer loads a
pixel FIFO word only when the FIFO is not empty (d0e388d). Every crossing
is listed with its mechanism; the check passes with 188 crossings.

Antennas after the ECO. The single ECO round put diodes on 31 pins and
routed their nets again, which broke the ratio on two other nets into
``u_part1`` (369.6 and 240.5, limit 200). The round now runs the sign-off's
antenna check on its own DEF and repeats while a pin is marked; the final
top needed two rounds.

Result FIFO control copies. The three voted copies stood touching in the
common region. They now have three regions of 19 rows beside the result
pins, 22.68 um apart. Synthesis had also merged the three voters into 114
gates that served every copy. Every voter of the top is now kept as a
module, which added about 1,300 cells and put the set bands at 51.5%;
detailed routing then left 2,442 shorts and spacing faults. The spine grew
by two height steps to 635.04 um, and global route congestion fell from
7,592 to 2,190 overflowing edges.

Top clock balance. The top's own registers arrived +0.041 to +0.228 ns
after the partitions' mean at the slow corner, against 0.15 ns. A buffer
ahead of each partition clock pin, beside its driver, now brings the
partitions' mean to the top's registers.

Thin slack at the top. The run at 2d6345d read setup +0.051 ns and hold
+0.0024 ns, where the flow's own ECO read +0.52 and +0.03 on the same
endpoints. The ECO now scales the extracted capacitance as sign-off does at
each corner, and repairs to 0.10 ns of setup and 0.05 ns of hold. One round
repaired both and routed 288 nets again.

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run of the top
     - final
   * - antenna nets over the ratio
     - 2
     - 0
   * - unlisted crossings
     - 177
     - 0
   * - result copies, nearest registers
     - touching
     - 22.68 um
   * - shared voter gates (result FIFO)
     - 114
     - 0
   * - top sinks from the partitions' mean (slow)
     - +0.228 ns
     - 0.130 ns
   * - setup, hold (sign-off)
     - +0.227, +0.040 ns
     - +0.513, +0.048 ns

Excerpts
========

Partition, a039ea4::

   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS conv_partition: 28 passed

Top, a039ea4::

   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       22 of 22 items passed
   PASS  power        5 of 5 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN conv_engine (not signed off): 29 passed

Clean checkout
==============

``make signoff`` on a fresh clone of 122e0ef, with an empty build folder,
rebuilt both levels from the RTL to GDS in 41 minutes at 8 threads, and gave
the same verdicts and figures: ``SIGNOFF PASS conv_partition`` (29 passed,
the record within 2% of ``runs/signoff.csv``), ``SIGNOFF OPEN conv_engine``
(30 passed, mutants open), setup +0.801 and +0.513 ns, hold +0.059 and
+0.048 ns. Every project check passed there, and all 14 bad inputs were
rejected. ``make ci`` on another fresh clone of 122e0ef gave "10 passed,
0 failed" in 8.4 minutes.

Project checks on the final layouts
===================================

Run by ``make measure check_floorplan check_sets_routed`` at both levels,
``make checks`` and ``make checks_bad``.

::

   partition  insertion 1.299 ns (2.4), skew 0.182 ns (0.25), slow corner
   top, flat  insertion 2.451 ns (5.1), skew 0.268 ns (0.7), slow corner
   top        trunk 1.139 ns (2.2), spread 0.061 ns (0.10), top sinks within 0.130 ns (0.15)
   both       trunk wire on Metal1 to Metal3 0 um, reserved Metal5 tracks 0 shapes
              (DEF and assembled GDS), TopMetal2 0 shapes
   top        result copies 22.68, 30.24 and 124.74 um apart, no shared voter gate
   flat       setup +0.611 ns, hold +0.071 ns, both modes and corners
   checks     reset X check (RTL, synthesized and routed netlists after the
              ECO), scan shift through 8 and 36 chains: pass
   checks_bad 14 bad inputs, each rejected with its check's own failure line

The clock-path slew is not measured by a script of our own, because the
SDC sets no ``set_max_transition -clock_path``; sign-off's electrical group
checks the slew at every pin.

Open
====

* Top mutants: 24 of 30 caught, 26 needed. The six survivors change no port
  under inputs that the specification allows (``signoff/pending``).
* Two reset-domain windows found in the crossing review are not fixed:
  ``cam_rst_n`` and ``hresetn`` clear logic asynchronously while a reader
  in the core domain runs on (``signoff/pending``).
* The result FIFO's pointers cannot be upset from the ports, so the bench
  has no directed test of that vote.
