=============
Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and again for each later change. Each row is a fault that
was shown with a concrete case, what it would have cost, and what now covers
it. Bench runs are named by their plusargs (``test=inject``); runs of the
flow are under ``runs/``.

Every row id is used once in this file, and ``make docs`` fails where an
id repeats, so a new review takes a letter that no earlier one uses.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - About eight drain words are in flight when a ``res_ready`` stall is
       seen, so a skid buffer of one or two words overflows at every stall.
     - high
     - A 16-word result FIFO; a drain read is issued only when an entry is
       free after counting the reads in flight.
     - ``test=stalls``: random stalls starting in every cycle of the drain,
       checked word by word.
   * - R2
     - A pixel above 127 loaded as int8 reads as negative, so bright areas
       flip sign and the model would hide it.
     - high
     - The loader writes the pixel minus 128 (bit 7 inverted), in the
       specification and the model.
     - ``test=random`` images over 0 to 255 with saturated areas.
   * - R3
     - A fixed goal of 15.5 MACs per cycle fails at ``LANES = 3`` and
       ``LANES = 5`` gains nothing.
     - medium
     - The goal is 3.875 per lane, restated when ``LANES`` is set; the
       workload's ``C_out`` is a multiple of ``LANES``.
     - ``test=workload`` prints ``FIGURE macs_per_cycle``.
   * - R4
     - The pixel-domain camera port could not learn the capture window or the
       start, since no crossing carried them.
     - medium
     - The camera port forwards every active pixel with frame and line flags;
       the line writer applies the window in the core domain.
     - ``test=window``: several ``x0`` and first lines, a start armed
       mid-frame, lines outside the window.
   * - R5
     - A 3x3 layer with ``C_in = 16`` sums 144 products and can wrap the
       20-bit accumulator; the rounding add at shift 15 overflows 20 bits.
     - medium
     - The wrap-free rule (weight magnitudes per output channel at most
       4,095) in the specification and the model, a sticky wrap flag per
       lane, a 21-bit rounding add.
     - ``test=wrap``: at the limit, one past it, and shift 15 near full
       scale.
   * - R6
     - ``cam_rst_n`` alone clears one FIFO pointer, so the core reads stale
       entries; ``core_rst_n`` alone sees phantom entries.
     - high
     - Both pointers held clear while either reset is asserted, each reset
       synchronized into the other domain; partial lines dropped.
     - ``test=resets``: each reset alone mid-line at 100 ns, then a strip
       checked against the model. ``test=camera``: camera resets at eight
       phases of ``core_clk`` in lines, after line ends and after the
       window's last line, each followed by a whole strip.
   * - R7
     - A reloaded copy differs from the vote for a cycle after its reset and
       flags itself again at every boundary.
     - high
     - Compares masked while a copy reloads; a gated bank compares only
       while in use; each log is the copy's own and not voted.
     - ``test=inject``: one upset, one reload, no further flag, then an
       upset in another copy that is corrected without ``UNCORR``.
   * - R8
     - One upset in a single broadcast register, corrected word, sequencer
       state or drain register reaches all twelve copies alike.
     - high
     - Three sets from the decoders on, set ``k`` feeding copy ``k`` of every
       partition; byte parity from the drain vote to the port.
     - ``test=inject_top`` with ``INJ_TOP`` on each set; the voter-driver
       trace of the netlist.
   * - R9
     - Voting only two copies at a reload gives no majority where the third
       copy's SRAM word is bad, and a single-port macro cannot read and
       write in one cycle.
     - medium
     - The reload reads all three words, votes them and writes the vote, in
       two cycles a word; three differing reads raise ``UNCORR``.
     - ``test=inject``: a register upset in one copy with an SRAM upset in
       another; a case with three differing reads.
   * - R10
     - The row of spine macros blocks the nets that must reach the far
       partitions.
     - high
     - Mirrored partitions with pin clusters at the die centre; line
       buffers and weight store at the spine's ends.
     - Top placement and global route; the floorplan check of macro places
       and pin clusters.
   * - R11
     - The strip between the stacked line buffers cannot hold its logic in a
       466 um spine.
     - high
     - The spine grows to about 600 um and only the camera port and line
       writer stay in the strip.
     - Top placement: local density and overflow in the strip.
   * - R12
     - Direct stacks from the followpins to TopMetal1 land on reserved
       Metal5 tracks for three rail phases in four.
     - high
     - A Metal4 bar under each TopMetal1 strap; Via4 and TopVia1 only
       between reserved tracks.
     - The grid check of the sign-off command and the reserved-track
       measurement at both levels.
   * - R13
     - The platform's 0.48 um Metal5 tracks would give a reserved period of
       1.92 um that does not fit the partition grid.
     - medium
     - Metal5 tracks at 0.42 um with offset 0 at both levels; partition
       origins on the 1.68 um grid.
     - The reserved-track measurement on the assembled top in all four
       orientations.
   * - R14
     - The skew and insertion splits left no margin against 0.7 ns and
       5.1 ns.
     - medium
     - 0.25 ns in a partition, 0.10 ns between partition pins, 0.15 ns for
       the top's sinks (worst pair 0.50 ns). After the balance to the
       neighbours (S5), insertion is at most 5.1 ns flat with its mean at
       least 4.6 ns, and at most 2.4 ns inside a partition.
     - The flat clock measurement after each clock tree.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With one core reset synchronizer, one upset of its last flop resets
       all twelve copies, the sequencers and the configuration together, with
       no disagreement to log.
     - high
     - Three synchronizers, one per set; a reset pin per copy at each
       partition; logic that is not triplicated is reset from their
       majority.
     - ``test=inject_top`` with ``INJ_TOP`` target 2 on each set.
   * - S2
     - The three top sets share the spine centre with no separation, so one
       strike can upset two sets; identical decoders behind one read register
       could also be merged by synthesis.
     - high
     - Separate placement regions for the three sets with 20 um strips;
       registers kept; each partition's three input sets traced back to
       distinct registers after synthesis and routing. Every voter is kept
       as a module in synthesis, so no gate combines two copies and serves
       two.
     - ``make check_floorplan`` (region separation) and ``make check_sets``,
       ``check_sets_synth`` and ``check_sets_routed`` (set drivers).
   * - S3
     - A reload busy bit from the single common part, or a single result
       FIFO pointer, can be upset and corrupt results with correct parity.
     - high
     - Reloads are sequenced by the three voted sequencers, so no busy bit
       returns; the result FIFO's pointers, occupancy and in-flight count are
       held three times and voted, in three regions 22.68 um apart.
     - ``test=inject``; ``test=stalls``; ``test=inject_top`` with
       ``INJ_TOP`` target 4 on every bit of each result FIFO control copy,
       with the FIFO full, under stalls and with the strip's last words
       waiting; ``make check_sets`` (three drivers a vote, own regions, no
       shared gate).
   * - S4
     - Unwritten SRAM words differ between the copies after power-up, so a
       padded tap's read or a read register never loaded raises false
       disagreements in all three copies.
     - medium
     - Padded taps issue no read; the read register compares only in the
       cycle after a read.
     - ``test=random`` on RTL; ``test=resets`` and ``test=camera`` on RTL
       from a random start; gate-level runs from random starts.
   * - S5
     - The CPU and memory subsystem beside the block are balanced to
       5.1 ns, while the block's core sinks sat at about 2.3 ns. Sign-off
       times the ports from the block's own mean arrival, so against the
       neighbours ``res_ready`` had about 2.8 ns less setup and ``res_*``
       about 2.8 ns less hold than it showed. Against a clock with the
       neighbours' latency that tree reads -1.13 ns of ``res_ready`` setup
       and -2.27 ns of ``res_data`` hold at the slow corner.
     - high
     - Root delay between the core clock port and the trunk, ahead of any
       branch, so that every core sink is at most 5.1 ns and their mean at
       least 4.6 ns. The result stream's registers are lifted into 4.95 to
       5.1 ns by buffers ahead of their own branches, trimmed after routing
       by the ECO on the extracted arrivals. Pessimism removal is
       turned on explicitly in every timing run, which stops where it is
       off, since 2.7 ns of shared delay with 5% derates would otherwise
       cost about 0.27 ns on every core path. The pixel and fabric trees
       follow the core tree's mean for shift mode.
     - ``make measure_clock`` (insertion, mean and the result window) and
       ``make result_stream_timing``, both corners against the neighbours'
       clock, with the removal credit of one core path in its report.
       ``make result_stream_timing_bad``: the tree without its root delay
       and constraints that turn removal off both fail.

Third review
============

The plan's revision to three lanes and a balanced core tree was read for
failing cases (V1 to V4), and the specification's change to three lanes
was reviewed before the RTL by a reader who had only the specification and
the change (V5 to V12).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - At three lanes a 16-to-16 3x3 layer on 64 pixels takes 55,296 cycles
       for 589,824 MACs, 3.56 a lane against 3.875. Of the widths 4, 8, 12
       and 16 only 12 fills three lanes.
     - high
     - The goal is measured on layers of 12 output channels; the
       specification gives the lane use of every width.
     - ``test=workload`` prints ``FIGURE lanes`` and
       ``FIGURE macs_per_cycle``; the sign-off goal ``macs_per_lane``.
   * - V2
     - Five beats a word needs two words in one four-beat block. With four
       beats of three bytes, a 4-to-16 and three 16-to-16 3x3 layers need
       702 words against 512, a 9-bit base of 400 wraps silently, and fixed
       weight bases in the workload overlap.
     - medium
     - Four beats of three bytes a word; capacity rules and the largest
       layer and program in the specification; the model rejects a layer
       past word 511; the bench derives its bases from the layer sizes.
     - ``test=lanes``, which also runs the capacity cases.
   * - V3
     - With the block's mean at 4.6 ns and result sinks at 4.75 ns, a
       ``res_ready`` path that sign-off passes at zero slack misses by
       0.59 ns against neighbours at 5.1 ns, and a result register at 4.4 ns
       misses ``res_*`` hold at the fast corner by about 0.2 ns.
     - medium
     - The result stream's sinks lie in a window of 4.95 to 5.1 ns.
     - ``make measure_clock`` (result-sink window) and the result-stream
       timing script.
   * - V4
     - Without common-path pessimism removal the 2.7 ns root delay costs
       0.27 ns setup and 0.12 ns hold on every core path, more than the
       top's margins.
     - medium
     - Removal turned on explicitly in the flow, the flat timing and the
       views, with a check that fails when it is off.
     - The run record shows one path's removal credit.
   * - V5
     - The goal of 3.875 MACs a cycle "and lane" cannot be met by one lane,
       which retires one MAC a cycle, and with ``C_out`` of 4, 8 or 16 the
       block retires at most 8.0 or 10.67 useful MACs a cycle against 11.625.
     - high
     - The specification defines the figure per lane index (one lane in
       each partition), counts only channels below ``C_out``, and gives the
       cap of the other widths.
     - ``test=workload``; the sign-off goal ``macs_per_lane``.
   * - V6
     - ``INJ_TOP`` target 1 reached bits 0 to 17 of the command register,
       so the new ``cmd_pack`` bits could not be upset.
     - medium
     - The range is 0 to 19; the broadcast register's injection is bounded
       by the command width.
     - ``test=inject_top`` with target 1 on both ``cmd_pack`` bits.
   * - V7
     - The outlines and the freeze text still describe the four-lane
       partition, whose cells fill the present core to about 49% at three
       lanes against 52%.
     - medium
     - The outlines are derived again from the three-lane netlist and the
       freeze is declared again.
     - Design specification, Outlines; ``make check_floorplan``.
   * - V8
     - Weight bytes 12 to 15 were called "not read", so an implementation
       might trim the weight register or not compare them, yet ``LOAD``
       takes bits 127 to 96 for partition 3.
     - medium
     - The register stays 128 bits and is compared whole at beats.
     - ``test=inject`` (weight register upsets), every run's line loads.
   * - V9
     - ``cmd_pack = 3`` selected bytes 3 to 6 of a six-byte source.
     - low
     - Defined: bytes 3 to 5 and a zero byte. The sequencer never issues it.
     - The specification, Write-back.
   * - V10
     - ``G_out`` lost its definition, so a bench could read the words per
       pixel as the lane groups ``G3``.
     - low
     - ``G_out = C_out/4`` is defined beside ``G3``.
     - ``test=lanes`` (``C_out`` of 16, six groups, four words a pixel).
   * - V11
     - Weight words packed for four lanes load without error under the same
       ``ID`` and give wrong results; the host's new rules were only in the
       specification.
     - low
     - ``ID`` is 0x5743_4E02; the interface states the weight word format
       and the host's rules.
     - ``test=errors`` reads ``ID``.
   * - V12
     - A rule on a "weight word" with idle-lane bytes depends on the layer
       that reads it, and layers may share words.
     - low
     - The model rejects a program in which a layer reads a nonzero byte
       for an idle lane.
     - The capacity cases of ``test=lanes`` (a program the model must
       reject).

Fourth review
=============

The change of release 1.1, a disagreement log of the top's voted state made
as an ECO on the released layout, was read for failing cases before its
patch was written (E1 to E5, from the job's own reading, already fixed in
the change as specified), and then by a reader who had only the
specification and the change (E6 to E11).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``busy`` of each sequencer is a register outside the 143-bit voted
       state, voted only in the register file. With ``u_seq2.busy`` stuck
       at 1 and every sequencer idle, set 2's state equals the vote in
       every cycle, so a log of the state alone counts nothing.
     - high
     - The log covers each sequencer's state, its ``busy`` and the result
       FIFO control; ``INJ_TOP`` target 5 reaches ``busy``.
     - ``test=inject_top``: ``busy`` of each set held by the hold option,
       flag and count checked.
   * - E2
     - Resynthesizing the cones of the read data mux, ``ID``, ``IRQ_EN``,
       ``irq`` and the injection decode leaves the old cones dead (with a
       wider injection field, the sequencers' whole next-state logic, 6,402
       cells), which breaks ``[frozen]`` placement or leaves cells that
       serve no function.
     - high
     - Changed registers are patched by gates added at their inputs; a
       spare injection target replaces a wider bit field; a removed start
       cell is listed under ``except`` and counted by a goal.
     - The ECO configuration's ``[frozen]`` check and its ``cells_added``
       and ``cells_removed`` goals.
   * - E3
     - The set bands stand at 48.2 to 48.4% against the 50% bound; a set's
       log is about 3,900 um2 (2.3 points), and its compares tap some 860
       state and vote nets near a corner that global route already loads to
       150%.
     - medium
     - Each band's utilization with the patch and the tapped nets are
       computed before the first ECO run, and the compares' place is chosen
       from them, with the reason in the specification.
     - The ECO's placement and global-route reports and its
       ``nets_rerouted`` goal; the ECO run record.
   * - E4
     - Sign-off takes at most twelve bench runs and all are used, and
       ``INJ_TOP`` inverts a bit for one cycle, so no held fault can be made
       from the ports.
     - medium
     - New cases go into existing runs; a hold option inverts the chosen
       bit in every cycle until the next ``INJ_TOP`` write.
     - ``test=inject_top`` with the hold option on every covered group.
   * - E5
     - ``STATUS`` sticky bits clear in the write's acceptance cycle and the
       sets' registered clear one cycle later, so a registered summary bit
       would be set again from flags still at 1 and read 1 after every
       ``CLEAR``.
     - medium
     - The summary is the OR of the three flags with no register of its
       own; the interface gives the outcome of a ``CLEAR`` from the cycle in
       which the clear reaches the logs.
     - ``test=inject_top``: ``CLEAR`` with a copy held across it.
   * - E6
     - An ``INJ_TOP`` target 0 upset while the sequencer waits for its
       first line lands on a load word, which the copies write as their
       vote, so neither ``TOP_LOG`` nor a partition log counts it; a stuck
       flop of a tile loader copy is outvoted for ever and logged nowhere,
       against the specification's claim that broadcast upsets reach the
       partition logs.
     - medium
     - No compare added: covering the tile loader would take about 45 more
       compares a set in bands at their bound. The specification lists the
       load words, the tile loader and the fields only it reads as left
       out, a known limit of release 1.1.
     - The specification, Disagreement log of the top (groups left out).
   * - E7
     - The 42 new flops had no scan plan: on a chain they need existing
       chain links rewired, off a chain they break the scan rule.
     - medium
     - They join the top's own chains next to where they are placed, and
       the scan shift simulation runs on the ECO netlist with the new
       lengths.
     - The scan shift simulation on the ECO layout (release notes,
       Release 1.1). In release 2.0 the top's chains take the registers
       at stitching, and the same simulation covers them.
   * - E8
     - The interface's table of meeting requests still said that a target 4
       upset logs nothing, and gave no outcome for a top disagreement in
       the ``CLEAR`` window, where the acceptance cycle's disagreement is
       lost.
     - low
     - Target 4's row gives the count of 1; a row gives the ``CLEAR``
       window of the top's logs.
     - ``test=inject_top`` (target 4 with the FIFO full, ``CLEAR`` with a
       held copy).
   * - E9
     - A held target 0 upset that ends between two loads still sets the
       broadcast's pending upset, so the next load, possibly of the next
       strip, is upset once more.
     - low
     - Stated in the interface, as after a single upset.
     - The interface, Injection.
   * - E10
     - The specification gave counts for targets 3 to 5 only, so a bench
       could not check what target 2 logs (0 to 3 cycles, depending on the
       walk's state and the configuration copy's first cycle).
     - low
     - The interface gives 0 to 3 in the set's own log and nothing in the
       others.
     - ``test=inject_top`` (target 2 upsets).
   * - E11
     - A lasting disagreement sets its flag again when a ``CLEAR`` reaches
       the logs, so ``irq`` stays at 1 after the handler's ``CLEAR``; a
       release 1.0 driver that writes 1 to ``IRQ_EN``'s unused bits enables
       it without knowing.
     - low
     - Stated in the interface: software clears ``IRQ_EN`` bit 5 when the
       count shows a lasting disagreement.
     - ``test=inject_top`` (a held copy with the enable set).

Review of the release 1.2 job
=============================

Release 1.2 makes release 1.1's ECO again with the released wires held, so
that the nets it reroutes come within the goal of 3,350. Its plan was read
for failing cases before the work began (C1 to C5). Each row names the test
or run that covers it and what it gave. The ECO run record of release 1.2
is cited by its sections.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Held wires alone cannot bring release 1.1's placement to detailed
       routing. Every placement of release 1.1 that routed left 3,443 to
       3,799 global-route tracks over while the router was free to rip up
       released nets. Holding those wires leaves the router fewer choices,
       so the overflow cannot fall, and the rule of no overflow before
       detailed routing stops such an attempt at global route. Routed as
       release 1.1 was, the router disturbs 39% more nets than the ECO
       touches, which puts 2,450 touched nets at about 3,400 rerouted,
       over the goal of 3,350.
     - high
     - Every attempt routes with one method, chosen first by running
       release 1.1's own ECO stage to global route with held wires. The
       attempts differ in placement or logic. An attempt that keeps
       overflow is recorded at global route and counts as an attempt.
     - The ECO run record of release 1.2, Route method (release 1.1's
       placement with held wires: 396 tracks over without the layer
       adjustments, 48 for the released nets alone) and Attempts (246 and
       237 tracks over). No attempt reached zero, as the row foresaw.
   * - C2
     - The ECO stage routes up to six times (first, in each timing round,
       in the antenna round, in the trunk reroute and at the end), and a
       hold applied to the first route alone lets every later route move
       released wires and clock trunks. New leaf buffers on full leaves
       change the pins of trunk nets, which must route on Metal4 and Metal5
       with their rule, where held neighbours cannot make way. A splice
       that drops the router's vias leaves opens that only LVS finds.
     - high
     - Every route of the stage runs with the same held set. The spliced
       DEF keeps its via and rule sections. Neighbours that a trunk needs
       are released by name and counted.
     - The ECO run record of release 1.2, Attempts: every route of the
       stage held the same set, released neighbours by name and counted
       them (5,264 to 6,460 in a first route). The router held a special
       net's own wire, so no DEF was spliced. The release layout routes
       with every wire free; ``make measure_trunks`` and sign-off's LVS and
       ``nets_rerouted`` goal cover it.
   * - C3
     - The register file patch cannot be split by set. The decode of the
       single register port and the response registers serve all three
       sets, each set's cells already stand in its band, and the bands
       have 2,633 to 2,997 um2 of room against about 3,300 um2 that the
       compares and the patch need. Each set's copy of ``IRQ_EN`` bit 5
       also reloads from a single majority of the three copies, so a
       transient on that net at a clock edge loads the same wrong value
       into every copy. This breaks the rule that a copy's vote and next
       state share no gate with another copy's.
     - medium
     - The split by set is dropped. Each copy of ``IRQ_EN`` bit 5 reloads
       from its own vote, and the voter-driver check covers the patch's
       copies.
     - ``check_sets``, seen to fail on release 1.1's ECO netlist and passed
       on release 1.2's; the bench's ``IRQ_EN`` cases. The ECO run record of
       release 1.2, Attempts (cells by class).
   * - C4
     - The record check holds the main figures within 2% of the last
       recorded run, a slack within 0.167 ns. A layout that keeps the
       released wires changes wire length and slack against release 1.1's
       record, so a run on a fresh clone would fail instead of staying
       open, and no ``--release`` run could follow.
     - medium
     - A whole run with ``--record`` on the final layout is committed
       first, with the sign-off record. The fresh-clone run and the
       ``--release`` run follow it.
     - The whole sign-off run with ``--record`` on the release layout,
       committed with ``runs/signoff.csv``, and the record check of the
       fresh-clone run (Release notes, Release 1.2).
   * - C5
     - A separate trial ECO in a quiet area cannot decide the route method.
       Built apart from the flow, it is either a study that the project
       does not keep or a run that make cannot rebuild. A quiet area also
       shows neither the bands' congestion nor pins whose access lies under
       held wires.
     - medium
     - Release 1.1's own ECO stage, run to global route with held wires,
       decides the method.
     - The ECO run record of release 1.2, Route method: release 1.1's own
       stage decided it, with no separate trial ECO.

Review of release 1.2
=====================

Release 1.2 was read against the specification after its runs (Q1 to Q5).
Each row names its failing case, the fix that release 1.3 makes, and the
run that covers it. The run record of release 1.3's ECO is cited by its
sections.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The ECO layout keeps 1.64 um of Metal1 to Metal3 wire more than
       5 um from a pin in the trunk net ``clknet_10_26__f_core_clk``. One
       of the ECO's new leaf buffers had its input on the side away from
       the trunk, and the router reached it by a 3.5 um Metal3 jog
       under the VSS Metal4 strap beside the cell. The specification allows
       no trunk wire there beyond pin access, so the row could not stand as
       an open item.
     - high
     - Each new leaf buffer is turned so that its input faces the trunk's
       Metal4 and Metal5 wire, and keeps its place and orientation through
       the later legalizations. Every trunk net is measured again.
     - ``make measure_trunks`` on release 1.3's ECO layout: 0 um in 1,011
       trunk nets. On release 1.2's layout the same check fails with
       1.64 um (run record of release 1.3's ECO, Trunks).
   * - Q2
     - Release 1.2's whole run was made without the partition's own run
       beside it. Its DRC then read each partition's GDS whole, and with it
       the kit's SRAMs inside the partitions, which are black boxes only at
       the level that places them: 6,144 off-grid Metal1 pin shapes, 1,536
       in each partition, in the SRAMs' driver cells. The partition's GDS
       was the file that its own run signs off. The DRC item was never
       shown passing, and the record said the shapes lay in ``u_part1``
       alone.
     - medium
     - The release's whole run follows the partition's own whole run, as
       in ``make signoff``. The record states where the shapes lie.
     - The whole run of release 1.3 with ``--record`` after the partition's
       run (DRC 0 markers) and the fresh-clone ``make signoff`` (run record
       of release 1.3's ECO, Sign-off).
   * - Q3
     - The free detailed route ran under a limit of 1,200 s of wall time
       and started again while that gained, so the layout could depend on
       the machine's speed and load, while the flow's runs are meant to
       repeat exactly at a fixed thread count.
     - medium
     - No time limit. Each route is bounded by the router's iterations
       (64), and the stage fails where a violation is left.
     - The first route ends by the router's own rule after 9 rounds. A
       second build of the ECO from the same commit gave the same DEF, and
       so did the fresh clone's ``make signoff``, whose ECO layout matched
       the recorded run's byte for byte (run record of release 1.3's ECO,
       Route bound and Fresh clone).
   * - Q4
     - The goals ``cells_added`` (1,103) and ``nets_rerouted`` (3,350) have
       been missed by three attempts of different kinds, and a further
       attempt would not change what limits them.
     - low
     - No further attempt in release 1.3. The two rows of
       ``signoff/pending`` give the best routed figure, every attempt and
       the limits. The README and the integration notes say that the ECO
       keeps every released cell in place and routes the top's nets again,
       and what that means for the chip's timing and extraction.
     - ``signoff/pending``, the README's open items, and the integration
       notes, Hand-off views.
   * - Q5
     - The README ran to 293 lines, with three release sections between
       the reader and the build commands.
     - low
     - The README opens with the design, one picture, the targets and a
       release table, then the open items and the build. The release
       sections move to the release notes.
     - ``make docs``, and the README's length (under 150 lines).

Review of release 2.0
=====================

Release 2.0 folds the logs into the RTL and implements the top anew, and
its plan was read for failing cases before the new top was built. T1 to T3
are faults of release 1.3's runs that the new release must not carry over,
and G1 to G5 are faults of the plan itself. Each row names the check or
make target that covers it, and the run records give its figures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Each GDS differed from run to run in its header dates, so two builds
       of one commit never gave the same file. Release 1.3's fresh-clone
       comparison zeroed the dates with a script that was not kept, so its
       claim for the GDS files cannot be checked again.
     - medium
     - The GDS is written with fixed dates, and the fresh-clone run
       compares the GDS files directly.
     - The fresh-clone ``make signoff`` of release 2.0.
   * - T2
     - The hand-off manifest check held each level's verdict to the
       records but not the release name, so a manifest that names another
       release passed, while the top's views differ from release to
       release.
     - medium
     - The check holds the release name as well.
     - ``make handoff_manifest_bad``, with a bad input that names another
       release.
   * - T3
     - Every ECO route of releases 1.1 to 1.3 started detailed routing with
       global overflow (2,886 tracks in release 1.3's first route).
     - high
     - The new top's global route must end with zero overflow before
       detailed routing starts. It leaves no gcell edge short of tracks,
       but 3,201 tracks over the capacity that the layer adjustments leave
       (release 1.0: 2,500). Routability-driven placement halved that
       figure, and it stays open.
     - The top's global route report, and its figure in the run record of
       release 2.0.
   * - G1
     - Release 1.0's GDS carries its build dates, so a partition GDS
       written with fixed dates (T1) can never equal it byte for byte, and
       an unchanged partition would fail a byte-for-byte check.
     - high
     - The partition is compared with release 1.0's by its DEF and netlist
       byte for byte, and by its GDS with the header dates set aside.
     - ``make partition_unchanged``, with ``scripts/gds_compare.py`` for
       the GDS.
   * - G2
     - The result stream's hold check takes the neighbours' fast latency
       from the block's own tree ratio (0.434 in release 1.0, so
       2.213 ns), and the worst fast hold was +0.043 ns. A new tree whose
       ratio falls by 2% passes its own check but fails against neighbours
       built to 2.213 ns.
     - high
     - The ports are timed at the fast corner against both latencies
       (design specification, Budgets), and the chip confirms the
       neighbours' latency.
     - ``make result_stream_timing`` at both latencies, and the
       integration notes (Taking release 2.0).
   * - G3
     - No bench case reaches a copy of ``IRQ_EN`` bit 5. The set check's
       part for those copies ran only where the log instances had their
       ECO names, and its bad input only among the variant's targets, so a
       merge of the three voters would pass everything.
     - high
     - The set check finds the copies by what reads them (read data bit 5
       and the interrupt term) and their voters from the copies' D pins,
       not by the logs' names, and fails where it finds fewer than three
       copies or voters or a gate shared between copies. Its bad input runs
       among the top's.
     - ``make check_sets_synth`` and ``check_sets_routed`` on release
       2.0's netlist and layout, and ``make check_sets_enable_bad``.
   * - G4
     - The ECO's bands stood at 50.2 to 51.0% with the log, over the half
       full that detailed routing needs. One more height step of the spine
       would take the die to 5,235,103 um2, over its locked area of
       5,200,434 um2.
     - medium
     - The common column narrows from 240 to 206 um, and the bands stand
       at 47.9 to 48.4% with the logs (design specification, Placement of
       the logs).
     - The floorplan report's band figures, the global route (T3, no edge
       short of tracks, the figure over the reduced capacity open) and the
       die area goal of the top's sign-off.
   * - G5
     - Removing the variant leaves run records that name its files, and
       the records must stay.
     - medium
     - Only ``runs/`` and the release notes name removed files, each with
       the commit where it stands (release 1.3: 38ffaaa).
     - The release notes (Files of the ECO), and a search of the other
       documents for the removed names.

Review of release 2.1
=====================

Release 2.1 clocks the partition's voted registers that hold their value
through gates and sizes the clock leaves to their load at both levels, so
that the block draws at least 10% less power on the workload. The top
keeps release 2.0's RTL.
Its power plan was read for failing cases (P1 to P5), and release 2.0's
record and this file were read again (H1 and H2). Each row names the check
or make target that covers it, and the run records give its figures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Release 2.0's record gave the top's global route figure (no gcell
       edge short, 3,201 tracks over the capacity that the layer
       adjustments leave) but not what limits it. The router finds 8% of
       the die over what detailed routing can fill, up to 144% at the west
       end of band 2 beside the check SRAM, and the three placements that
       were tried differed only in their settings.
     - medium
     - ``make congestion_nets`` (``flow/congestion_nets.tcl``) names the
       nets at the worst gcells, with their sources, loads and layers.
       Release 2.1's run record gives those nets and what the floorplan or
       placement does about them.
     - The report on release 2.1's top and the run record "2026-12-27:
       congestion at the check SRAM's corner". The run record of release
       2.1 gives the final figure.
   * - H2
     - Two rows of this file were each named S1, S2 and S3, and the rows
       of the review of release 1.2 took R1 to R5 again from the first
       review.
     - low
     - The later rows are T1 to T3 and Q1 to Q5, with every reference to
       them. ``scripts/check_review_ids.py`` runs in ``make docs`` and
       fails where an id repeats.
     - ``make docs`` and ``make review_ids_bad``, both in CI.
   * - P1
     - An enable that reuses a log's compare misses its timing. The log's
       OR across the band is registered because it leaves too little of
       the cycle, and a gate samples its enable earlier than its registers'
       edge, by the clock delay from the gate to its sinks. A registered
       enable would let an upset last two cycles, and a log would count
       two where the interface gives one.
     - high
     - Each enable ORs compares of its own copy and is never registered.
       The partition's result and control gates take the copy log's
       unregistered compares of boundaries 8 and 9. The top has no gate
       of release 2.1, so no enable there reads a log, and the log's
       registered OR (``differ_q``) feeds no gate.
     - Setup at the gates' enable pins, timed after the clock tree step
       and in the whole sign-off runs. ``make equivalence_release``.
   * - P2
     - Gating the 597 configuration copy flops does not fit. Their compare
       would take about 800 cells against the 532 that release 2.0 left
       under the top's ceiling of 24,000, and about 4,600 um2 of band where
       about 2% is left under half full. No log compares the
       configuration, so there is no compare to share either.
     - medium
     - The configuration copies stay ungated, and the top's budget by
       class leaves them out of its saving.
     - Design specification, Power (Budget and Gating rule), and the top's
       synthesized cell count in its whole run.
   * - P3
     - The plan's partition figures overstated what the gates can save.
       The 247 holding flops at 1.16 mW take in the copies' logs, their
       injection and settle flags and the port's read data registers, none
       of them voted. The copies' voted state holds with 210 flops at
       0.967 mW, and the partition's tree has 200 leaves.
     - medium
     - The budget names the leaf sizing and the gates that the
       partition's share needs, and the run records give the figures by
       class.
     - Design specification, Power (Budget), the run record "2026-12-27:
       release 2.0 workload power" and the run record of release 2.1,
       with ``scripts/power_table.py`` (``make power_table`` and
       ``make power_table_bad``).
   * - P4
     - A bounded power goal on the partition that is missed by a little
       leaves the partition OPEN, and the top with it through the levels
       check, even with the block under 72.3 mW.
     - high
     - The only bounded goal is the block's (``power_mw`` at most 72.3 in
       the top's sign-off configuration). The partition's runs report its
       figure without a bound.
     - The goals check of the top's whole run.
   * - P5
     - An enable of load, injection and disagreement alone does not give
       release 2.0's next state for fields that change with no strobe,
       such as the result FIFO's valid bit, rebuilt from its occupancy,
       and the sequencer's drain pipe.
     - medium
     - The enable is true in every cycle in which release 2.0's next state
       differs from the present value. The rule is applied in the
       partition, where the config and clear registers follow their inputs
       and their enable takes a compare of next with present. The top has
       no gate, so its result FIFO valid bit and the sequencer's drain pipe
       stay on the free clock.
     - ``make equivalence_release`` at both levels against release 2.0's
       RTL from its commit, and ``make equivalence_release_bad``, whose
       second copy leaves the input compare out of the config and clear
       registers' enable. ``make gated_scrub``, ``gated_scrub_bad`` and
       ``gated_scrub_mutants``.

Review of release 2.2
=====================

Release 2.2 mends three faults of release 2.1's top RTL, each with a
failing case at the ports or at a macro pin (D1 to D3). The rows below
name the test or check that fails on release 2.1 and passes on release
2.2. D4 is a case that the mends leave as the interface has it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - ``CAPTURE`` S 8, ``TILE`` Wt 26, a 1x1 layer. Line 7, the window's
       last, starts while line 5 is loaded and line 6 holds the other
       buffer, so it is dropped as an overrun. The sequencers leave the
       line wait only for a full buffer, and none fills again, so
       ``STATUS`` stays 0x401, no word comes and ``BUSY`` never falls.
     - high
     - The sequencers go from the line wait to the layers when no buffer
       is full and the line writer's ``capture_active`` is low. The strip
       then drains its 832 words on the lines stored.
     - Bench ``test=window`` (``test_last_line``), with the last line
       ended by blanking and by the next frame's start.
   * - D2
     - ``CAPTURE`` S 2, ``cam_rst_n`` falls a few pixel cycles after the
       last pixel of the window's last line. In the cycle that stores
       the line, the camera reset branch arms the capture again, which
       then keeps frame B's lines. A later ``START`` loads B's kept line
       as its own, and the second strip does not run on frame C.
     - high
     - A camera reset in the cycle that stores the window's last line
       does not arm the capture. An arm clears the keep and last-line
       marks of a line in progress and hands over no line in its own
       cycle.
     - Bench ``test=camera`` (``test_reset_after_capture``), a sweep of
       the reset from 60 to 140 ns after the last pixel with S 2 and S 4.
   * - D3
     - ``core_rst_n`` falls within the weight macros' setup and hold
       window just after a ``WDATA3`` write. The register file's write
       strobe, address and data, the store's injection arm and the
       sequencers' read request and address clear at the reset's own
       arrival, so the macro can write part of a word or at a mixed
       address. No RTL simulation shows it.
     - high
     - Every register that reaches a weight macro's enable, address or
       data clears at a core clock edge from the synchronized reset, or
       has no reset where it is read only with its strobe.
     - ``make weight_macro_resets`` on the top's synthesized and routed
       netlists, and ``make weight_macro_resets_bad``, which runs it on
       release 2.1's synthesized top and on a copy with the write strobe
       on the asynchronous reset.
   * - D4
     - A first strip after power-on whose window's last line ends
       unstored runs its layers on tile rows that no line wrote. The
       copies' SRAMs power up apart, so the strip's words of those rows
       are not defined and ``UNCORR`` and copy flags may be set.
     - low
     - None. The interface leaves those rows undefined and says that
       ``UNCORR`` and ``RELOADED`` may be set.
     - Not run. The bench runs a whole strip first, so the rows hold
       known words.
