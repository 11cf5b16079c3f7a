=============
Release notes
=============

Release 2.2 is the block at the head of the repository: release 2.1 with
three faults of the top's RTL mended (camera capture and weight store), the
top laid out anew and the partition unchanged. Release 2.1 brought release
2.0's function, ports, register map and outlines at less workload power.
Releases 1.1 to 1.3 carried the top's disagreement logs as an ECO on
release 1.0's routed top. Every earlier release is built from its own
commit (Building earlier releases). Only SIGNOFF PASS of the sign-off
command counts as signed off.

Whole runs are named by their folder under ``build/signoff/``.

Release 2.2
===========

Release 2.2 mends three faults of release 2.1's top RTL in the line writer,
the layer sequencer, the register file and the weight store. The partition's
RTL is not touched. The ports, the register map (``ID`` 0x5743_4E03), the
outlines, the timing targets and the power goal are release 2.1's.

What changed
------------

* The window's last line can end unstored: an overrun where both line
  buffers are full, a broken line, or a frame start. The sequencers waited
  for a full buffer that never came, ``STATUS`` stayed 0x401 and ``BUSY``
  never fell. They now leave the line wait for the layers when no buffer is
  full and the line writer's ``capture_active`` is low, and the strip drains
  its full count of words on the lines stored (commit 619b1a3, design
  review D1).
* A camera reset in the cycle that stores the window's last line armed the
  ended capture again, which then kept the next frame's lines, and a later
  ``START`` loaded a kept line of a frame that began before it. The reset
  no longer arms a capture whose last line it sees stored, and an arm clears
  the keep and last-line marks of a line in progress, stores no line that
  closes in its own cycle and hands over none (D2).
* The register file's weight write strobe, address and data, the weight
  store's injection arm and the sequencers' weight read request and address
  reach the weight macros' pins with no register between, and the
  asynchronous core reset cleared them at its own arrival. A reset in the
  macros' setup and hold window could write part of a word or at a mixed
  address. The strobes and the read address now clear at a core clock edge
  from the synchronized reset, and the write address, data and injection
  bit numbers, read only with their strobe, have no reset. A write accepted
  before the reset is performed whole (D3).
* The top's synthesis gives 23,615 cells in its whole run (release 2.1:
  23,494).

New checks and targets:

* ``test=window`` and ``test=camera`` take the tests of D1 and D2 (the
  testbench is the project's own from this release on; the reference model
  stays locked).
* ``make weight_macro_resets`` (``scripts/weight_macro_resets.py``) traces
  every input pin of the weight macros, but the clock and the tied pins,
  back through logic to registers and ports, and fails on a register with
  an asynchronous clear or preset that is not tied inactive. It runs on the
  top's synthesized and routed netlists. ``make weight_macro_resets_bad``
  runs it on release 2.1's synthesized top, built from d360f68, and on a
  copy of the netlist with the write strobe on the asynchronous reset.
* ``make measure_clock`` gives the top's ``fab_clk`` mean arrival at each
  corner, the reference of the register port's budgets.
* The top's proof against release 2.0's RTL leaves CI, since the mends
  change the top's function on purpose. The partition's proof stays.

Flow changes found while laying out the new top (run record
"2026-12-28: release 2.2, capture and weight store"):

* A log compare that the placement improvement leaves beyond 100 um of its
  vote goes back onto it.
* The ECO limits its setup repair on the routed layout to sizing and pin
  swaps, puts a buffer beside a one-drive cell (``a221oi_1`` and the like)
  that drives a long wire on a late path, and keeps the setup margin in its
  hold repair.
* Where a scan run in one clock domain ends on synchronizer first stages,
  the ECO moves the nearest other flop of the run to its end.

What the chip sees
------------------

At the ports, a strip whose window's last line is lost now ends and raises
``DONE`` instead of holding ``BUSY``, a camera reset just after the last
line no longer captures a frame that began before a later ``START``, and a
core reset just after a weight write leaves that word whole. The register
map and the pins stand (``make pin_tables_check``). The top's views are
new, and the partition's are release 2.1's. The integration notes (Taking
release 2.2) give what the chip must take again.

Runs of release 2.2
-------------------

The layouts are built from the inputs of 1a09a20, which the later commits
of the release do not change. The whole runs were made with ``--record`` in
the work tree on the layouts of 92e846f, whose final DEF files are those of
1a09a20, the top's after the partition's, and 154af36 adds their figures to
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - run
     - ``conv_partition``
     - ``conv_engine``
   * - whole runs with ``--record`` in the work tree
     - SIGNOFF PASS (29 passed), setup +0.692 ns, hold +0.065 ns, IR drop
       0.154%, 11.958 mW
     - SIGNOFF PASS (30 passed), setup +0.176 ns, hold +0.112 ns, IR drop
       0.151%, 70.238 mW, the power goal passed
   * - own checks in the work tree
     - floorplan, sets, clock, trunks, reserved tracks, TopMetal2,
       padding and cells pass
     - the same pass, and flat timing (+0.173 / +0.065 ns) and the weight
       macro reset check
   * - ``make signoff`` on a fresh clone of 73c6ff5, empty build folder
     - SIGNOFF PASS (30 passed), the record compared
     - SIGNOFF PASS (31 passed), the record compared; every own check and
       60 bad inputs pass (61 minutes for both levels from RTL)
   * - ``--release`` on the same clone
     - SIGNOFF PASS (30 passed), ``release_conv_partition``
     - SIGNOFF PASS (31 passed), ``release_conv_engine``; the kit's extra
       DRC rules are not run above 10,000 cells
   * - ``make handoff`` on the same clone
     - views of release 2.2
     - 41 files; the manifest check holds release 2.2 and both levels'
       SIGNOFF PASS to the record

The fresh clone's final DEF and GDS files of both levels equal the work
tree's byte for byte (top DEF MD5 910fa6c1, GDS 087e030b; partition DEF
a7502fcb, GDS 10592aa6, release 2.1's). CI (``.ci/run`` on a fresh clone
with an empty home) passed 17 steps at 574f032, and 16 of 17 at 9370c5e, where the gated
scrub failed on the bench's register names that 73c6ff5 mends. The run record of release 2.2 gives the layouts
tried, the causes that decided the last one, and excerpts of the runs. The
top's global route leaves no gcell edge short of tracks but ends 4,041
tracks over the adjusted capacity on 2,842 edges (release 2.1: 3,460), so
the aim of no overflow stays unmet.

Release 2.1
===========

Release 2.1 must draw at least 10% less workload power than release 2.0
(80.36 mW), so the top's sign-off configuration holds ``power_mw`` to a
goal of at most 72.3 mW for the block. The function, the ports, the
register map (``ID`` 0x5743_4E03), the outlines and the timing targets are
release 2.0's. The locked testbench files (``tb/conv_engine_tb.sv``,
``tb/sim.f`` and ``model/conv_model_pkg.sv``) are byte for byte those of
release 2.0.

What changed
------------

* Each ``mac_copy`` copy of the partition clocks its holding registers
  through gates (commit 1c7d741): ``result_q`` through ``u_result_gate``,
  the configuration, clear, reload, settle and injection flags through
  ``u_control_gate``, and the copy log through ``u_log.u_gate``. That is
  59 voted and 15 log flops a copy. Each enable is true in every cycle in
  which release 2.0's next state differs from the present value, so an
  upset is still scrubbed at the next edge (design specification, Gating
  rule). The partition's synthesis gives 17,640 cells in its whole run
  (17,386 in release 2.0's), and the partition fills 53.26% of the
  unchanged outline (52.93% in release 2.0).
* The tree builder sizes the clock leaves to their load at both levels,
  with a slew aim of 150 ps at the slow corner. A leaf of two drives under
  a long trunk wire is sized up one step, which keeps the antenna ratio
  and the trunk on its layers (commit fc0ff30).
* The top's RTL is release 2.0's, file for file. Gates on the top's
  sequencer state, result FIFO control, broadcast registers, counters and
  logs were built and taken out again, because every such top ended its
  global route 3,421 to 5,256 tracks over the adjusted capacity against
  release 2.0's 3,201, and from about 4,350 the detailed route did not
  close (commit f4ce8d9, design specification, Power).
* With the smaller leaves the top's latest result stream sinks ended 26 ps
  past their window, so the core tree's root delay target at the top goes
  from 4.43 to 4.39 ns.
* The top's synthesis gives 23,494 cells in its whole run, against 23,459 in
  release 2.0's. The RTL is the same, and the 35 cells come from the
  partition's new timing views.

New checks and targets:

* ``make equivalence_release`` proves a level's synthesized netlist equal to
  release 2.0's RTL, which it takes whole from release 2.0's commit.
  ``make equivalence_release_bad`` gives it two partition copies with an
  enable term left out, which must prove not equivalent.
* ``make gated_scrub`` upsets one bit of every holding voted copy, at the
  partition alone and in the top, and requires it gone after the next
  rising edge (``tests/cases/``). ``gated_scrub_bad`` and
  ``gated_scrub_mutants`` give it inputs that must fail, the latter the
  four mutants that outlived the locked testbench.
* ``make power_table`` (``scripts/power_table.py``) splits a whole run's
  power by class, register group, holding flops, repair buffers and clock
  leaves, and ``power_table_bad`` gives it an unparsed row and a missing
  activity file.
* ``make congestion_nets`` (``flow/congestion_nets.tcl``) names the nets at
  the top's worst global-route gcells with their sources, loads and layers.
* ``scripts/check_review_ids.py`` runs in ``make docs`` and fails on a
  design review row id used twice. ``make review_ids_bad`` is its bad
  input.
* The set and floorplan checks follow every register's clock back to its
  gates. Each gate must clock one copy or set, sit in its registers' region
  and take ``scan_en`` at its test input, and no enable may take logic of
  another copy or set. Their bad inputs are ``check_sets_gate_bad``,
  ``check_sets_gate_top_bad``, ``check_floorplan_gate_bad`` and
  ``check_floorplan_gate_top_bad``.
* CI runs the review id check, the gated scrub tests and both proofs
  against release 2.0, with their bad inputs.
* ``make handoff`` names release 2.1.

The review of release 2.1 (design review, Review of release 2.1) found the
faults H1, H2 and P1 to P5, and each row names the check above that covers
it.

What the chip sees
------------------

Nothing changes at the ports or in the registers. Every pin stays where
release 2.0 put it, at both levels (``make pin_tables_check``), and the
outlines, port budgets and clock limits stand. Every view of both levels is
new, since both are laid out anew. What the chip must take again is in the
integration notes (Taking release 2.1).

Power
-----

The figure is the sign-off's workload power at the typical corner. The
top's figure counts each partition with its own run's 11.958 mW.

.. list-table::
   :header-rows: 1

   * - level
     - release 2.0, mW
     - budget 2.1, mW
     - release 2.1, mW
   * - partition
     - 13.838
     - 12.0
     - 11.958
   * - four partitions
     - 55.354
     - 48.0
     - 47.831
   * - top's own cells
     - 25.009
     - 23.0
     - 22.467
   * - block
     - 80.363
     - 71.0 (goal 72.3)
     - 70.298

The release 2.1 figures come from ``record_conv_partition`` and
``record_conv_engine``, the top's own cells being the block less the four
partitions in ``scripts/power_table.py``. The block draws 12.5% less than
release 2.0. In the partition the flip-flops came down from 5.706 to
4.793 mW and the clock leaves from 1.700 to 1.121 mW. At the top the
leaves came down from 4.614 to 3.423 mW, above the 2.60 mW of the budget
by class, and lower figures for the result stream lifts, the root and
trunk and the repair buffers kept the top's own cells under 23.0 mW. The run record of release 2.1 gives every
class.

Clock tree and scan
-------------------

The flat core tree at the slow corner reaches every core register and SRAM
clock pin in 4.562 to 5.100 ns (mean 4.758 ns, skew 0.537 ns), and the
result stream's 653 sinks in 4.966 to 5.100 ns. The latest sink stands at
the limit of 5.1 ns. At the fast corner the result stream's sinks are at
2.137 to 2.215 ns, a ratio of 0.434 to the slow corner at the latest sink.
The mean arrival goes from 4.758 to 2.031 ns, a ratio of 0.427 (release
2.0: 0.433), which puts the neighbours' fast latency at 2.177 ns. The
result stream is timed there and at release 1.0's 2.213 ns, with a worst
``res_data`` hold of +0.077 and +0.041 ns. The partition's own tree
reaches its sinks in at most 1.273 ns with 0.190 ns of skew. These figures come from ``make
measure_clock`` and ``make result_stream_timing`` on the release's
layouts.

The scan chains keep their lengths: eight chains of 167 flops in each
partition and 1,021, 1,022, 1,021 and 1,022 flops at the top, a shift of
1,022 cycles. Every gated flop shifts, because each gate takes
``scan_en`` at its test input (``make check_sets_routed``, ``make
scan_shift``).

Runs of release 2.1
-------------------

The layouts are built from the inputs of f4ce8d9, which the later commits
of the release do not change. The whole runs were made with ``--record``
in the work tree on those layouts, the top's after the partition's, and
9ac7b22 adds their figures to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - run
     - ``conv_partition``
     - ``conv_engine``
   * - whole runs with ``--record`` in the work tree
     - SIGNOFF PASS (29 passed), setup +0.692 ns, hold +0.065 ns, IR drop
       0.154%, 11.958 mW
     - SIGNOFF PASS (30 passed), setup +0.265 ns, hold +0.123 ns, IR drop
       0.102%, 70.298 mW, the power goal passed
   * - own checks in the work tree
     - floorplan, sets, clock, trunks, reserved tracks, TopMetal2,
       padding and cells pass
     - the same pass, and flat timing, result stream timing, scan shift,
       the reset X checks and the gated scrub. Path groups pass on the two
       whole runs.
   * - proof against release 2.0's RTL (``make equivalence_release``)
     - equivalent, on the netlist that the whole run read
     - equivalent, on the netlist that the whole run read, with clock
       crossings taken as best effort
   * - ``make signoff`` on a fresh clone of 9ac7b22, empty build folder
     - SIGNOFF PASS (30 passed), the record compared
     - SIGNOFF PASS (31 passed), the record compared; every own check and
       58 bad inputs pass (48 minutes for both levels from RTL)
   * - ``--release`` on the same clone
     - SIGNOFF PASS (30 passed), ``release_conv_partition``
     - SIGNOFF PASS (31 passed), ``release_conv_engine``; the kit's extra
       DRC rules are not run above 10,000 cells
   * - ``make handoff`` on the same clone
     - views of release 2.1
     - 41 files; the manifest check holds release 2.1 and both levels'
       SIGNOFF PASS to the record

The fresh clone's final DEF and GDS files of both levels equal the work
tree's byte for byte (top DEF MD5 e9f0e0b6, GDS a98d4923; partition DEF
a7502fcb, GDS 10592aa6). CI (``.ci/run`` on a fresh clone of e6a1e18 with
an empty home) passed 17 steps. The run record of release 2.1 gives the
runs with excerpts of their reports. The top's global
route leaves no gcell edge short of tracks but ends 3,460 tracks over the
adjusted capacity on 2,463 edges, against release 2.0's 3,201, so the aim
of no worse than release 2.0 is not met. It stays open (design review,
H1).

Release 2.0
===========

Release 2.0 freezes the top's RTL again with the disagreement logs in it
and builds the top through the project's normal flow, from synthesis to
GDS. The partition's RTL, constraints and layout are those of release 1.0.

Why a new RTL freeze
--------------------

Releases 1.1 to 1.3 kept release 1.0's top in place and added the logs as
an ECO with two goals of its own, at most 1,103 cells added and at most
3,350 nets rerouted. Three attempts of different kinds missed both (run
record of release 1.3's ECO, Goals):

.. list-table::
   :header-rows: 1

   * - goal
     - release 1.1 (4929592)
     - release 1.2 (03d644d)
     - release 1.3 (9485527)
   * - cells added, at most 1,103
     - 1,205
     - 1,147
     - 1,187
   * - nets rerouted, at most 3,350
     - 10,837
     - 10,575
     - 10,541

Release 1.3's top was therefore never signed off, and its ECO rerouted
about a third of the top's nets anyway, so the chip had to take every view
of the top and time and extract it again in any case. An ECO that can
neither meet its goals nor spare the chip that work gains nothing over a
new top, which the normal flow can sign off.

Against release 1.3
-------------------

* The function is the same. The register map, ``ID`` (0x5743_4E03) and
  everything seen at the ports equal release 1.3's ("Convolution engine:
  interface").
* The logs are ordinary RTL: ``rtl/vote_log.sv`` and ``rtl/vote_compare.sv``
  are new, and ``conv_engine.sv``, ``layer_seq.sv``, ``reg_file.sv`` and
  ``result_stream.sv`` take the changes that the ECO's patches made
  (commit d2fb5a5). The model and the testbench hold the ECO's bench
  changes as ordinary source.
* Synthesis keeps ``vote_log`` and ``vote_compare`` as modules, like the
  voters, and the floorplan places each part of a log by its hierarchy: the
  sequencer compares in the set's band, the result FIFO control compares in
  the result copy's box, and the rest in a log box of its own. The common
  column is 206 um wide instead of 240 um, which keeps the bands at 47.9
  to 48.4% with the logs (design specification, Placement of the logs).
* The top is synthesized, placed, clocked and routed anew. Its netlist,
  clock tree, parasitics and GDS are new, and its scan chains 32 to 35 hold
  the logs' 42 registers where the stitching puts them.
* The ECO variant is removed from the head, with its stages, patches,
  settings, sign-off configuration and make targets. Its files stand at
  release 1.3's commit (Files of the ECO).

Against release 1.0
-------------------

* The register map gains ``TOP_LOG`` (0x028), ``STATUS`` bit 11, ``IRQ_EN``
  bit 5, ``INJ_TOP`` target 5 and the hold option, and ``ID`` reads
  0x5743_4E03 instead of 0x5743_4E02.
* Every view of the top changes. The outline, the partitions' places and
  the port budgets stay, and the partition's views are release 1.0's.
* What the chip must take again is in the integration notes (Taking
  release 2.0).

Fixes from the review
---------------------

The review of release 2.0 (design review, Review of release 2.0) adds these
to the flow and its checks:

* The GDS is written with fixed header dates, and the fresh-clone run
  compares the GDS files directly.
* The partition is shown to be release 1.0's by its DEF and netlist byte
  for byte and its GDS with the header dates set aside (``make
  partition_unchanged``).
* The hand-off manifest check holds the release name as well as the
  verdicts.
* The top's global route is judged before detailed routing: it leaves no
  gcell edge short of tracks, and 3,201 tracks over the capacity that the
  layer adjustments leave, which stays open (run record of release 2.0).
* The result stream is timed at the fast corner against both the new
  tree's neighbour latency and release 1.0's 2.213 ns.
* The set check finds the three copies of ``IRQ_EN`` bit 5 in release 2.0's
  netlist and layout by what reads them, and its bad input runs among the
  top's.

The flow of the new top
-----------------------

Building the top anew met faults of the flow that release 1.0's top never
reached. The run record of release 2.0 gives each with its run:

* Placement is routability-driven at the top and judges congestion
  against the global route's reduced capacity. It halved the tracks over
  that capacity and cut detailed routing from 758 s to 141 to 210 s.
* The placement step moves each sequencer compare onto the voter that it
  reads, before the repairs, and holds it there.
* The tree step copies a clock gate that serves registers of several sets
  for each set, and lifts early branches of the top's own sinks to within
  0.08 ns of the latest.
* Each ECO round trims branches of the top's own sinks outside 0.22 ns
  around their middle, and the entries can resize or take out a cell that
  an earlier round put ahead of them. The rounds go on, up to five, while
  a trim, an antenna mark or a trunk net off its layers is left.
* The ECO holds the result outputs 0.20 ns later than the constraints ask,
  for neighbours built to 2.213 ns at the fast corner.
* The top's repairs spend area on slack more freely (10% of area for 1%
  of the period).

Runs of release 2.0
-------------------

Release 2.0 is signed off. Its layouts are those of 3e76a70, and 15b7fae
adds their record (run record of release 2.0):

.. list-table::
   :header-rows: 1

   * - run
     - ``conv_partition``
     - ``conv_engine``
   * - whole runs with ``--record`` in the work tree at 3e76a70
     - SIGNOFF PASS (29 passed), setup +0.669 ns, hold +0.087 ns
     - SIGNOFF PASS (30 passed), setup +0.174 ns, hold +0.089 ns, IR drop
       0.109%, 80.36 mW
   * - ``make signoff`` on a fresh clone of 15b7fae
     - SIGNOFF PASS (30 passed), record compared
     - SIGNOFF PASS (31 passed), record compared; every own check and 40
       bad inputs pass
   * - ``--release`` on the same clone
     - SIGNOFF PASS (30 passed)
     - SIGNOFF PASS (31 passed)

The fresh clone's final DEF and GDS files equal the work tree's byte for
byte, and ``make handoff`` on it wrote the 40 files of release 2.0 with
every view check and the manifest check passing. The global route's
tracks over the capacity that the layer adjustments leave (3,201) stay
open on finding T3.

Files of the ECO
----------------

These files and targets are removed from the head in release 2.0. Each
stands at release 1.3's commit 38ffaaa, and the sections of releases 1.1
to 1.3 below and the run records under ``runs/`` name them as they were:

* the variant ``conv_engine_eco1``: ``designs/conv_engine_eco1.json``,
  ``flow/settings/conv_engine_eco1.tcl`` and
  ``signoff/conv_engine_eco1.toml``;
* its stages ``flow/eco1_common.tcl``, ``flow/eco1_parts.tcl``,
  ``flow/eco1_room.tcl``, ``flow/eco1_patch.tcl``, ``flow/eco1_place.tcl``,
  ``flow/eco1_route.tcl``, ``flow/eco1_timing.tcl`` and
  ``flow/eco1_finish.tcl``;
* its patches under ``eco/`` and their make include ``eco.mk``;
* the make targets ``eco1``, ``eco1_patch``, ``eco1_place``, ``eco1_route``,
  ``eco1_timing``, ``eco1_room``, ``eco1_sources``, ``eco1_bench`` and
  ``checks_eco1``, the option ``VARIANT=eco1``, the hand-off option
  ``HANDOFF_TOP_VARIANT``, and the variant's bad inputs
  ``check_floorplan_variant_bad`` and ``scan_shift_variant_bad``.

The normal flow's own ECO stage (``flow/eco.tcl``) is part of every layout
and stays.

Building earlier releases
=========================

Each release is built from its own commit in a fresh clone with an empty
build folder, with the tools that ``tools/README.rst`` of that commit
names. ``make signoff`` builds every level from the checkout to GDS and
runs the whole sign-off and the project's own checks, and ``make handoff``
then writes the views.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - command
     - what it gives
   * - 2.0
     - 15b7fae
     - ``git checkout 15b7fae && make signoff && make handoff``
     - the signed-off release 2.0 (layouts of 3e76a70) and its hand-off,
       as on the fresh clone of release 2.0
   * - 1.3
     - 38ffaaa
     - ``git checkout 38ffaaa && make signoff && make handoff``
     - release 1.0's partition and top and the ECO layout of release 1.3,
       as on the fresh clone of release 1.3. Its hand-off ran at f6efc70,
       which changes records and documents only.
   * - 1.2
     - 03d644d
     - ``git checkout 03d644d && make signoff``
     - the ECO layout of release 1.2. This command was never run on a
       fresh clone, and no hand-off of release 1.2 was made.
   * - 1.1
     - e02d5a7
     - ``git checkout e02d5a7 && make signoff && make handoff``
     - release 1.1 as its sign-off ran on a fresh clone of e02d5a7 (the
       ECO layout OPEN on its goals), and its hand-off on the same clone
   * - 1.0
     - 7dcc2b8
     - ``git checkout 7dcc2b8 && make signoff && make handoff``
     - the signed-off block

The proof against release 2.0 (``make equivalence_release``) needs no
checkout. It takes the RTL of da2c9b6, the head of release 2.0, whole with
``git archive`` into the build folder and synthesizes it there with the
file list of that commit.

Release 1.3
===========

Release 1.3 keeps release 1.2's RTL, gate patch, register map and ``ID``
(0x5743_4E03), since it changes the ECO's placement and routing only, and
mends its ECO layout (``runs/2026-12-27-eco3.rst``). Its files stand at
38ffaaa (Files of the ECO).

* Each new clock leaf buffer joins a trunk net, which must stay on Metal4
  and Metal5 beyond pin access. It is turned to its row's orientation or
  its mirror about the y axis, whichever puts its input nearer the trunk's
  wire, and keeps that place and orientation through the later
  legalizations. In release 1.2 a buffer with its input on the side away
  from the trunk was reached by a Metal3 jog under a supply strap, 1.64 um
  of it beyond pin access. The trunk measurement now gives 0 um on the ECO
  layout.
* Each detailed route of the ECO is bounded by its iterations (64, the
  router's own bound) and not by wall time, so that the layout repeats
  exactly at the pinned thread count on any machine. A route that leaves a
  violation stops the stage, and the ECO layout repeats byte for byte.
* The release's whole run follows the partition's own run, and its DRC
  item passes. The markers of release 1.2's run lay in the kit's SRAMs
  inside the partitions, which a top reads whole without the partition's
  run.

The ECO layout passes every check of its whole run but the two goals, which
stay open in ``signoff/pending`` with every attempt, so the top is not
signed off.

.. list-table::
   :header-rows: 1

   * - target of the ECO
     - limit or goal
     - measured
     - commit, run
   * - core clock, setup and hold
     - slack >= 0
     - +0.238 ns, +0.112 ns over both modes and corners
     - 9485527, ``record_conv_engine_eco1`` (whole run, SIGNOFF OPEN)
   * - ECO stage timing, own extraction
     - slack >= 0
     - setup +0.136 ns, hold +0.110 ns
     - 632de02, ECO stage
   * - flat timing
     - slack >= 0
     - setup +0.136 ns (slow), hold +0.093 ns (fast)
     - 632de02, ``make checks_eco1``
   * - clock insertion, skew, result stream pins
     - 5.1 ns, 0.7 ns, 4.95 to 5.1 ns
     - 5.095 ns, 0.457 ns, 4.954 to 5.095 ns (slow)
     - 632de02, ``make checks_eco1``
   * - trunk wire on Metal1 to Metal3
     - 0
     - 0 um in 1,011 trunk nets
     - 632de02, ``make measure_trunks``
   * - DRC, LVS, antenna
     - clean
     - clean (862 rules, 0 markers)
     - 9485527, ``record_conv_engine_eco1``
   * - cells added
     - goal <= 1,103
     - 1,187 (pending)
     - 9485527, ``record_conv_engine_eco1``
   * - nets rerouted
     - goal <= 3,350
     - 10,541 (pending)
     - 9485527, ``record_conv_engine_eco1``
   * - IR drop, power on the workload
     - 2.0%, none
     - 0.124%, 79.79 mW
     - 9485527, ``record_conv_engine_eco1``
   * - ``make signoff``, fresh clone, empty build folder
     - every level and own check
     - ``conv_partition`` PASS (30 passed), ``conv_engine`` PASS (31),
       ``conv_engine_eco1`` OPEN on the goals (31); every own check, 40 bad
       inputs rejected; the three DEFs byte for byte as recorded
     - 38ffaaa, fresh clone
   * - ``--release`` runs
     - no open item
     - ``conv_partition`` PASS, ``conv_engine`` PASS, ``conv_engine_eco1``
       FAIL on the goals (31 passed)
     - 38ffaaa, same clone
   * - hand-off
     - views and manifest
     - 40 files, 20 view checks passed, manifest of release 1.3 checked
     - f6efc70, same clone
   * - CI (``.ci/run``, fresh clone, empty home)
     - every step
     - 14 passed, 0 failed (10.7 minutes)
     - 46e0ef0

Release 1.2
===========

Release 1.2 builds the ECO of release 1.1 again, in five stages with a
database each. It keeps the register map, the behaviour at the ports and
``ID`` (0x5743_4E03) of release 1.1 (specification, Disagreement log of
the top). The top's own logic synthesizes to 23,379 cells.

* Each set's copy of ``IRQ_EN`` bit 5 reloads from a vote of its own, in
  the RTL patch and the gate patch, and the own set check covers those
  copies (``runs/2026-12-26-enable-votes.rst``).
* ``test=inject_top`` checks the ``TOP_LOG`` latency at the ports
  (``runs/2026-12-26-eco2-bench.rst``).
* The attempts to hold the released wires, and the reason the release
  routes with every wire free, are in Routing the change below and
  ``runs/2026-12-26-eco2.rst``.

The ECO layout meets timing and every electrical, clock and layout check
that its whole sign-off run made. It misses both of its own goals again
and is not signed off.

.. list-table::
   :header-rows: 1

   * - target of the ECO
     - limit or goal
     - measured
     - commit, run
   * - core clock, setup and hold
     - slack >= 0
     - +0.120 ns, +0.114 ns over both modes and corners
     - 03d644d, ``record_conv_engine_eco1`` (whole run, SIGNOFF FAIL, see
       below)
   * - ECO stage timing, own extraction
     - slack >= 0
     - setup +0.072 ns, hold +0.112 ns
     - 03d644d, ECO stage
   * - flat timing
     - slack >= 0
     - setup +0.072 ns (slow), hold +0.093 ns (fast)
     - 03d644d, ``make checks_eco1``
   * - cells added
     - goal <= 1,103
     - 1,147 (pending)
     - 03d644d, ``record_conv_engine_eco1``
   * - cells removed, cells moved
     - goal 0
     - 0, 0 (``[frozen]`` passed)
     - 03d644d, ``record_conv_engine_eco1``
   * - nets rerouted
     - goal <= 3,350
     - 10,575 (pending)
     - 03d644d, ``record_conv_engine_eco1``
   * - held routes (attempts)
     - global route without overflow
     - 246 and 237 tracks over; 5,264 to 6,460 released nets moved by the
       first held route
     - 7a89276, 2efa9e6, 907fd39, ECO stage
   * - synthesized cells of the top
     - ceiling 24,000
     - 23,379
     - 03d644d, ``record_conv_engine_eco1``
   * - clock insertion, skew, result stream pins, top sinks
     - as release 1.0
     - 5.095 ns, 0.457 ns, 4.954 to 5.095 ns, 0.101 ns
     - 03d644d, ``make checks_eco1``
   * - trunk wire on Metal1 to Metal3 beyond pin access
     - 0
     - 1.64 um in one net (pending)
     - 03d644d, ``make checks_eco1``
   * - own checks, checks and bad inputs of the ECO layout
     - pass
     - all pass but the trunk measurement; every bad input rejected
     - 03d644d, ``make checks_eco1``

.. list-table::
   :header-rows: 1

   * - item
     - result
     - commit, run
   * - version
     - 1.2 (not signed off)
     - the repository head (``HANDOFF_RELEASE`` 1.2), no release commit named
   * - whole sign-off run of ``conv_engine_eco1`` with ``--record``
     - SIGNOFF FAIL with 27 passed. DRC failed on 6,144 off-grid Metal1
       pin shapes inside a partition instance, LVS because the partition
       was not shown clean, and the level check because no run of the
       partition's own stood beside it. The goals stand open. The run was
       made alone in the work tree, without the partition's run that
       ``make signoff`` makes first, and took 95 minutes. Its figures lack
       the partitions' power (24.4 mW against 79.8 mW in release 1.1), so
       its record was not committed.
     - 03d644d, ``build/signoff/record_conv_engine_eco1``
   * - partition's own whole run, then ``--only lvs,levels`` of
       ``conv_engine_eco1``
     - ``conv_partition`` SIGNOFF PASS (30 passed). With that run beside
       it, LVS 13 of 13 and levels 1 of 1 passed for the ECO layout. DRC
       was not run again, because its extra rules take over an hour.
     - cc8f4c6 work tree, layout of 03d644d, ``build/signoff/conv_partition``,
       ``build/signoff/eco1_lvs_levels``
   * - ``make signoff`` from a fresh clone, ``--release``, ``make handoff``
     - not run, because the ECO layout was ready about three hours before
       the session's end and a whole run of the top's ECO took 95 minutes
       on its own
     - none
   * - CI (``.ci/run``, fresh clone, empty home)
     - 14 passed, 0 failed
     - 1adfe15

Release 1.2's record placed the DRC markers inside ``u_part1``. Counted
again for release 1.3, they lie in the kit's SRAMs inside all four
partitions (1,536 each), which sign-off reads whole when no run of the
partition's own stands beside the top's. Release 1.3's whole run, made after
the partition's, passed DRC (``runs/2026-12-27-eco3.rst``, Sign-off).

Routing the change
------------------

From release 1.2 the ECO ran in five stages, each with its own database
(``make LEVEL=conv_engine VARIANT=eco1`` with the targets ``eco1_patch``,
``eco1_place``, ``eco1_route``, ``eco1_timing`` and ``eco1``, scripts
``flow/eco1_*.tcl`` at 03d644d): the netlist patch, its placement, the
first route, the timing rounds and the finish (antennas, trunks, fill and
views). The placement stage timed the new nets on a global route before its
repairs.

Release 1.2 first routed the change with every released wire held. Each
held net was made special for the route, so that no router moved it, a
tapped net kept its wire while the router added the branch, and held nets
were released by name only where a new pin or a violation needed them. It
did not serve:

* Release 1.1's own placement, routed globally with held wires, left 396
  tracks of overflow, and the released nets that the ECO taps, routed again
  alone on the released top with nothing added, left 48. Held wires could
  not bring these bands to a global route without overflow.
* Routed on past that overflow, the detailed router released 4,000 to
  5,400 held nets near its violations and moved nearly every one, so the
  nets rerouted came out near release 1.1's. It laid them without global
  guides, round the congestion, and a released path missed setup by
  1.57 ns, which no repair of new cells could mend.

The release therefore routed with every wire free, as release 1.1 did. The
nets whose pins changed lost their wires, the global route updated them and
the nets round its congestion, and the detailed router could move any wire.
No route restarted from another seed. The attempts are in
``runs/2026-12-26-eco2.rst``.

Each copy of ``IRQ_EN`` bit 5 reloads from a vote of its own in both the
RTL patch and the gate patch. The gate patch of the register file was
synthesized alone, so its three voters were kept as modules there too, or
synthesis would have merged them into one gate and one multiplexer.
Release 1.2 kept ``ID`` at 0x5743_4E03, because its changes lie inside the
vote of ``IRQ_EN`` bit 5 and the gate patch's decode, and nothing seen at
the ports differs from release 1.1.

Release 1.1
===========

Release 1.1 adds the register ``TOP_LOG`` (0x028, read only). For each set
of the top it holds a sticky flag and an 8-bit saturating count of the
cycles in which that set's copy of its sequencer state (143 bits), its
sequencer ``busy`` and its result FIFO control (20 bits) differed from the
vote.

* ``STATUS`` bit 11 is the OR of the flags, and ``IRQ_EN`` bit 5 enables
  it onto ``irq``.
* ``CLEAR`` clears the logs.
* ``INJ_TOP`` target 5 and a hold option reach every compared bit.
* ``ID`` reads 0x5743_4E03.

The function is in the specification (Disagreement log of the top) and the
interface, and the ECO's placement of the logs is below.

.. list-table::
   :header-rows: 1

   * - target of the ECO
     - limit or goal
     - measured
     - commit, run
   * - core clock, setup and hold
     - slack >= 0
     - +0.192 ns, +0.112 ns over both modes and corners
     - 3a2b2e1, ``record_conv_engine_eco1`` (whole run, ``--record``,
       SIGNOFF OPEN on the two goals)
   * - flat timing
     - slack >= 0
     - setup +0.088 ns (slow), hold +0.093 ns (fast)
     - 4929592, ``make checks_eco1``
   * - cells added
     - goal <= 1,103
     - 1,205 (pending)
     - 4929592, ``eco1_goals`` (``--only frozen,goals``)
   * - cells removed, cells moved
     - goal 0
     - 0, 0 (``[frozen]`` placement passed)
     - 4929592
   * - nets rerouted
     - goal <= 3,350
     - 10,837 (pending), from 9,650 released nets with changed wires and
       1,205 new
     - 4929592, ``eco1_goals`` (``--only frozen,goals``)
   * - synthesized cells of the top
     - ceiling 24,000
     - 23,470, 4,086 registers
     - 3a2b2e1, ``record_conv_engine_eco1``
   * - power, workload
     - none
     - block 79.8 mW (79.3 mW in release 1.0)
     - 3a2b2e1, ``record_conv_engine_eco1``
   * - set bands, floorplan measure
     - the floorplan's half full, taken past by the specification
     - 50.2, 50.3, 50.4%
     - 4929592, ECO stage
   * - clock insertion, skew, result stream pins, top sinks
     - as release 1.0
     - 5.096 ns, 0.457 ns, 4.955 to 5.096 ns, 0.104 ns
     - 4929592, ``make checks_eco1``
   * - scan
     - new flops on chains
     - 42 new scan flops in chains 33 to 35 (1,044, 1,017, 1,014 flops),
       all 36 chains shift
     - 4929592, ``make checks_eco1``

.. list-table::
   :header-rows: 1

   * - item
     - result
     - commit, run
   * - version
     - 1.1 (not signed off)
     - e02d5a7
   * - ``make signoff``, fresh clone, empty build folder
     - ``conv_partition`` SIGNOFF PASS (30 passed), ``conv_engine``
       (release 1.0) SIGNOFF PASS (31 passed), ``conv_engine_eco1`` SIGNOFF
       OPEN (31 passed, open: the two goals), lock and record compared.
       Both top layouts came out byte for byte as in the work tree. Every
       own check of both top layouts passed and 37 bad inputs were
       rejected. The run took 61.5 minutes.
     - e02d5a7
   * - ``signoff run --release``, ``conv_engine_eco1``
     - SIGNOFF FAIL with 31 passed and the goals failed, because the
       release bars take no open item
     - e02d5a7, ``build/signoff/release_conv_engine_eco1`` on the same clone
   * - ``make handoff`` (views of the ECO layout)
     - 40 views and reports and the manifest in 2 min 42 s, all 17 view
       checks passed, pin tables match
     - e02d5a7, ``build/handoff/MANIFEST.rst`` on the same clone
   * - CI (``.ci/run``, fresh clone, empty home)
     - 13 passed, 0 failed, 12.2 minutes
     - b6de58a

Release 1.1 is therefore built, checked and handed off, but not signed off.
Its sign-off is OPEN on its two own goals and its ``--release`` run fails
on them. The hand-off manifest says so for each level (the top SIGNOFF
OPEN, the partition SIGNOFF PASS), and ``make handoff`` fails where that
claim differs from ``signoff/pending`` and ``runs/signoff.csv``.
``runs/2026-12-26-eco1.rst`` has the ECO, its attempts and its runs, and
``runs/2026-12-26-handoff.rst`` gives what changed in the views against
release 1.0.

The ECO and the placement of the logs
-------------------------------------

Release 1.1 made the change as an ECO on the released top database
(``make LEVEL=conv_engine VARIANT=eco1 eco1``, one stage in
``flow/eco1.tcl`` at e02d5a7), so its logic was shaped by what could be
added to that layout. Registers whose function changed kept their fan-in
and got gates at their inputs: the read data and error response registers,
``irq``, the injection strobes of each set, and the sequencer state bits
128 to 142 and ``busy``. The 42 new registers were spliced into the top's
chains 33 to 35 next to where they were placed.

Before the first ECO run each band was measured as the floorplan measures
it, the synthesized area of its set over its area (``make VARIANT=eco1
eco1_room`` at e02d5a7):

.. list-table::
   :header-rows: 1

   * - band
     - release 1.0
     - with the whole log and the set's patch
     - room to half full
   * - 0
     - 48.2%
     - 50.8%
     - 2,997 um2
   * - 1
     - 48.3%
     - 50.9%
     - 2,868 um2
   * - 2
     - 48.4%
     - 51.0%
     - 2,633 um2

A log was about 3,700 um2: 2,600 um2 of sequencer compares (164 XNOR gates
and the OR behind them), 330 um2 of result FIFO compares and 760 um2 of
registers and count. The set's register file patch added about 700 um2.

The places tried for the compares, from the run record of release 1.1's
ECO (Placement and timing, from the runs):

.. list-table::
   :header-rows: 1

   * - compares
     - global route
     - detailed route
     - worst setup, slow (ns)
   * - every sequencer compare in the common column beside its band
     - 35,237 tracks over, up to 423% at the band's east edge
     - 136,079 violations, router rested
     - not extracted
   * - in the band up to half full, the rest in the column
     - 3,468 over, 160% at most
     - 3 violations
     - -5.768
   * - at their votes, bits in the OR tree's order, the rest of the band's
       share in the column
     - 3,443 over, 132% at most
     - 847 violations with seed 0, 0 with seed 7
     - -4.736
   * - every compare in its band at its vote, compare registered
     - 3,799 over, 132% at most
     - 0 violations
     - -2.069
   * - the same, far loads behind buffers, repairs on the extracted layout
     - as above
     - 0 violations
     - +0.092

About 290 copy and vote nets of each set crossed the band's east edge
where every compare stood in the column, with 2 to 4 free tracks a gcell. A
compare in the column lengthened the released copy and vote nets that it
read by up to 500 um, and the OR ran from the band to the column and back.
The release took every sequencer compare in the band, at the vote that it
reads, with the bits handed to the compares in the order of the OR's tree
along the band in 50 um columns. Each compare had to stay within 100 um of
its vote, the distance beyond which the ECO put the new loads of a released
net behind a buffer beside its driver. The log's registers, count and the
OR gates that join the groups stood in the common column east of the band,
level with it. The column was no region of its own, so the ECO started
those cells 12 um inside it, and legalizing could leave one up to 10 um
past its edge. The result compares stood in the copy's own box (48.4 to
49.5% with them).

The bands ended at 50.2, 50.3 and 50.4% by the floorplan measure, past the
half full that the floorplan keeps for routing the whole band. The ECO
routed only the new and tapped nets around the released wires and closed
with no violation, so release 1.1 accepted the bands past the bound.
Release 2.0 sizes the bands again with the logs in them.

Each set's copy of ``IRQ_EN`` bit 5 reloaded from a single vote of the three
copies in release 1.1, so a transient on that vote at a clock edge could
load the same wrong value into every copy. Release 1.2 gave each copy a
vote of its own.

Release 1.0
===========

Release 1.0 gives SIGNOFF PASS at both levels. Its runs are recorded in
``runs/2026-12-26-release.rst``.

.. list-table::
   :header-rows: 1

   * - item
     - result
     - commit, run
   * - version
     - 1.0
     - 7dcc2b8
   * - ``make signoff``, fresh clone, empty build folder
     - Both levels SIGNOFF PASS (30 and 31 passed, record compared), both
       layouts byte for byte those of the recorded runs, every own check
       passed, 28 bad inputs rejected, 38.6 minutes.
     - 7dcc2b8
   * - ``signoff run --release``, ``conv_partition``
     - SIGNOFF PASS, 30 passed
     - 7dcc2b8, ``build/signoff/release_conv_partition``
   * - ``signoff run --release``, ``conv_engine``
     - SIGNOFF PASS, 31 passed
     - 7dcc2b8, ``build/signoff/release_conv_engine``
   * - ``make handoff``
     - 24 views, 17 rule and view reports, manifest; every view check
       passed
     - 7dcc2b8, ``build/handoff/MANIFEST.rst``

Worst path of each group
------------------------

The top's setup slack of +0.252 ns in the README's targets is a scan path
that does not exist with ``scan_en`` at 0, so the slack rows there do not
give the margin of the functional logic. ``make path_groups`` reads each
level's whole sign-off run and names the worst path of each group. The rows
below come from the runs ``conv_partition`` and ``conv_engine`` of ``make
signoff`` on a fresh clone of 7dcc2b8, in the functional mode.
``runs/2026-12-26-path-groups.rst`` defines the groups and gives the shift
mode, which has more than 16 ns of setup and the same hold.

.. list-table::
   :header-rows: 1

   * - level, run
     - group
     - setup slow / fast (ns)
     - hold slow / fast (ns)
     - worst setup path (slow)
     - worst hold path (fast)
   * - partition, ``conv_partition``
     - registers
     - +0.669 / +5.154
     - +0.403 / +0.087
     - ``u_copy0/multiplier_q[16]`` to
       ``u_copy1/gen_lane[1].u_lane.product_q[15]``
     - ``u_copy0/cmd_q[7]`` to the SRAM's ``A_ADDR[7]`` in ``u_copy0``
   * - partition, ``conv_partition``
     - inputs
     - +1.142 / +3.901
     - +0.332 / +0.098
     - ``part_index[0]`` to the SRAM's ``A_DIN[25]`` in ``u_copy1``
     - ``part_index[1]`` to the SRAM's ``A_DIN[31]`` in ``u_copy0``
   * - partition, ``conv_partition``
     - outputs
     - +4.183 / +5.115
     - +0.527 / +0.166
     - ``u_copy1/u_log.count_q[3]`` to ``st_count[11]``
     - ``rd_data[26]`` to its port
   * - partition, ``conv_partition``
     - asynchronous
     - +1.797 / +4.028
     - +0.387 / +0.125
     - ``copy_rst_n[2]`` to ``u_copy2/read_q[16]``, recovery
     - ``copy_rst_n[0]`` to ``u_copy0/u_log.uncorr_q``, removal
   * - partition, ``conv_partition``
     - scan
     - +3.078 / +4.522
     - +0.366 / +0.104
     - ``u_copy2/read_q[2]`` to ``scan_out[7]``
     - ``u_copy2/gen_lane[1].u_lane.accumulator_q[5]`` to the scan input
       of ``u_copy2/read_q[31]``
   * - top, ``conv_engine``
     - registers
     - +0.456 / +5.170
     - +0.387 / +0.113
     - ``u_part0/st_flag[0]`` to ``u_reg_file.response_rdata[0]``
     - ``u_reg_file.weight_data[56]`` to ``A_DIN[56]`` of
       ``u_weight_store.u_data_low``
   * - top, ``conv_engine``
     - inputs
     - +1.500 / +3.140
     - +0.393 / +0.124
     - ``res_ready`` to ``u_result_stream.g_set[2].copy_q[10]``
     - ``haddr[10]`` to ``u_ahb_port.request_address[8]``
   * - top, ``conv_engine``
     - outputs
     - +0.667 / +3.184
     - +0.588 / +0.198
     - ``u_result_stream.g_set[2].copy_q[15]`` to ``res_data[5]``
     - ``u_ahb_port.hrdata[29]`` to ``hrdata[29]``
   * - top, ``conv_engine``
     - crossings
     - +4.621 / +6.985
     - not checked
     - ``u_ahb_port.request_address[2]`` (``fab_clk``) to
       ``u_register_handshake.access_address[2]``
     - none
   * - top, ``conv_engine``
     - asynchronous
     - +0.270 / +3.664
     - +0.444 / +0.123
     - ``core_rst_n`` to ``u_reset_control.u_pix_sync.meta_q``, recovery
     - ``hresetn`` to ``u_ahb_port.hrdata[22]``, removal
   * - top, ``conv_engine``
     - scan
     - +0.252 / +3.668
     - +0.372 / +0.118
     - ``scan_in[32]`` to the scan input of ``u_cam_port.data_q[2]``
     - ``u_result_stream.entry_q[14][13]`` to the scan input of
       ``u_result_stream.entry_q[11][8]``

The functional margin of the top is thus +0.456 ns, from the partition's
status flag into the register file, and the core reset into the pixel
domain keeps +0.270 ns.

Each sign-off row holds the worst path to its endpoint only, so a path of
one group can hide behind a worse one of another group at the same
endpoint. Apart from the crossings, no figure at the slow corner's setup or
the fast corner's hold can hide a lower path, and the crossings' figures
are confirmed by sign-off's own report of the bounded paths. The registers
may hide lower paths at the fast corner's setup (down to +3.901 ns in the
partition and +3.140 ns at the top) and at the partition's slow hold (down
to +0.356 ns).

RTL freeze
==========

RTL freeze is declared again with the RTL of commit 5e6dbd6 (three lanes,
the camera reset through its synchronizer, the result FIFO's upset target).
An RTL change from here on needs a reason from a report, a review row or a
failing test, named in its commit and run record. The outlines that it
fixes are derived in the design specification (Outlines):

* the partition 1133.76 x 771.12 um (core 1133.76 x 763.56 um, 52.93%)
* the top 2292.96 x 2268.00 um (core = die)

Release 2.0 freezes the top's RTL again at commit d2fb5a5, with the
disagreement logs of the top. The partition's RTL stays that of 5e6dbd6,
and both outlines stand.
