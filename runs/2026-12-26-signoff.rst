===================================================
2026-12-26: whole sign-off runs after the freeze
===================================================

One RTL change was made after the freeze, for a weakness that the crossing
review of the top had listed, and two checks were added to the bench. The
top was then routed again, which needed a placement blockage, and the trunk
measurement was made to count the non-default rule. Both levels were run
through the whole sign-off, in ``func`` and ``shift`` at the slow and fast
corners, from a clean worktree of 9b7290b with ``--record``. Both give
SIGNOFF PASS.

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
     - 9b7290b
     - PASS
     - +0.801
     - +0.059
     - nothing
   * - ``conv_engine``
     - 9b7290b
     - PASS
     - +0.184
     - +0.090
     - nothing

These rows are the figures in ``runs/signoff.csv``. Setup is the worst over
both modes at the slow corner and hold at the fast corner. The partition's
layout is the same as at a039ea4 (its DEF, netlist, LEF and Liberty views
have the same checksums), so only its GDS was written again.

Causes and fixes
================

Register port reset (RTL of ccf8a27). ``hresetn`` cleared the core side of
the register handshake asynchronously while the register file ran on, so an
assertion close to the core clock edge that takes an access could write part
of a register (the ``fabric_reset_window`` row). The core side is now reset
by the core reset alone. The request falls with ``hresetn``, and the core
side finishes its four phases within the 100 ns minimum reset. The request
fields have no reset, so a request that the core side has already seen is
carried out whole. The row left ``signoff/pending``. The change removed the
sites of two mutants that had survived (``hresetn`` in the core side's reset
and the hold term of ``request_write``), and the draw took others there.

Bench checks (7d9d15a). The interface now says when ``irq`` returns after a
register port reset: 0 over three rising edges of ``hclk``, the core's state
from the fourth. ``test=resets`` checks it, which catches a reset
synchronizer whose first stage is not reset. ``test=errors`` now runs
transfers off word alignment, which no test had done; a mutant that ignored
``haddr[1]`` in the refusal survived until then. Each check was seen to fail
on a scratch copy of the RTL with that fault. The top's mutants went from
24 to 27 of 30, against 26 needed.

Routing stall at the top. The new netlist placed differently, and detailed
routing stopped after five rounds with about 2,000 shorts and spacing
faults. Global route had loaded the corner east of the check macro's pin
edge to 139% of what the detailed router fills (152% after repair), and had
dropped the trunk rule from 83 clock nets there. The sequencers' vote nets
and the check macro's nets turn round that corner. A soft placement
blockage of 120 x 120 um keeps global placement out of it. Detailed routing
then reached 0 violations in its fifth iteration, and no net lost its rule.
A hard blockage of 60 x 66 um still had 200 faults after six iterations and
was stopped. Larger global-route capacity cuts (0.65 on Metal2, 0.5 on
Metal3) made it worse (155%) and were not kept.

Trunk rule. The trunk measurement counted only the layers. It now also
fails on a trunk net without the ``clock_trunk`` rule, and its bad input
takes the rule off the partition's root net. On the new top it found one
net, ``clknet_leaf_6_core_clk``, which the re-route hook had routed again
without its rule after the router left it on Metal2 and Metal3. The layout of
a039ea4 had two such nets, so the trunk rule was not met there, although
the README said so. The hook now keeps the rule and routes the net first,
and the net lies on Metal4 and Metal5 with its rule.

.. list-table::
   :header-rows: 1

   * - figure
     - a039ea4
     - 9b7290b
   * - top mutants caught
     - 24 of 30
     - 27 of 30
   * - tightest global-route area (after repair)
     - 145%
     - 136%
   * - trunk nets without the rule
     - 2
     - 0
   * - setup, hold at the top (sign-off)
     - +0.513, +0.048 ns
     - +0.184, +0.090 ns

Excerpts
========

Partition, 9b7290b::

   PASS  structure    7 of 7 items passed, 15 s
   PASS  antenna      1 of 1 items passed, 27 s
   PASS  crossings    2 of 2 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 38 s
   PASS  coverage     3 of 3 items passed, 38 s
   PASS  slack        42 of 42 items passed, 47 s
   PASS  clocks       10 of 10 items passed, 108 s
   PASS  routing      6 of 6 items passed, 135 s
   PASS  gatesim      24 of 24 items passed, 185 s
   PASS  mutants      2 of 2 items passed, 199 s
   PASS  lvs          10 of 10 items passed, 245 s
   PASS  power        3 of 3 items passed, 275 s
   PASS  ir           2 of 2 items passed, 300 s
   PASS  drc          3 of 3 items passed, 429 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS conv_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Top, 9b7290b::

   PASS  structure    7 of 7 items passed, 18 s
   PASS  antenna      1 of 1 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  crossings    11 of 11 items passed, 77 s
   PASS  slack        48 of 48 items passed, 100 s
   PASS  coverage     3 of 3 items passed, 116 s
   PASS  clocks       22 of 22 items passed, 179 s
   PASS  gatesim      24 of 24 items passed, 180 s
   PASS  power        5 of 5 items passed, 320 s
   PASS  routing      6 of 6 items passed, 382 s
   PASS  ir           2 of 2 items passed, 392 s
   PASS  mutants      2 of 2 items passed, 449 s
   PASS  lvs          13 of 13 items passed, 527 s
   PASS  drc          3 of 3 items passed, 1102 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS conv_engine: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's mutants, from its report: "90 % (at least 85), 27 of 30 caught (0
others proved equivalent, 1 set aside)" and "85 % (at least 70), 17 of 20
caught". Its IR drop is 0.157% on VDD, coverage 100% of lines and 99.32% of
branches, and the crossing check lists 184 crossings. DRC took 1,102 s with
the kit deck's extra rules.

The project's own checks on the same layouts (``make measure check_floorplan
check_sets_routed`` at both levels and ``make checks``) all passed: flat
timing +0.540 ns setup and +0.071 ns hold on nominal parasitics (see
below), flat insertion 2.277 ns and skew 0.275 ns, top trunk 0.957 ns with 0.048 ns between the partition pins, the
top's sinks within 0.145 ns of the partitions' mean (limit 0.15), 0 trunk
wire on Metal1 to Metal3, 0 trunk nets without the rule, 0 shapes on the
reserved tracks and on TopMetal2, the reset X check on the RTL, synthesis
and layout netlists, and the scan shift through all 36 chains.

Flat timing at the corners' capacitance
=======================================

The flat timing and the ECO's closing report read the flow's nominal
extraction at every corner, and gave +0.540 ns of setup at the slow corner
where sign-off gave +0.184 ns. Read with sign-off's own SPEF, the same
timer gives +0.18 ns on the same layout: the two extractions agree net by
net (``u_seq2``'s nets of 57 and 62 fF and about 400 ohm in both), and the
difference is sign-off's capacitance scale of 1.12 at the slow corner. The
repair itself already read scaled copies. The flat timing now reads a copy
of each level's SPEF scaled for its corner (1.12 slow, 0.88 fast), in both
modes, and the ECO's closing report reads the same scaled extraction as its
repair. The flat figures on the layout of 9b7290b:

.. list-table::
   :header-rows: 1

   * - flat timing
     - nominal parasitics
     - scaled for the corner
   * - setup, slow corner
     - +0.540 ns
     - +0.119 ns
   * - hold, fast corner
     - +0.071 ns
     - +0.054 ns

The flat figure in "Excerpts" above was read before this change. The
README gives the right column.

Clean checkout
==============

``make signoff`` on a fresh clone of f3e9f19, which holds this record and
the recorded figures, with an empty build folder, rebuilt both levels from
the RTL to GDS and gave ``SIGNOFF PASS conv_partition`` (29 passed) and
``SIGNOFF PASS conv_engine`` (31 passed, the record compared within 2% of
``runs/signoff.csv``) in 40.5 minutes at 8 threads. Every project check
passed there and all 15 bad inputs were rejected; ``make handoff`` then
wrote the hand-off views. ``make ci`` on another fresh clone of f3e9f19,
with an empty home, gave "10 passed, 0 failed" in 8.0 minutes.

After the flat timing change, ``make signoff`` on a fresh clone of 6552f9a
gave the same two verdicts and figures in 40.0 minutes, flat timing +0.119 ns
setup and +0.054 ns hold, and all 16 bad inputs rejected; ``make handoff``
wrote the 11 hand-off files. ``make ci`` on a fresh clone of 6552f9a gave
"10 passed, 0 failed" in 6.2 minutes.

Not met, and not checked
========================

* Three mutants of the top survive: a stuck term in one sequencer copy's
  line release (the other two copies outvote it, and no single injection
  reaches two copies in one cycle); the last-word bit of result FIFO entry 5,
  where no strip ends, since a strip has a multiple of four words and a core
  reset clears the pointers; and the camera port's vsync history without
  reset, which the pixel clock reloads twice before the port's reset
  synchronizer lets it go. The bar is met, so they are listed here and not in
  ``signoff/pending``.
* ``signoff/pending`` keeps ``result_fifo_upset_test`` and
  ``camera_reset_window``.
* Setup at the top fell from +0.513 to +0.184 ns in sign-off. The worst
  paths are the loop through ``u_seq2``'s state register and the register
  port's address into the configuration copies.
* The corner blockage is soft: repair and legalization may still put cells
  there.
