======================================
2026-12-26: bench of release 1.1
======================================

The release 1.1 bench patch checks the disagreement logs of the top's three
sets. It reads them through ``TOP_LOG``, ``STATUS`` bit 11, ``IRQ_EN`` bit 5
and ``irq``, and drives them with ``INJ_TOP`` targets 2 to 5 and the hold
option. The bench keeps a lower and an upper count for each set, taken from
its own ``INJ_TOP`` writes since the last ``CLEAR`` or core reset, so a set
that had no upset must read 0. Every run reads ``TOP_LOG`` and ``STATUS`` at
its end, and the twelve runs stay at twelve because the new cases went into
``test=inject_top`` and ``test=errors``.

We ran the bench, coverage and mutant groups of sign-off on the patched
design (``make eco1_sources`` first) and the bench group of release 1.0 on
the released sources. Each fault of the log below was put into a scratch
copy of the patched RTL outside the repository, and the bench group was run
on a design description that named that copy together with this branch's
bench.

Cases
=====

.. list-table::
   :header-rows: 1

   * - case
     - checked
     - where
   * - each of the 164 compared bits of each set upset once while idle (128
       bits through target 3, 15 state bits and ``busy`` through target 5,
       20 control bits through target 4), among upsets that must do nothing
     - count exactly 164 in the set and 0 in the others, flags, bit 11,
       ``irq`` with ``IRQ_EN`` 0x1F and 0x20, all 0 after ``CLEAR``
     - ``every_bit_idle`` in ``test=inject_top``, as are the rows below
   * - state, ``busy`` and control upsets of each set in the middle of a
       layer
     - count exactly 1 for each upset, results equal to the model, ``irq``
       with ``IRQ_EN`` 0x20 and 0x1E
     - ``every_group_running``
   * - a copy held by the hold option, ``busy`` of each set among them, and
       a ``CLEAR`` during the hold
     - count 255 after 300 cycles, then the exact count from the ``CLEAR`` to
       the end of the hold, bit 11 and ``irq`` at 1 through the ``CLEAR``,
       ``irq`` 0 once ``IRQ_EN`` bit 5 is cleared
     - ``held_across_clear``
   * - ``busy``, a state bit and a control bit held while the engine runs,
       under random stalls
     - each set at 255, results equal to the model
     - ``held_running``
   * - target 4 with the result FIFO full
     - count 1 in each set
     - ``fifo_program``
   * - target 2 on a log that already holds a count, once with hold
     - 0 to 3 added to the set's own count, ``IRQ_EN`` still 0x3F
     - ``set_resets_idle``
   * - ``ID``, ``TOP_LOG`` read only, ``IRQ_EN`` field mask
     - 0x5743_4E03, ``ERROR`` on a write, 0x3F
     - ``test=errors``

A ``CLEAR`` and the write that ends a hold are placed on core edges from the
bus timing. An attempt counts where both requests reach the core more than
0.5 ns from a core edge, and then the expected count is the number of core
cycles between the two acceptance cycles plus one. The ``CLEAR``'s own
acceptance cycle is lost, the next cycle is counted, and so is the cycle
after the ending write's acceptance, in which the copy still holds its last
wrong value. Six of the seven attempts in the last run were placed::

   set 0 target 3 bit 15 held across CLEAR: 68 core cycles from CLEAR to the end of the hold, placed 1
   set 1 target 5 bit 4 held across CLEAR: 77 core cycles from CLEAR to the end of the hold, placed 0
   set 1 target 5 bit 4 held across CLEAR: 68 core cycles from CLEAR to the end of the hold, placed 1

Changes to the bench
====================

The bench patch was rebased onto the release 1.1 RTL patch and then changed
in two commits:

* ``set_resets_idle`` gives each set five to seven upsets before its forced
  reset. Before, every set reset started from a cleared log, so a log that
  its own set's reset cleared still read 0 to 3 and passed.
* ``check_top_log`` reads ``STATUS`` after ``TOP_LOG`` and requires bit 11
  to equal the OR of the flags just read, and the end of every run checks
  bit 11 against the counts that the bench expects.
* ``set_resets_idle`` sets ``IRQ_EN`` to 0x3F and reads it back after each
  set reset. A vote of the log enable that lost bit 5 when set 1 alone was
  reset had survived the first mutant run.

Results
=======

Bench group on the patched design at fdf8287, ``signoff run
signoff/conv_engine_eco1.toml --only lock,design,bench,coverage``. The
simulator's time is per run, and the group took 43 s with the build.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time (s)
     - core cycles
   * - ``test=workload``
     - pass
     - 1.15
     - 124,787
   * - ``test=random +seed=1``
     - pass
     - 1.41
     - 139,305
   * - ``test=lanes``
     - pass
     - 1.78
     - 207,391
   * - ``test=stalls``
     - pass
     - 0.66
     - 57,727
   * - ``test=window``
     - pass
     - 0.33
     - 36,392
   * - ``test=wrap``
     - pass
     - 0.51
     - 48,910
   * - ``test=inject``
     - pass
     - 2.71
     - 333,575
   * - ``test=inject_top``
     - pass
     - 1.64
     - 147,278
   * - ``test=secded``
     - pass
     - 0.64
     - 83,430
   * - ``test=resets``
     - pass
     - 0.90
     - 109,594
   * - ``test=camera``
     - pass
     - 1.80
     - 229,506
   * - ``test=errors``
     - pass
     - 1.67
     - 216,557

Every run other than ``test=inject_top`` ends with ``TOP_LOG`` at 0 and
``STATUS`` bit 11 at 0, and ``test=inject_top`` ends with the counts that
its writes give::

   set 2 reset while idle: TOP_LOG counts 7, 8, 9
   end of the run: TOP_LOG counts 7, 8, 9

Coverage of the patched top is 100% of lines (1,158 of 1,158) and 99.363%
of branches (468 of 471). The three branches left are the saturation of
``DROPPED`` and the two ``SEC_COUNT`` counters at 65,535, code of release
1.0.

The release 1.0 bench, ``signoff run signoff/conv_engine.toml --only
lock,design,bench``, passes its twelve runs on the released sources in 23 s.

Faults in the log
=================

Each row is one fault in a scratch copy. All were run with the bench at
fdf8287. The line is the first failure of the run, without its time.

.. list-table::
   :header-rows: 1

   * - fault
     - failing run
     - first failing line
   * - count wraps at 255 instead of saturating
     - ``test=inject_top``
     - set 0 target 3 bit 15 held across CLEAR, still saturated: TOP_LOG set
       0 counted 164, expected 255 to 255
   * - flag not sticky (the cycle's disagreement alone)
     - ``test=inject_top``
     - top upsets, first round: STATUS bit 11 is 0, expected 1
   * - clear reaches the logs a cycle late
     - ``test=inject_top``
     - set 0 target 3 bit 15 held across CLEAR, hold ended: TOP_LOG set 0
       counted 68, expected 69 to 69
   * - clear reaches the logs a cycle early (in the acceptance cycle)
     - ``test=inject_top``
     - set 0 target 3 bit 15 held across CLEAR, hold ended: TOP_LOG set 0
       counted 70, expected 69 to 69
   * - clear loads 0 and drops its own cycle's disagreement
     - ``test=inject_top``
     - set 0 target 3 bit 15 held across CLEAR, hold ended: TOP_LOG set 0
       counted 68, expected 69 to 69
   * - ``busy`` of set 2 left out of the compare
     - ``test=inject_top``
     - every compared bit of set 2, idle: TOP_LOG set 2 counted 163,
       expected 164 to 164
   * - control bit 7 of set 1 left out of the compare
     - ``test=inject_top``
     - every compared bit of set 1, idle: TOP_LOG set 1 counted 163,
       expected 164 to 164
   * - ``STATUS`` bit 11 a sticky register cleared with the other sticky
       bits
     - ``test=inject_top``
     - top upsets of the write-back byte offset: STATUS bit 11 is 1,
       expected 0
   * - ``STATUS`` bit 11 from set 0's flag alone
     - ``test=inject_top``
     - top upsets, first round: STATUS bit 11 is 0, expected 1
   * - hold that stops after one cycle
     - ``test=inject_top``
     - set 0 target 3 bit 15 held across CLEAR, still saturated: TOP_LOG set
       0 counted 2, expected 255 to 255
   * - hold ended only by a write with go set
     - ``test=inject_top``
     - set 0 target 3 bit 15 held across CLEAR, hold ended: TOP_LOG set 0
       counted 85, expected 69 to 69
   * - target 5 bit 15 not reaching ``busy``
     - ``test=inject_top``
     - every compared bit of set 0, idle: TOP_LOG set 0 counted 163,
       expected 164 to 164
   * - target 5 bits shifted by one (bit 0 to state bit 129, bit 14 lost)
     - ``test=inject_top``
     - every compared bit of set 0, idle: TOP_LOG set 0 counted 163,
       expected 164 to 164
   * - ``IRQ_EN`` bit 5 ignored (the flags always reach ``irq``)
     - ``test=inject_top``
     - top upsets, first round: irq is 1, expected 0
   * - ``IRQ_EN`` bit 5 never enables ``irq``
     - ``test=inject_top``
     - every compared bit of set 0, idle, IRQ_EN bit 5: irq is 0, expected 1
   * - vote of ``IRQ_EN`` bit 5 with copy 0 inverted in one term (mutant 99)
     - ``test=inject_top``
     - set 1 reset while idle, with hold: 00c reads 0000001f, expected
       0000003f
   * - logs reset by their own set's reset
     - ``test=inject_top``
     - set 0 reset while idle: TOP_LOG set 0 counted 1, expected 5 to 8
   * - counts of sets 1 and 2 swapped in ``TOP_LOG``
     - ``test=inject_top``
     - top upsets, first round: TOP_LOG set 2 counted 2, expected 1 to 1
   * - ``ID`` left at 0x5743_4E02
     - all twelve
     - ID reads 57434e02

With the bench as it was after the rebase (c23ea21), the same faults failed
at the same checks, except two. The log reset by its
own set's reset passed all twelve runs, and the vote of ``IRQ_EN`` bit 5 was
not yet in the list. Both fail now.

Mutants
=======

``signoff run signoff/conv_engine_eco1.toml --only mutants`` ran twice, in
six to seven minutes each.

.. list-table::
   :header-rows: 1

   * - draw
     - 69d8a40
     - fdf8287
     - bar
   * - all modules
     - 29 of 30
     - 29 of 30
     - 26 of 30
   * - control logic
     - 17 of 20
     - 18 of 20
     - 14 of 20

In both runs one mutant was proved equivalent and one was set aside by the
command's rule for RAM pins. Three survivors stay, and none of them can
change a port:

* 15, ``u_result_stream.entry_q[221]`` stuck at 0. This is the last-word
  flag of FIFO entry 5. A strip has ``4 * S * Wt * G_out`` words and the
  pointers start at 0 after every core reset, so a strip's last word lands
  only in entries 3, 7, 11 or 15, and the flag of entry 5 is always 0.
* 91, ``u_broadcast0.wgt_valid_q`` without its reset. It differs only while
  set 0's reset is asserted, when it can take a word load, because the
  sequencer's outputs come from the vote and run on through one set's
  reset. Copy 0 of every partition is in the same reset, and in the cycle
  after a one-cycle set reset its weight register loads the broadcast word,
  which that reset cleared. It takes the 0 that its own reset left.
* 100, ``~full`` stuck at 1 in the pixel FIFO's push. The line writer pops
  in every cycle in which the FIFO shows a word, and the core reset holds
  the write side in reset too. A pointer goes to the core and back in about
  five ``pix_clk`` cycles at the specified clocks, so at most six of the
  eight entries are taken and ``full`` never rises. A scratch copy that
  printed a line whenever ``full`` was 1 printed nothing in the twelve
  runs.

Not run or open
===============

* Gate-level simulation, equivalence and the layout groups of the ECO were
  not part of this run.
* The exact count around a ``CLEAR`` rests on attempts that the bench can
  place. An attempt that is not placed accepts one cycle more or less, and
  a case with no placed attempt in four is a listed miss, which fails the
  run.
* A single upset that lands in the cycle in which the clear reaches the
  logs is not aimed at, because the interface gives the upset's delay only
  as a few cycles. The held copy covers both cycles around the clear.
* A ``STATUS`` bit 11 that follows the flags one cycle late, without being
  sticky, differs for one cycle only and is not tested.
* Each run uses its one seed. The tile loader's copies are outside the logs
  (a known limit of release 1.1), so no case covers them.
