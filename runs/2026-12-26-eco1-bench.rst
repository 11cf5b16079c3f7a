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

The RTL patch registers each log's compare. The OR of a set's compares
(``differ_q``) and the clear strobe (``clear_q``) are registered once before
the flag and the count, so ``TOP_LOG`` shows each cycle one cycle later, and
the cycles that are counted around a ``CLEAR`` are those of the patch before
it. The bench patch is unchanged by this (fdf8287), because it reads the
logs only through the register port, whose transfers take six ``hclk``
cycles.

We ran the bench, coverage and mutant groups of sign-off again on the
patched design with the RTL patch of 5535a3e (``make eco1_sources`` first).
Each fault of the log below was put into a scratch copy of that patched RTL
outside the repository, and the bench group was run on a design description
that named that copy together with the bench of the patch.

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

Bench group on the patched design with the RTL patch of 5535a3e and the
bench patch of fdf8287, ``signoff run signoff/conv_engine_eco1.toml --only
lock,design,bench,coverage``. The simulator's time is per run. The bench
group took 38 s with the build and the coverage group 40 s. The core cycles
of every run are those of the run before the compare was registered.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time (s)
     - core cycles
   * - ``test=workload``
     - pass
     - 1.03
     - 124,787
   * - ``test=random +seed=1``
     - pass
     - 1.37
     - 139,305
   * - ``test=lanes``
     - pass
     - 1.82
     - 207,391
   * - ``test=stalls``
     - pass
     - 0.50
     - 57,727
   * - ``test=window``
     - pass
     - 0.31
     - 36,392
   * - ``test=wrap``
     - pass
     - 0.51
     - 48,910
   * - ``test=inject``
     - pass
     - 2.76
     - 333,575
   * - ``test=inject_top``
     - pass
     - 1.22
     - 147,278
   * - ``test=secded``
     - pass
     - 0.70
     - 83,430
   * - ``test=resets``
     - pass
     - 0.93
     - 109,594
   * - ``test=camera``
     - pass
     - 1.90
     - 229,506
   * - ``test=errors``
     - pass
     - 2.03
     - 216,557

Every run other than ``test=inject_top`` ends with ``TOP_LOG`` at 0 and
``STATUS`` bit 11 at 0, and ``test=inject_top`` ends with the counts that
its writes give::

   set 2 reset while idle: TOP_LOG counts 7, 8, 9
   end of the run: TOP_LOG counts 7, 8, 9

Coverage of the patched top is 100% of lines (1,165 of 1,165) and 99.366%
of branches (470 of 473). The three branches left are the saturation of
``DROPPED`` and the two ``SEC_COUNT`` counters at 65,535, code of release
1.0.

The release 1.0 bench was not run again, since neither the released
sources nor their bench changed. It passed its twelve runs on them in 23 s
in the run before.

Faults in the log
=================

Each row is one fault in a scratch copy of the patched RTL of 5535a3e. The
faults of the clear and the compare were made again on the registered
compare and strobe, and the rest are those of the run before. All were run
with the bench of fdf8287. The line is the first failure of the run,
without its time.

.. list-table::
   :header-rows: 1

   * - fault
     - failing run
     - first failing line
   * - count wraps at 255 instead of saturating
     - ``test=inject_top``
     - set 0 target 3 bit 15 held across CLEAR, still saturated: TOP_LOG
       set 0 counted 163, expected 255 to 255
   * - flag not sticky (the registered compare alone)
     - ``test=inject_top``
     - top upsets, first round: STATUS bit 11 is 0, expected 1
   * - ``clear_q`` registered once more, so the clear meets the cycle
       after the strobe's
     - ``test=inject_top``
     - set 0 target 3 bit 15 held across CLEAR, hold ended: TOP_LOG set 0
       counted 68, expected 69 to 69
   * - ``clear_q`` bypassed, so the clear loads the compare of the
       ``CLEAR``'s acceptance cycle
     - ``test=inject_top``
     - set 0 target 3 bit 15 held across CLEAR, hold ended: TOP_LOG set 0
       counted 70, expected 69 to 69
   * - the logs take the register file's unregistered clear, which
       ``clear_q`` delays to the acceptance cycle's compare
     - ``test=inject_top``
     - set 0 target 3 bit 15 held across CLEAR, hold ended: TOP_LOG set 0
       counted 70, expected 69 to 69
   * - clear loads 0 and drops the disagreement of the strobe's cycle
     - ``test=inject_top``
     - set 0 target 3 bit 15 held across CLEAR, hold ended: TOP_LOG set 0
       counted 68, expected 69 to 69
   * - ``differ_q`` bypassed in the counting branch only, so the cycle
       after the strobe's is lost
     - ``test=inject_top``
     - set 0 target 3 bit 15 held across CLEAR, hold ended: TOP_LOG set 0
       counted 68, expected 69 to 69
   * - ``differ_q`` bypassed in both branches, ``clear_q`` kept
     - ``test=inject_top``
     - set 0 target 3 bit 15 held across CLEAR, hold ended: TOP_LOG set 0
       counted 68, expected 69 to 69
   * - ``differ_q`` bypassed in the clear branch only, so the strobe's
       cycle is lost and the next counted twice
     - none
     - passes all twelve runs (see below)
   * - compare stage removed, as in the patch before 5535a3e
     - none
     - passes all twelve runs (see below)
   * - ``differ_q`` without reset
     - none
     - passes all twelve runs (see below)
   * - ``clear_q`` without reset
     - none
     - passes all twelve runs (see below)
   * - ``differ_q`` stuck at 0
     - ``test=inject_top``
     - top upsets, first round: STATUS bit 11 is 0, expected 1
   * - ``clear_q`` stuck at 0
     - ``test=inject_top``
     - top upsets, second round: TOP_LOG set 1 counted 2, expected 0 to 0
   * - ``clear_q`` stuck at 1
     - ``test=inject_top``
     - top upsets, first round: STATUS bit 11 is 0, expected 1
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
     - set 0 target 3 bit 15 held across CLEAR, still saturated: TOP_LOG
       set 0 counted 2, expected 255 to 255
   * - hold ended only by a write with go set
     - ``test=inject_top``
     - set 0 target 3 bit 15 held across CLEAR, hold ended: TOP_LOG set 0
       counted 84, expected 69 to 69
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
     - every compared bit of set 0, idle, IRQ_EN bit 5: irq is 0, expected
       1
   * - vote of ``IRQ_EN`` bit 5 with copy 0 inverted in one term (mutant
       99 of the first mutant run)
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

Four faults pass every run. None of them can be seen at the ports, for the
reasons below, so no test was added for them.

* ``differ_q`` bypassed in the clear branch differs from the patch only when
  the disagreement of the strobe's cycle differs from that of the next
  cycle. A disagreement of the top starts or ends only a few cycles after
  an ``INJ_TOP`` write is accepted, or in the cycle after the acceptance of
  the write that ends a hold. The register port serves one transfer at a
  time, with six ``hclk`` cycles of wait states, and a scratch copy that
  printed the closest pair of accesses saw them 17 core cycles apart in the
  twelve runs. A ``CLEAR`` therefore never meets such a change. A scratch
  copy that printed a line whenever the strobe met a change between the two
  cycles printed nothing in the twelve runs, and printed 10 lines when made
  to print for every disagreement in the strobe's cycle.
* The compare stage removed counts the same cycles around a ``CLEAR`` and
  shows each of them one core cycle earlier in ``TOP_LOG``, bit 11 and
  ``irq``. ``TOP_LOG`` and ``STATUS`` are read through transfers of six
  ``hclk`` cycles, and the interface gives the delay of an upset as a few
  cycles, so the shift is not seen. The interface does put the fall of
  ``irq`` after a ``CLEAR`` two core cycles later for the top's flags than
  for ``DONE``, and a bench that compared the two could see the shift at
  some phases of ``hclk``. That check was not written.
* ``differ_q`` or ``clear_q`` without its reset takes 0 at the first core
  edge of any core reset. The clock runs through the reset, which lasts at
  least 100 ns. Every copy and its vote sit at the same reset value then,
  so the compare is 0, and the register file's clear strobes are held at 0.
  The
  ``test=resets`` and ``test=camera`` runs start from a random state, and
  both passed.

The faults carried over from the run before failed at the same checks as
there. The wrapping count read 164 there and reads 163 now, because each
cycle reaches the count one cycle later.

Mutants
=======

``signoff run signoff/conv_engine_eco1.toml --only mutants`` ran twice on
the patch before the compare was registered and once on the RTL patch of
5535a3e, in six to seven minutes each.

.. list-table::
   :header-rows: 1

   * - draw
     - 69d8a40
     - fdf8287
     - 5535a3e
     - bar
   * - all modules
     - 29 of 30
     - 29 of 30
     - 29 of 30
     - 26 of 30
   * - control logic
     - 17 of 20
     - 18 of 20
     - 18 of 20
     - 14 of 20

In every run one mutant was proved equivalent (0, a term of
``u_seq1.line_done``) and one was set aside by the command's rule for RAM
pins. The draw of 5535a3e holds no mutant of the logs' new registers, and
its three survivors are those of the run before. None of them can change a
port:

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
  eight entries are taken and ``full`` never rises. A scratch copy of the
  RTL of 5535a3e that printed a line whenever ``full`` was 1 printed
  nothing in the twelve runs.

Not run or open
===============

The log's latency at the ports and the faults that passed here are taken
up again in the run record "2026-12-26: TOP_LOG latency at the ports".

* Gate-level simulation, equivalence and the layout groups of the ECO were
  not part of this run.
* The exact count around a ``CLEAR`` rests on attempts that the bench can
  place. An attempt that is not placed accepts one cycle more or less, and
  a case with no placed attempt in four is a listed miss, which fails the
  run.
* A single upset that lands in the cycle in which the clear reaches the
  logs is not aimed at, because the interface gives the upset's delay only
  as a few cycles, and no write can be accepted that close to a ``CLEAR``.
  The held copy covers both cycles around the clear.
* The one cycle by which the registered compare delays ``TOP_LOG``, bit 11
  and ``irq`` is not checked at the ports.
* A ``STATUS`` bit 11 that follows the flags one cycle late, without being
  sticky, differs for one cycle only and is not tested.
* Each run uses its one seed. The tile loader's copies are outside the logs
  (a known limit of release 1.1), so no case covers them.
