============================================================
2026-12-26: the copies of IRQ_EN bit 5 on votes of their own
============================================================

Cause
=====

In release 1.1 the register file patch gave each set a copy of ``IRQ_EN``
bit 5, but every copy reloaded from ``log_enable_voted``, one majority of
the three. A transient on that net at a clock edge loads the same wrong
value into all three copies, and no later vote corrects it. Synthesis of
the gate patch went further and built one vote and one ``mux2`` whose
output reached the D pins of all three copies. The ECO layout of release
1.1 kept that structure (gates ``eco1_glue/_214_``, ``_293_``, ``_294_``
and ``_358_``).

Fix
===

* RTL patch: each ``g_set`` has a ``majority_voter`` of width 1
  (``u_log_enable_voter``) of the three copies, its copy reloads from that
  vote, and the read of ``IRQ_EN`` and the ``irq`` term take the vote of set
  0 (``log_enable_shown``), as ``shown`` does for the configuration. The
  patch applies with no fuzz.
* Gate patch: the same structure. Synthesized flat, the three voters were
  merged back into one vote and one multiplexer (236 cells, the release 1.1
  netlist again), so the patch is now synthesized with ``majority_voter``
  kept and written as one flat module whose cell names carry the voter's
  path (see tools/).
* The set check of the top (``flow/check_sets.tcl``) holds the three
  copies to the rule of the result FIFO control copies wherever the
  design has the disagreement logs. A new bad input,
  ``make VARIANT=eco1 check_sets_enable_bad``, joins copies 1 and 2 to the
  next state of copy 0 in a copy of the variant's routed stage.

The synthesized gate patch now has three cells a voter. Traced with
``read_part`` of the ECO's part reader, every voter cell reads the three
copies and feeds only its own copy's next state, and set 0's also the read
data and ``irq``. Each copy's D pin has a ``mux2`` of its own. The reader
takes the netlist (25 ports, 234 cells, 9 voter cells), in tclsh and in
OpenROAD.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - gate patch cells (``grep -c sg13g2_`` of its ``synth.v``)
     - 236
     - 234
   * - gate patch area, synthesized
     - 2,748.7 um2
     - 2,794.0 um2
   * - gate patch cells by the ECO's classes (set 0, 1, 2, common)
     - 54, 55, 55, 72
     - 52, 55, 56, 71
   * - gates that read two copies and feed two copies' next state
     - 4 (``mux2`` and the vote)
     - 0
   * - top of the patched RTL, synthesized with its voters kept
     - 23,479 cells
     - 23,388 cells
   * - set check, synthesized top
     - FAIL, 5 gates
     - pass
   * - set check, ECO layout (``12_eco1.odb``) and its netlist
     - FAIL, 4 gates
     - not built
   * - bench groups of the ECO's sign-off configuration
     - pass (bench record of release 1.1)
     - pass, 17 of 17 items

The set check on release 1.1's ECO layout::

   pass 3 IRQ_EN bit 5 registers, each voted from all three copies
   pass every IRQ_EN bit 5 register in its own copy's region
   FAIL 4 gates that combine two IRQ_EN bit 5 copies serve two or three copies, such as eco1_glue/_214_

We then cloned, for copies 1 and 2, the 51 gates that each shared with
another copy (the vote, the multiplexer, the write decode and its buffers)
in a scratch copy of that layout. The check passes on it
(``pass no gate that combines two IRQ_EN bit 5 copies serves two copies``),
and the bad input made from it is rejected::

   copy 1 of IRQ_EN bit 5 reloads from eco1_glue/_135_, the next state of copy 0
   copy 2 of IRQ_EN bit 5 reloads from eco1_glue/_135_, the next state of copy 0
   bad input rejected: copies of IRQ_EN bit 5 on one vote

The netlists written from both copies gave the same outcome in the
``IRQ_EN`` part of the check's netlist mode. ``check_sets_voters_bad`` still rejects the top
synthesized without its voters kept (109 shared gates of the result
control).

Commands:

* ``make LEVEL=conv_engine VARIANT=eco1 build/flow/conv_engine_eco1/parts/eco1_glue/synth.v``
* ``signoff run signoff/conv_engine_eco1.toml --only lock,design,bench --out build/signoff/bench``
  (SIGNOFF PARTIAL, lock, design and bench passed, ``test=inject_top`` among them)
* ``make LEVEL=conv_engine VARIANT=eco1 check_sets_routed`` and
  ``check_sets_enable_bad``, with release 1.1's layout and the scratch copy
  in turn as the variant's routed stage

Open and unchecked
==================

* The ECO layout of release 1.2 is not built, so ``check_sets_routed``,
  ``check_sets_enable_bad`` and the ECO's goals have not run on it. The
  gate patch is 2 cells smaller, against the 1,103 cells that the
  ``cells_added`` goal allows.
* By the ECO's class rule, the voter of set 0 feeds the common read data
  and ``irq`` as well as its copy, so it is classed common and would be
  placed in the common region, not in band 0. No gate is then shared, but
  the voter lies outside its set's band.
* No bench case upsets a copy of ``IRQ_EN`` bit 5, since ``INJ_TOP`` does
  not reach it, so the bench passes with either structure. The gate patch
  was not proved equal to the RTL patch, and no netlist simulation ran.
* In netlist mode the set check's set-pin part does not match a netlist
  written from a layout, whose flattened names escape the ``/``: on release
  1.1's ``final.v`` it reports 10 false failures. The result and
  ``IRQ_EN`` parts read such names.
* A change of the synthesis script restamps every level's netlist. The
  released levels' netlists are written by an unchanged command, so the
  layouts behind them are not made again, but this was not run here.
