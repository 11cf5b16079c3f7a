# Convolution engine

The triple-modular-redundant int8 convolution engine of a radiation-tolerant
vision SoC, in IHP SG13G2 at 120 MHz. Four hardened partitions each hold three
voted copies of a three-lane MAC array with its own 512x32 activation SRAM; the
top level holds the camera port, two SEC-DED line buffers, the SEC-DED weight
store, the AHB-Lite register port, three voted layer sequencers and the result
stream. 17 SRAMs; 91,797 cells as synthesized (four partitions of 17,386 and
22,253 of the top's own), 118,319 as placed. Release 1.1 adds a disagreement
log of each set of the top's voted state, read in `TOP_LOG`, as an ECO on
the released top layout, and release 1.2 builds that ECO again (23,379
cells of the top's own as synthesized).

![Top level, routed, release 1.2](runs/conv_engine_eco1_routed.png)

**Status: release 1.0 signed off; releases 1.1 and 1.2 open on two of
their own goals.** Release 1.0 (7dcc2b8) gives SIGNOFF PASS at both levels
(see Release 1.0 below and `runs/2026-12-26-release.rst`). Releases 1.1 and
1.2 keep the released RTL and layouts and add their change as patches under
`eco/` and an ECO on the released top database; make still rebuilds release
1.0 from the same files. Release 1.2 builds the change again in five ECO
stages, gives each copy of `IRQ_EN` bit 5 its own vote, and checks the
`TOP_LOG` latency at the ports. Its ECO layout meets timing and
every electrical, clock and layout check that its whole sign-off run made,
misses both of its own goals again, and is not signed off: that run, made
without the partition's own run beside it, also failed DRC, LVS and the
level check (see Release 1.2 below and `runs/2026-12-26-eco2.rst`).

**RTL freeze** is declared again with the RTL of commit 5e6dbd6 (three lanes,
the camera reset through its synchronizer, the result FIFO's upset target).
An RTL change from here on needs a reason from a report, a review row or a
failing test, named in its commit and run record. The outlines that it fixes
are derived in the design specification (Outlines): the partition
1133.76 x 771.12 um (core 1133.76 x 763.56 um, 52.93%), the top
2292.96 x 2268.00 um (core = die).

## Targets and measured results

Whole runs are named by their folder under `build/signoff/`, made from a
clean worktree of the commit named, with `--record`; `runs/signoff.csv` holds
their figures, and `runs/2026-12-26-three-lanes.rst` (partition) and
`runs/2026-12-26-release.rst` (top, fresh clone and release) their excerpts.
Measurements are the project's own make targets on the same layouts.

| target | limit | measured | commit, run |
|---|---|---|---|
| core clock, partition | 8.333 ns, slack >= 0 | setup +0.669 ns, hold +0.087 ns over both modes and corners | 457c99e, `conv_partition` (PASS) |
| core clock, top | 8.333 ns, slack >= 0 | setup +0.252 ns, hold +0.113 ns over both modes and corners | 2755ab5, `conv_engine` (PASS) |
| flat timing across the hierarchy | slack >= 0 | setup +0.162 ns (slow), hold +0.093 ns (fast), parasitics scaled for the corner | 2755ab5, `make flat_timing` |
| result stream against the neighbours' clock | slack >= 0 at both corners | worst setup +0.920 ns (`res_data`, slow), worst hold +0.043 ns (`res_data`, fast), fast-to-slow ratio 0.434 | 2755ab5, `make result_stream_timing` |
| throughput per lane | >= 3.875 MACs per cycle and lane | 3.998 (11.993 voted MACs a cycle, 3 lanes) | 457c99e and 2755ab5, bench `test=workload` |
| cells, partition | plan 17,000 synthesized and 21,800 as placed, ceiling 34,000 synthesized | 17,386 synthesized, 21,774 as placed | 457c99e, `conv_partition` (synthesized), `make measure_cells` at 2fa71a8 on its final layout (as placed) |
| cells, top's own | plan 22,300 from its synthesis (first plan 12,000) and 31,300 as placed, ceiling 24,000 synthesized | 22,253 synthesized, 31,223 as placed | 2755ab5, `conv_engine` (synthesized), `make measure_cells` at 2fa71a8 on its final layout (as placed) |
| cells, in all | plan 91,800 synthesized and 118,500 as placed (first plan 80,000 as placed) | 91,797 synthesized, 118,319 as placed | the two rows above |
| SRAMs | 17 | 17 (3 a partition, 5 at the top) | 2755ab5, `make check_floorplan` |
| die area | <= 874,266 um2 partition, <= 5,200,434 um2 top (outlines at RTL freeze) | 874,265 um2, 5,200,433 um2 | 457c99e, 2755ab5 (goals) |
| partition utilization | 52% | 52.93% at the floorplan | 457c99e, `make check_floorplan` |
| channel between partitions | <= 30 um | 25.44 um | 2755ab5, `make check_floorplan` |
| partition clock tree | <= 2.4 ns, skew <= 0.25 ns | 1.278 ns, 0.144 ns (slow) | 457c99e, `make measure_clock` |
| clock insertion, flat | <= 5.1 ns, mean >= 4.6 ns | 5.092 ns, mean 4.755 ns (slow) | 2755ab5, `make measure_clock` |
| core skew, flat | <= 0.7 ns | 0.457 ns (slow) | 2755ab5, `make measure_clock` |
| result stream clock pins | 4.95 to 5.1 ns | 4.951 to 5.092 ns, 653 pins (slow) | 2755ab5, `make measure_clock` |
| top's own sinks against the partitions' mean | within 0.15 ns | 0.097 ns slow, 0.093 ns typical, 0.084 ns fast | 2755ab5, `make measure_clock` |
| trunk to the partition pins | <= 0.10 ns apart | 0.054 ns (slow) | 2755ab5, `make measure_clock` |
| pessimism removal | on in every timing run | credit 0.352 ns on the worst core setup path | 2755ab5, `make result_stream_timing` |
| trunk wire on Metal1 to Metal3 | 0 | 0 um at both levels, 0 trunk nets without the rule | 457c99e, 2755ab5, `make measure_trunks` |
| block shapes on reserved Metal5 tracks | 0 | 0 at both levels and in the assembled GDS of each | 457c99e, 2755ab5, `make measure_reserved measure_reserved_gds` |
| TopMetal2 | none | 0 shapes at both levels | 457c99e, 2755ab5, `make measure_top_metal` |
| padding, final layout after ECO and fill | 0 cells closer than one site | 0 of 1,351 padded cells (partition), 0 of 4,238 (top) | 457c99e, 2755ab5, `make measure_padding` |
| copy and set separation | >= 20 um | 22.68 um (copy bands, set bands), result copies 30.24 um | 457c99e, 2755ab5, `make check_floorplan check_sets_routed` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.101%, top 0.119% | 457c99e, 2755ab5, whole runs |
| power, workload | none | partition 13.8 mW, block 79.3 mW | 457c99e, 2755ab5, whole runs |
| DRC, LVS | clean | clean at both levels, the kit deck's extra rules included | 457c99e, 2755ab5, whole runs |
| antenna, sign-off's check | 0 nets | 0 at both levels | 457c99e, 2755ab5, whole runs |
| scan | 36 chains | 36 chains shift through (1,267 cycles), partition chains of 167, top chains of 1,011 | 2755ab5, `make checks` |
| mutants | 26 of 30, 14 of 20 | partition 29/30, 20/20; top 29/30, 17/20 | 457c99e, 2755ab5, whole runs |
| coverage | 90% lines and branches | 100% / 100% partition, top 100% / 99.34% | 457c99e, 2755ab5, whole runs |

The IR drop is read with every TopMetal1 strap pin as a supply, which is how
the chip's TopMetal2 grid reaches the block; the chip's own drop comes on top.
Clock figures are at the slow corner with each corner's capacitance scale, as
sign-off reads the extraction, and with the constraints' 5% late derate; the
hand-off views give them without it (4.820 ns latest at the slow corner).

### Worst path of each group

The top's setup slack of +0.252 ns is a scan path that does not exist with
`scan_en` at 0, so the two slack rows above do not give the margin of the
functional logic. `make path_groups` reads each level's whole sign-off run
and names the worst path of each group. The rows below come from the runs
`conv_partition` and `conv_engine` of `make signoff` on a fresh clone of
7dcc2b8, in the functional mode. `runs/2026-12-26-path-groups.rst` defines
the groups and gives the shift mode, which has more than 16 ns of setup and
the same hold.

| level, run | group | setup slow / fast (ns) | hold slow / fast (ns) | worst setup path (slow) | worst hold path (fast) |
|---|---|---|---|---|---|
| partition, `conv_partition` | registers | +0.669 / +5.154 | +0.403 / +0.087 | `u_copy0/multiplier_q[16]` to `u_copy1/gen_lane[1].u_lane.product_q[15]` | `u_copy0/cmd_q[7]` to the SRAM's `A_ADDR[7]` in `u_copy0` |
| | inputs | +1.142 / +3.901 | +0.332 / +0.098 | `part_index[0]` to the SRAM's `A_DIN[25]` in `u_copy1` | `part_index[1]` to the SRAM's `A_DIN[31]` in `u_copy0` |
| | outputs | +4.183 / +5.115 | +0.527 / +0.166 | `u_copy1/u_log.count_q[3]` to `st_count[11]` | `rd_data[26]` to its port |
| | asynchronous | +1.797 / +4.028 | +0.387 / +0.125 | `copy_rst_n[2]` to `u_copy2/read_q[16]`, recovery | `copy_rst_n[0]` to `u_copy0/u_log.uncorr_q`, removal |
| | scan | +3.078 / +4.522 | +0.366 / +0.104 | `u_copy2/read_q[2]` to `scan_out[7]` | `u_copy2/gen_lane[1].u_lane.accumulator_q[5]` to the scan input of `u_copy2/read_q[31]` |
| top, `conv_engine` | registers | +0.456 / +5.170 | +0.387 / +0.113 | `u_part0/st_flag[0]` to `u_reg_file.response_rdata[0]` | `u_reg_file.weight_data[56]` to `A_DIN[56]` of `u_weight_store.u_data_low` |
| | inputs | +1.500 / +3.140 | +0.393 / +0.124 | `res_ready` to `u_result_stream.g_set[2].copy_q[10]` | `haddr[10]` to `u_ahb_port.request_address[8]` |
| | outputs | +0.667 / +3.184 | +0.588 / +0.198 | `u_result_stream.g_set[2].copy_q[15]` to `res_data[5]` | `u_ahb_port.hrdata[29]` to `hrdata[29]` |
| | crossings | +4.621 / +6.985 | not checked | `u_ahb_port.request_address[2]` (`fab_clk`) to `u_register_handshake.access_address[2]` | none |
| | asynchronous | +0.270 / +3.664 | +0.444 / +0.123 | `core_rst_n` to `u_reset_control.u_pix_sync.meta_q`, recovery | `hresetn` to `u_ahb_port.hrdata[22]`, removal |
| | scan | +0.252 / +3.668 | +0.372 / +0.118 | `scan_in[32]` to the scan input of `u_cam_port.data_q[2]` | `u_result_stream.entry_q[14][13]` to the scan input of `u_result_stream.entry_q[11][8]` |

The functional margin of the top is thus +0.456 ns, from the partition's
status flag into the register file, and the core reset into the pixel
domain keeps +0.270 ns. Each sign-off row holds the worst path to its
endpoint only, so a path of one group can hide behind a worse one of
another group at the same endpoint. Apart from the crossings, no figure at
the slow corner's setup or the fast corner's hold can hide a lower path,
and the crossings' figures are confirmed by sign-off's own report of the
bounded paths. The registers may hide lower paths at the fast corner's
setup (down to +3.901 ns in the partition and +3.140 ns at the top) and at
the partition's slow hold (down to +0.356 ns).

## Release 1.2

Release 1.2 keeps the register map, the behaviour at the ports and `ID`
(0x5743_4E03) of release 1.1 (specification, Disagreement log of the top).
Each set's copy of `IRQ_EN` bit 5 reloads from a vote of its own, in the RTL
patch and the gate patch, and the own set check covers those copies
(`runs/2026-12-26-enable-votes.rst`). `test=inject_top` checks the
`TOP_LOG` latency at the ports (`runs/2026-12-26-eco2-bench.rst`). The ECO
runs in five stages with a database each; its attempts to hold the released
wires, and why the release routes with every wire free, are in the
specification (Routing the change) and `runs/2026-12-26-eco2.rst`.

| target of the ECO | limit or goal | measured | commit, run |
|---|---|---|---|
| core clock, setup and hold | slack >= 0 | +0.120 ns, +0.114 ns over both modes and corners | 03d644d, `record_conv_engine_eco1` (whole run, SIGNOFF FAIL, see below) |
| ECO stage timing, own extraction | slack >= 0 | setup +0.072 ns, hold +0.112 ns | 03d644d, ECO stage |
| flat timing | slack >= 0 | setup +0.072 ns (slow), hold +0.093 ns (fast) | 03d644d, `make checks_eco1` |
| cells added | goal <= 1,103 | 1,147 (pending) | 03d644d, `record_conv_engine_eco1` |
| cells removed, cells moved | goal 0 | 0, 0 (`[frozen]` passed) | 03d644d, `record_conv_engine_eco1` |
| nets rerouted | goal <= 3,350 | 10,575 (pending) | 03d644d, `record_conv_engine_eco1` |
| held routes (attempts) | global route without overflow | 246 and 237 tracks over; 5,264 to 6,460 released nets moved by the first held route | 7a89276, 2efa9e6, 907fd39, ECO stage |
| synthesized cells of the top | ceiling 24,000 | 23,379 | 03d644d, `record_conv_engine_eco1` |
| clock insertion, skew, result stream pins, top sinks | as release 1.0 | 5.095 ns, 0.457 ns, 4.954 to 5.095 ns, 0.101 ns | 03d644d, `make checks_eco1` |
| trunk wire on Metal1 to Metal3 beyond pin access | 0 | 1.64 um in one net (pending) | 03d644d, `make checks_eco1` |
| own checks, checks and bad inputs of the ECO layout | pass | all pass but the trunk measurement; every bad input rejected | 03d644d, `make checks_eco1` |

| item | result | commit, run |
|---|---|---|
| version | 1.2 (not signed off) | this commit |
| whole sign-off run of `conv_engine_eco1` with `--record` | SIGNOFF FAIL: 27 passed; failed DRC (6,144 off-grid Metal1 pin shapes inside a partition instance), LVS (the partition not shown clean) and levels (no run of the partition's own beside it); open: goals. Run alone in the work tree after 95 minutes, without the partition's run that `make signoff` makes first; its figures lack the partitions' power (24.4 mW against 79.8 mW in release 1.1), so its record was not committed | 03d644d, `build/signoff/record_conv_engine_eco1` |
| partition's own whole run, then `--only lvs,levels` of `conv_engine_eco1` | `conv_partition` SIGNOFF PASS (30 passed); LVS 13 of 13 and levels 1 of 1 passed for the ECO layout with that run beside it; DRC was not run again (its extra rules take over an hour) | cc8f4c6 work tree, layout of 03d644d, `build/signoff/conv_partition`, `build/signoff/eco1_lvs_levels` |
| `make signoff` from a fresh clone, `--release`, `make handoff` | not run: the ECO layout was ready about three hours before the session's end, and a whole run of the top's ECO took 95 minutes on its own | |
| CI (`.ci/run`, fresh clone, empty home) | 14 passed, 0 failed | 1adfe15 |

## Release 1.1

Release 1.1 adds the register `TOP_LOG` (0x028, read only): for each set of
the top a sticky flag and an 8-bit saturating count of the cycles in which
that set's copy of its sequencer state (143 bits), its sequencer `busy` and
its result FIFO control (20 bits) differed from the vote. `STATUS` bit 11 is
the OR of the flags, `IRQ_EN` bit 5 enables it onto `irq`, `CLEAR` clears
the logs, `INJ_TOP` target 5 and a hold option reach every compared bit,
and `ID` reads 0x5743_4E03. The design is in the specification
(Disagreement log of the top, Placement of the logs) and the interface.

| target of the ECO | limit or goal | measured | commit, run |
|---|---|---|---|
| core clock, setup and hold | slack >= 0 | +0.192 ns, +0.112 ns over both modes and corners | 3a2b2e1, `record_conv_engine_eco1` (whole run, `--record`, SIGNOFF OPEN on the two goals) |
| flat timing | slack >= 0 | setup +0.088 ns (slow), hold +0.093 ns (fast) | 4929592, `make checks_eco1` |
| cells added | goal <= 1,103 | 1,205 (pending) | 4929592, `eco1_goals` (`--only frozen,goals`) |
| cells removed, cells moved | goal 0 | 0, 0 (`[frozen]` placement passed) | 4929592 |
| nets rerouted | goal <= 3,350 | 10,837 (pending): 9,650 released nets with changed wires and 1,205 new | 4929592, `eco1_goals` (`--only frozen,goals`) |
| synthesized cells of the top | ceiling 24,000 | 23,470, 4,086 registers | 3a2b2e1, `record_conv_engine_eco1` |
| power, workload | none | block 79.8 mW (79.3 mW in release 1.0) | 3a2b2e1, `record_conv_engine_eco1` |
| set bands, floorplan measure | the floorplan's half full, taken past by the specification | 50.2, 50.3, 50.4% | 4929592, ECO stage |
| clock insertion, skew, result stream pins, top sinks | as release 1.0 | 5.096 ns, 0.457 ns, 4.955 to 5.096 ns, 0.104 ns | 4929592, `make checks_eco1` |
| scan | new flops on chains | 42 new scan flops in chains 33 to 35 (1,044, 1,017, 1,014 flops), all 36 chains shift | 4929592, `make checks_eco1` |

| item | result | commit, run |
|---|---|---|
| version | 1.1 (not signed off) | e02d5a7 |
| `make signoff`, fresh clone, empty build folder | `conv_partition` SIGNOFF PASS (30 passed), `conv_engine` (release 1.0) SIGNOFF PASS (31 passed), `conv_engine_eco1` SIGNOFF OPEN (31 passed, open: the two goals), lock and record compared; both top layouts byte for byte those of the work tree; every own check of both top layouts passed, 37 bad inputs rejected; 61.5 minutes | e02d5a7 |
| `signoff run --release`, `conv_engine_eco1` | SIGNOFF FAIL: 31 passed, goals failed, since the release bars take no open item | e02d5a7, `build/signoff/release_conv_engine_eco1` on the same clone |
| `make handoff` (views of the ECO layout) | 40 views and reports and the manifest in 2 min 42 s; all 17 view checks passed; pin tables match | e02d5a7, `build/handoff/MANIFEST.rst` on the same clone |
| CI (`.ci/run`, fresh clone, empty home) | 13 passed, 0 failed, 12.2 minutes | b6de58a |

Release 1.1 is therefore built, checked and handed off, but not signed off:
its sign-off is OPEN on its two own goals and its `--release` run fails on
them. The hand-off manifest says so for each level (the top SIGNOFF OPEN,
the partition SIGNOFF PASS), and `make handoff` fails where that claim
differs from `signoff/pending` and `runs/signoff.csv`. `runs/2026-12-26-eco1.rst` has the ECO, its attempts and its runs;
`runs/2026-12-26-handoff.rst` says what changed in the views against 1.0.

## Release 1.0

| item | result | commit, run |
|---|---|---|
| version | 1.0 | 7dcc2b8 |
| `make signoff`, fresh clone, empty build folder | both levels SIGNOFF PASS (30 and 31 passed, record compared), both layouts byte for byte those of the recorded runs, every own check passed, 28 bad inputs rejected, 38.6 minutes | 7dcc2b8 |
| `signoff run --release`, `conv_partition` | SIGNOFF PASS, 30 passed | 7dcc2b8, `build/signoff/release_conv_partition` |
| `signoff run --release`, `conv_engine` | SIGNOFF PASS, 31 passed | 7dcc2b8, `build/signoff/release_conv_engine` |
| `make handoff` | 24 views, 17 rule and view reports, manifest; every view check passed | 7dcc2b8, `build/handoff/MANIFEST.rst` |

## Open items

`signoff/pending` holds three rows of release 1.2, two of them its own
goals:

* `conv_engine_eco1:goals:cells_added`: 1,147 cells added against 1,103.
  The buffers beside the drivers of far loads and the repairs, about 150
  cells, exceed the allowance of 103; no attempt reached the goal.
* `conv_engine_eco1:goals:nets_rerouted`: 10,575 against 3,350. Held
  routes left global overflow in every attempt and moved 5,264 to 6,460
  released nets in a first route alone; the release routes with every
  wire free.
* `measure_trunks`: 1.64 um of Metal1 to Metal3 wire in one trunk net of
  the ECO layout, at a new leaf buffer's input.

Release 1.2 is not signed off. Its whole sign-off run was made without the
partition's own run beside it and failed DRC, LVS and the level check. With
the partition's run made afterwards, LVS and the level check pass (`--only
lvs,levels`); the DRC item (off-grid Metal1 pin shapes inside `u_part1`) was
not run again. No fresh-clone `make signoff`, `--release` run or `make
handoff` of release 1.2 was made.

What was left unchecked or is known to be weak:

* Release 1.1 counts each cycle in `TOP_LOG` one cycle later than the
  partition logs, since the compare is registered. `test=inject_top` checks
  that latency at the ports, and three faults of the log still pass the
  bench, argued unobservable at the ports (run record "2026-12-26: TOP_LOG
  latency at the ports").
* The tile loader's per-set copies and the load words are left out of the
  logs (specification, groups left out).
* The ECO layout meets the result stream window by 5 ps (4.955 ns against
  4.95 ns).
* Three top mutants survive within the bar on release 1.1 and four on
  release 1.0 (29 of 30 and 18 of 20, 29 of 30 and 17 of 20 caught): the
  last-word bit of result FIFO entry 5, the missing reset of
  `u_broadcast0.wgt_valid_q`, the pixel FIFO writing while full, and on
  release 1.0 a stuck `busy` in sequencer copy 2, which release 1.1 logs.
  Each was traced and none can be seen in any use that the specification
  allows (run records, Mutants).
* The camera reset fix rests on reasoning and a zero-delay RTL sweep; no
  gate-level run with delays was made.
* The bench's random start state runs in two of the twelve sign-off runs,
  through Verilator's random reset.
* The fast-corner latency of the neighbours is an assumption of the
  hand-off (integration notes, Clocks and resets).
* The hand-off manifest check holds each level's verdict to the present
  `signoff/pending` and `runs/signoff.csv`, and to a whole run under
  `build/signoff` only where one is there. The record holds figures and no
  verdict, so without a run at hand a level with a recorded run and no
  pending row passes as SIGNOFF PASS. The release name that the manifest
  gives is not checked against anything.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `conv_pkg` holds `LANES` |
| `tb/`, `model/` | the self-checking top-level testbench and the bit-exact reference model |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | one Tcl script per layout stage, settings by level under `flow/settings/` |
| `scripts/`, `tests/` | hand-off and report scripts; the scripted faults of the bad inputs |
| `tools/` | everything that names a particular tool: synthesis script, make includes, hooks, notes and versions |
| `signoff/` | sign-off configuration of each level, the specification's locked limits, `pending` |
| `designs/` | each level's design description and bench runs for the sign-off command, and release 1.1's top (`conv_engine_eco1`) |
| `eco/` | release 1.1: the RTL and bench patches that make applies to a copy under `build/eco1`, and the parts' constraints and gate patch |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | the run table, run records, layout pictures and report excerpts |

## Building

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts'
platform files under `$FLOW_HOME`, Verilator, OpenROAD, KLayout, docutils, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions and the step that each runs. Sign-off is the
installed `signoff` command; only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: the documents through docutils, the hand-off manifest check on its true claim and its bad inputs, lock, design, bench and mutants at both levels and of release 1.1's top, the partition through placement with equivalence, floorplan and voter checks, and the early constraint checks of both levels |
| `make docs` | every reStructuredText file under `doc/` and `runs/` through docutils, a warning failing its file |
| `make partition`, `make top` | a level through placement, with its picture |
| `make routed`, `make signoff` | both levels to GDS; the same from a clean checkout, then each level's own checks and whole sign-off, the top's release 1.1 ECO layout with its own checks and sign-off, and for both top layouts flat timing, the result stream against the neighbours' clock, the reset X check, the scan shift, the worst path of each group and every check's bad input |
| `make path_groups` | the worst path of each group at both levels, read from the whole sign-off runs under `build/signoff` (`PATH_GROUPS_RUNS` names another folder, `PATH_GROUPS_LEVELS` other runs) |
| `make checks_eco1` | release 1.1: the top's ECO layout (variant `eco1`, build folder `build/flow/conv_engine_eco1`) through its own checks and measurements, then the reset X checks, scan shift, flat timing, result stream timing and path groups on its netlists with the released partition, and its bad inputs; `VARIANT=eco1` does the same for a single target |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of the block under `build/handoff`, with the rule reports and a manifest that names the release and each level's sign-off verdict (`HANDOFF_RELEASE`, set beside `HANDOFF_TOP_VARIANT`) |
| `make unit_cells` | cells of each top-level unit, from a synthesis that keeps the units apart |
| `make bench` | the testbench at both levels through the sign-off command |

`build/` holds every result and is rebuilt from committed files.
