=========================================
2026-12-26: TOP_LOG latency at the ports
=========================================

Each log of the top registers the OR of its compares and the clear strobe
once, so ``TOP_LOG`` shows a disagreement one cycle after the partition
logs would. The release 1.1 bench checked the counts around a ``CLEAR``
only as the distance between two writes, so a log that showed every cycle
one cycle early or late passed it. The compare stage removed was one of
four log faults that passed every run.

The bench could not check more, because the interface did not say in which
core cycle a read samples a register, and gave the delay of an ``INJ_TOP``
upset only as a few cycles after the write completes. The upset in fact
comes before the bus sees the write complete.

Interface
=========

We made the interface exact in three places and took the cycles from the
release 1.1 design:

* Register port. Each transfer is carried out in one core cycle, its
  acceptance cycle. A write takes effect at its end, and a read returns the
  register values during it. With the port idle for three ``hclk`` cycles,
  the request rises one ``hclk`` cycle after the address phase, and the
  acceptance cycle begins at the third ``core_clk`` edge after that.
* Injection. ``INJ_TOP`` acts in the cycle after the acceptance cycle, so
  the upset register holds its wrong value in the second cycle after it.
* Disagreement log. A disagreement in cycle ``n`` is added at the end of
  cycle ``n+1`` and read from cycle ``n+2``. A ``CLEAR`` accepted in cycle
  ``c`` loads the logs with cycle ``c+1`` alone at the end of cycle ``c+2``.

The case
========

``log_latency`` in ``test=inject_top`` holds one copy from an ``INJ_TOP``
write accepted in cycle ``w`` and reads ``TOP_LOG`` three times. It then
writes ``CLEAR`` in cycle ``c``, reads three more times and ends the hold.
From the interface, a read accepted in cycle ``r`` must count
``r - w - 3`` after the hold's write and ``r - c - 2`` after the ``CLEAR``.
Every other set must read 0, with its flag equal to a nonzero count. The
bench finds each acceptance cycle from its own clocks. An access whose
request rises within 0.5 ns of a core edge is not placed, and each such
access widens the expected count by one on both sides. The case runs on
set 0 (target 3), set 1 (target 4), set 2 (``busy``) and a random set
(target 5), with 0 to 7 idle ``hclk`` cycles drawn before each read. A run
with fewer than two exact reads after a hold's write or after a ``CLEAR``
is a listed miss.

``hclk`` runs 0.2% slow, so the reads meet every phase of the core clock.
One run gave::

   TOP_LOG latency: 12 exact reads after a hold's write and 7 after CLEAR

The run grew from 147,278 to 149,499 core cycles. Five seeds of
``test=inject_top`` in the simulator also passed, with 4 to 11 exact reads
after a ``CLEAR``.

Results
=======

We ran ``make eco1_sources``, then these commands, with the bench patch of
8683325 and the RTL patch of 5535a3e:

.. code-block:: sh

   signoff run signoff/conv_engine_eco1.toml -j 4 --only lock,design,bench --out build/signoff/bench
   signoff run signoff/conv_engine_eco1.toml -j 4 --only mutants --out build/signoff/mutants

The bench group took 21 s and passed all twelve runs.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time (s)
     - core cycles
   * - ``test=workload``
     - pass
     - 1.05
     - 124,787
   * - ``test=random +seed=1``
     - pass
     - 1.56
     - 139,305
   * - ``test=lanes``
     - pass
     - 2.15
     - 207,391
   * - ``test=stalls``
     - pass
     - 0.71
     - 57,727
   * - ``test=window``
     - pass
     - 0.31
     - 36,392
   * - ``test=wrap``
     - pass
     - 0.42
     - 48,910
   * - ``test=inject``
     - pass
     - 3.02
     - 333,575
   * - ``test=inject_top``
     - pass
     - 1.26
     - 149,499
   * - ``test=secded``
     - pass
     - 0.92
     - 83,430
   * - ``test=resets``
     - pass
     - 1.07
     - 109,594
   * - ``test=camera``
     - pass
     - 2.24
     - 229,506
   * - ``test=errors``
     - pass
     - 1.80
     - 216,557

The mutant group took 5.5 minutes on four cores. Its draw and survivors
did not change:

.. list-table::
   :header-rows: 1

   * - draw
     - 5535a3e, bench fdf8287
     - 5535a3e, bench 8683325
     - bar
   * - all modules
     - 29 of 30
     - 29 of 30
     - 26 of 30
   * - control logic
     - 18 of 20
     - 18 of 20
     - 14 of 20

The survivors are still 15 (``u_result_stream.entry_q[221]`` stuck at 0),
91 (``u_broadcast0.wgt_valid_q`` never reset) and 100 (``~full`` stuck at 1
in the pixel FIFO's push), as argued in the release 1.1 bench record
(section Mutants).

Faults
======

Each fault was put into a scratch copy of the patched RTL of 5535a3e, and
the bench group was run on a design description that named the copy. The
line is the first failure of the run.

.. list-table::
   :header-rows: 1

   * - fault
     - failing run
     - first failing line
   * - compare stage removed (``differ_q`` and ``clear_q`` bypassed), one
       of the four that passed before
     - ``test=inject_top``
     - latency of set 0 target 3 bit 84, held: TOP_LOG set 0 counted 40,
       read 42 cycles after the hold's write, expected 39 to 39
   * - compare stage doubled (``differ`` and ``clear`` registered twice)
     - ``test=inject_top``
     - latency of set 0 target 3 bit 84, held: TOP_LOG set 0 counted 38,
       read 42 cycles after the hold's write, expected 39 to 39
   * - ``differ_q`` bypassed in both branches, ``clear_q`` kept
     - ``test=inject_top``
     - set 0 target 3 bit 15 held across CLEAR, hold ended: TOP_LOG set 0
       counted 68, expected 69 to 69
   * - ``differ_q`` bypassed in the clear branch only
     - none
     - passes all twelve runs
   * - ``differ_q`` without reset
     - none
     - passes all twelve runs
   * - ``clear_q`` without reset
     - none
     - passes all twelve runs

The new case fails on the first two. A scratch copy of the bench without
the older ``held_across_clear`` cases also failed on the third in the new
case (counted 38, expected 37).

Three faults still pass, and none can be seen at the ports:

* ``differ_q`` bypassed in the clear branch loads the disagreement of cycle
  ``c+2`` in place of cycle ``c+1``, and then counts cycle ``c+2`` again. It
  differs only when the disagreement changes between those two cycles. A
  held upset disagrees from cycle ``w+2`` of its write to cycle ``e+1`` of
  the write that ends it. A change there would need that write and the
  ``CLEAR`` accepted in one cycle, and the port serves one transfer at a
  time. A set reset disagrees for at most three cycles after its write,
  and the next transfer is accepted more than ten cycles later.
* ``differ_q`` or ``clear_q`` without its reset takes 0 at the first core
  edge of a core reset. The clock runs through the reset, which lasts at
  least 100 ns, and in reset every copy equals its vote and no strobe is
  raised.

Not run or open
===============

* The acceptance cycle is checked only with ten or more idle ``hclk``
  cycles before each placed access. The interface's bound of three idle
  cycles rests on the handshake's stages and was not simulated.
* ``STATUS`` bit 11 and ``irq`` follow the flags, and their cycles are not
  checked at the ports.
* ``INJ_COPY`` is still given as a few cycles after the write completes,
  and no case needs its cycle.
* Coverage was not run again, since the case only adds reads to a run.
  Gate-level simulation, equivalence and the layout groups were not run,
  because neither the RTL nor the layout changed.
