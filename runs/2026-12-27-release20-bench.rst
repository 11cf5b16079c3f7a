=============================================
2026-12-27: bench of release 2.0 on the RTL
=============================================

Release 2.0 carries the top's disagreement logs (``TOP_LOG``, ``STATUS``
bit 11, ``IRQ_EN`` bit 5, ``INJ_TOP`` target 5) as ordinary RTL, with each
log's compares split into ``vote_compare`` instances for the floorplan. The
logs still OR every compare of a set and register the result once, so the
ports should show exactly what the release 1.3 ECO showed. We ran the top's
bench, mutants and coverage on that RTL, and the bench on the top's
synthesized netlist. The partition is unchanged and its bench was not run.

The bench and the reference model are byte for byte those of release 1.3
(release 1.0's files with the ECO's bench patch applied), and the twelve
runs of the design description are the ECO variant's. No test was removed,
changed or added, and nothing under ``tb/`` or ``model/`` changed in this
record.

Runs
====

Every run was made in a work tree at b8a1929 with no local change:

.. code-block:: sh

   signoff run signoff/conv_engine.toml -j 4 --only lock,design,bench --out build/signoff/bench_conv_engine
   signoff run signoff/conv_engine.toml -j 4 --only mutants,coverage --out build/signoff/mutants_conv_engine
   signoff run signoff/conv_engine.toml -j 4 -D flow=build/netlist --only gatesim --out build/signoff/gatesim_conv_engine

Bench
=====

The bench group passed in 32 s with 17 of 17 items, and every run ended in
``BENCH PASS``. The clocks were applied at 8.334 ns, 20.0 ns and 16.7 ns.
Each run took as many core cycles as in release 1.3.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time (s)
     - core cycles
   * - ``test=workload``
     - pass
     - 1.89
     - 124,787
   * - ``test=random +seed=1``
     - pass
     - 2.71
     - 139,305
   * - ``test=lanes``
     - pass
     - 3.68
     - 207,391
   * - ``test=stalls``
     - pass
     - 1.00
     - 57,727
   * - ``test=window``
     - pass
     - 0.63
     - 36,392
   * - ``test=wrap``
     - pass
     - 0.74
     - 48,910
   * - ``test=inject``
     - pass
     - 4.71
     - 333,575
   * - ``test=inject_top``
     - pass
     - 2.44
     - 149,499
   * - ``test=secded``
     - pass
     - 1.22
     - 83,430
   * - ``test=resets``
     - pass
     - 1.95
     - 109,594
   * - ``test=camera``
     - pass
     - 2.65
     - 229,506
   * - ``test=errors``
     - pass
     - 3.26
     - 216,557

The workload gives 11.994 voted MACs a cycle with three lanes, 3.998 for
each lane. ``test=inject_top`` checks the log's cycle at the ports as the
interface gives it (Disagreement log), and ends with::

   latency of set 1 target 5 bit 0, hold ended: TOP_LOG counts 0, 168, 0
   TOP_LOG latency: 12 exact reads after a hold's write and 7 after CLEAR
   end of the run: TOP_LOG counts 7, 8, 9

``test=resets`` and ``test=camera`` start from Verilator's random state
(``+verilator+rand+reset+2``) and pulse every reset for 100 ns, the
specification's minimum. ``test=resets`` applies each reset alone while a
strip runs (the core reset also in a drain), then the three pairs and all
three together, each followed by an access in the first cycle after the
reset ends. Its sweeps
move a reset through each cycle of a transfer between clocks:

* the register port reset through 12 ``hclk`` cycles of an ``IRQ_EN`` write
  and of a ``WDATA3`` write, 52 half core cycles of a ``TILE`` write and 26
  core cycles of a ``TILE`` read,
* the core reset through 26 core cycles of a read and of a write,
* the camera reset and the core reset through 30 pixel cycles of a captured
  line, and a capture after a camera reset at each of the 16 pixel FIFO
  pointer positions.

``test=camera`` moves the camera reset through the pixel cycles after a
line's end and through two pixels inside a line, each at eight phases of
the core clock, in 128 strips checked against the model.

The resets together printed:

.. code-block:: text

   all resets together: first access after reset ERROR
   core and camera resets together: first access after reset ERROR
   core and register port resets together: first access after reset ERROR
   camera and register port resets together: first access after reset  OKAY

An ``ERROR`` is the specified response while the core domain has not yet
left its reset, and each case is followed by a whole strip checked against
the model.

Mutants and coverage
====================

Both groups passed in 7.7 minutes on four cores, coverage in 68 s.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (ECO, 5535a3e)
     - release 2.0 (b8a1929)
     - bar
   * - mutants, all modules
     - 29 of 30
     - 29 of 30
     - 26 of 30
   * - mutants, control logic
     - 18 of 20
     - 18 of 20
     - 14 of 20
   * - lines
     - not run at 5535a3e
     - 100% (1,165 of 1,165)
     - 90%
   * - branches
     - not run at 5535a3e
     - 99.37% (470 of 473)
     - 90%

Mutant 0 (``u_seq1.line_done``) was proved equivalent and replaced, and no
mutant was set aside. Two mutants fell in the new log modules and both were
caught by ``test=window``: 19 (the sticky OR of ``u_vote_log2.flag_q``
inverted) and 30 (bit 6 of the control compare of ``u_vote_log2``
inverted).

The three branches not covered are the saturation of ``DROPPED``, the line
buffer count and the weight store count at 0xFFFF (``reg_file``, lines 391
to 393). No run counts 65,535 events, and the figure stays above the bar.

Survivors
=========

The three survivors are the ones of releases 1.1 to 1.3, in modules whose RTL
has not changed since then. For 15 and 99 we built a scratch copy of the
RTL with an assertion on the case that the mutant needs, and for 91 a line
printed whenever that case arose. The scratch copy ran all twelve runs, and
every one passed. A check that failed at once, built in the same way,
confirmed that the simulator runs these assertions. None of this was
committed. No test was added, because none of the three can change a port
in a use that the specification allows:

* 15, ``u_result_stream.entry_q[221]`` stuck at 0. This is the last-word
  flag of result FIFO entry 5. A strip has ``4 * S * Wt * G_out`` words
  and the pointers start at 0 after every core reset, so a strip's last
  word lands only in entries 3, 7, 11 or 15. The assertion that no last
  word is written into entry 5 held in every run.
* 91, ``u_broadcast0.wgt_valid_q`` without its reset. It differs only when
  a weight or load word is taken while set 0 alone is in reset, since the
  sequencer's outputs come from the vote. Each copy 0 is in the same reset,
  and the word that the extra ``wgt_valid`` loads is the one that this reset
  cleared, so the weight register takes the 0 that it already holds. An
  ``INJ_COPY`` request that waits for that load is cleared by the same
  reset. The case arose once, in ``test=inject_top`` at 363,947 ns after
  an ``INJ_TOP`` set reset, and the run passed.
* 99, ``~full`` stuck at 1 in the pixel FIFO's push. The line writer pops
  in every cycle in which the FIFO shows a word, and a pointer goes to the
  core and back in about five ``cam_pclk`` cycles at the specified clocks,
  so at most six of the eight entries are taken. The assertion that the
  camera never writes while ``full`` is 1 held in every run.

Synthesized netlist
===================

We copied the top's netlist from the main work tree's
``build/flow/conv_engine/synth.v`` (SHA-256 ``4fde3bd06b9cd4a016f2565c626be94b758eb1825c712adffcfc5f53df92e929``,
23,468 cells) into ``build/netlist/conv_engine``. The checksums of the RTL
files recorded beside it equal those of b8a1929. The partition's abstract
(LEF and Liberty) was copied beside it, since the configuration needs it,
and the partitions run as RTL.

Every run passed on the netlist from three random starts and from all ones,
48 runs in 128 s. The final netlist could not be run, because release 2.0
has no routed top yet (``final/build``: no ``final.def``), so the group ends
as an error on that item alone::

   ERROR gatesim      12 of 13 items passed, 128 s
           error final/build: files.def: there is no file build/netlist/conv_engine/final.def

Not run or open
===============

* The bench on the final netlist, and every layout group, wait for the
  routed top of release 2.0.
* The partition's bench was not run, because the partition did not change.
* The survivors rest on the arguments above and on the twelve runs. Each
  run uses its one seed.
* The three saturation branches of ``reg_file`` stay uncovered.
* What the release 1.3 bench left unchecked still holds (run record
  "2026-12-26: TOP_LOG latency at the ports", Not run or open). ``STATUS``
  bit 11 and ``irq`` follow the flags, but their cycle is not checked at the
  ports, and the acceptance cycle is checked only after ten or more idle
  ``hclk`` cycles.
