# Convolution engine

The triple-modular-redundant int8 convolution engine of a radiation-tolerant vision SoC,
in IHP SG13G2 at 120 MHz. Four hardened partitions each hold three voted copies of a
three-lane MAC array with its own 512x32 activation SRAM. The top level holds the camera
port, two SEC-DED line buffers, the SEC-DED weight store, the AHB-Lite register port,
three voted layer sequencers and the result stream. 17 SRAMs, 91,797 cells as synthesized
(four partitions of 17,386 and 22,253 of the top's own), 118,319 as placed. Releases 1.1
to 1.3 add a disagreement log of the top's voted state (`TOP_LOG`) as an ECO on the
released top layout. The ECO keeps every released cell in its place and routes about a
third of the top's nets again, so the chip must take every view of the top from one
release and time and extract the block again (integration notes, The ECO layout).

![Top level, routed, release 1.3 ECO layout](runs/conv_engine_eco1_routed.png)

## Targets and measured results

Whole runs are named by their folder under `build/signoff/`, made from a clean worktree
of the commit named, with `--record` (figures in `runs/signoff.csv`, excerpts in the run
records that `runs/runs.rst` lists). Measurements are the project's own make targets on the same layouts.

| target | limit | measured | commit, run |
|---|---|---|---|
| core clock, partition | 8.333 ns, slack >= 0 | setup +0.669 ns, hold +0.087 ns over both modes and corners | 457c99e, `conv_partition` (PASS) |
| core clock, top | 8.333 ns, slack >= 0 | setup +0.252 ns, hold +0.113 ns over both modes and corners | 2755ab5, `conv_engine` (PASS) |
| core clock, top's ECO layout (release 1.3) | 8.333 ns, slack >= 0 | setup +0.238 ns, hold +0.112 ns over both modes and corners | 9485527, `record_conv_engine_eco1` (OPEN on the two goals alone) |
| flat timing across the hierarchy | slack >= 0 | setup +0.162 ns (slow), hold +0.093 ns (fast), parasitics scaled for the corner | 2755ab5, `make flat_timing` |
| flat timing, ECO layout | slack >= 0 | setup +0.136 ns (slow), hold +0.093 ns (fast) | 632de02, `make checks_eco1` |
| result stream against the neighbours' clock | slack >= 0 at both corners | worst setup +0.920 ns (`res_data`, slow), worst hold +0.043 ns (`res_data`, fast), fast-to-slow ratio 0.434 | 2755ab5, `make result_stream_timing` |
| result stream against the neighbours' clock, ECO layout | slack >= 0 at both corners | worst setup +0.770 ns (`res_data`, slow), worst hold +0.045 ns (`res_data`, fast) | 632de02, `make checks_eco1` |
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
| clock insertion, skew and result stream pins, ECO layout | as above | 5.095 ns, skew 0.457 ns, result stream pins 4.954 to 5.095 ns (slow) | 632de02, `make checks_eco1` |
| top's own sinks against the partitions' mean | within 0.15 ns | 0.097 ns slow, 0.093 ns typical, 0.084 ns fast | 2755ab5, `make measure_clock` |
| trunk to the partition pins | <= 0.10 ns apart | 0.054 ns (slow) | 2755ab5, `make measure_clock` |
| pessimism removal | on in every timing run | credit 0.352 ns on the worst core setup path | 2755ab5, `make result_stream_timing` |
| trunk wire on Metal1 to Metal3 | 0 | 0 um at both levels, 0 trunk nets without the rule | 457c99e, 2755ab5, `make measure_trunks` |
| trunk wire on Metal1 to Metal3, ECO layout | 0 | 0 um in 1,011 trunk nets (release 1.2: 1.64 um in one net) | 632de02, `make measure_trunks` |
| block shapes on reserved Metal5 tracks | 0 | 0 at both levels and in the assembled GDS of each | 457c99e, 2755ab5, `make measure_reserved measure_reserved_gds` |
| TopMetal2 | none | 0 shapes at both levels | 457c99e, 2755ab5, `make measure_top_metal` |
| padding, final layout after ECO and fill | 0 cells closer than one site | 0 of 1,351 padded cells (partition), 0 of 4,238 (top) | 457c99e, 2755ab5, `make measure_padding` |
| copy and set separation | >= 20 um | 22.68 um (copy bands, set bands), result copies 30.24 um | 457c99e, 2755ab5, `make check_floorplan check_sets_routed` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.101%, top 0.119% | 457c99e, 2755ab5, whole runs |
| power, workload | none | partition 13.8 mW, block 79.3 mW | 457c99e, 2755ab5, whole runs |
| DRC, LVS | clean | clean at both levels, the kit deck's extra rules included | 457c99e, 2755ab5, whole runs |
| DRC, LVS, ECO layout | clean | clean, the kit deck's extra rules included, after the partition's own run | 9485527, `record_conv_engine_eco1` |
| ECO goals | at most 1,103 cells added, 3,350 nets rerouted | 1,187 cells, 10,541 nets (open, `signoff/pending`) | 9485527, `record_conv_engine_eco1` |
| antenna, sign-off's check | 0 nets | 0 at both levels | 457c99e, 2755ab5, whole runs |
| scan | 36 chains | 36 chains shift through (1,267 cycles), partition chains of 167, top chains of 1,011 | 2755ab5, `make checks` |
| mutants | 26 of 30, 14 of 20 | partition 29/30, 20/20; top 29/30, 17/20 | 457c99e, 2755ab5, whole runs |
| coverage | 90% lines and branches | 100% / 100% partition, top 100% / 99.34% | 457c99e, 2755ab5, whole runs |

The IR drop is read with every TopMetal1 strap pin as a supply, as the chip's TopMetal2
grid reaches the block, and the chip's own drop comes on top. Clock figures are at the
slow corner with each corner's capacitance scale and the 5% late derate, which the
hand-off views leave out (4.820 ns latest at the slow corner). The top's setup slack is a
scan path, and the [release notes](doc/release_notes.rst) give the worst path of each group.

## Releases

Only SIGNOFF PASS of the sign-off command counts as signed off. The
[release notes](doc/release_notes.rst) give every run.

| release | commit | signed off | `conv_partition` | `conv_engine` | `conv_engine_eco1` | run record |
|---|---|---|---|---|---|---|
| 1.3 | 38ffaaa (`make signoff`), f6efc70 (hand-off) | no | SIGNOFF PASS (30 passed), `make signoff` on a fresh clone of 38ffaaa; `--release` PASS, `release_conv_partition` | SIGNOFF PASS (31 passed, release 1.0's layout), same run; `--release` PASS, `release_conv_engine` | SIGNOFF OPEN (31 passed, the two goals open), same run; work tree record OPEN (30 passed), 9485527, `record_conv_engine_eco1`; `--release` FAIL on the goals, `release_conv_engine_eco1` | `runs/2026-12-27-eco3.rst`; `make handoff` on the clone at f6efc70, manifest of release 1.3 |
| 1.2 | none named, ECO layout of 03d644d | no | SIGNOFF PASS (30 passed), cc8f4c6 work tree, `conv_partition` | no run in release 1.2 (release 1.0 layout) | SIGNOFF FAIL (27 passed, DRC, LVS and levels failed, goals open), 03d644d, `record_conv_engine_eco1`. LVS and levels then passed beside the partition's run (`eco1_lvs_levels`), DRC not run again | `runs/2026-12-26-eco2.rst` |
| 1.1 | e02d5a7 | no | SIGNOFF PASS (30 passed), e02d5a7, `make signoff` on a fresh clone | SIGNOFF PASS (31 passed), same run | SIGNOFF OPEN (31 passed, the two goals open), same run. `--release` gives SIGNOFF FAIL, e02d5a7, `release_conv_engine_eco1` | `runs/2026-12-26-eco1.rst` |
| 1.0 | 7dcc2b8 | yes | SIGNOFF PASS (30 passed), 7dcc2b8, `release_conv_partition` | SIGNOFF PASS (31 passed), 7dcc2b8, `release_conv_engine` | does not apply | `runs/2026-12-26-release.rst` |

## Open items

Release 1.3 is open on the ECO's two goals alone, and every other check of its whole
run passes. Its top is therefore not signed off, and release 1.0 stays the signed-off
layout. `signoff/pending` holds two rows, with every attempt:

* `conv_engine_eco1:goals:cells_added`: 1,187 cells added against 1,103 (the best
  routed figure is release 1.2's 1,147). Buffers beside far loads and repairs, 150 to
  190 cells, exceed the allowance of 103 beyond the patch's 1,000 cells.
* `conv_engine_eco1:goals:nets_rerouted`: 10,541 against 3,350. Held routes left
  global overflow in every attempt, since the tapped released nets alone leave 48
  tracks over in the spine, so the release routes with every wire free. No further
  attempt at either goal is made.

What was left unchecked or is known to be weak:

* `TOP_LOG` counts a cycle one cycle after the partition logs (registered compare),
  which `test=inject_top` checks at the ports. Three log faults pass the bench, argued
  unobservable (run record "2026-12-26: TOP_LOG latency at the ports").
* The tile loader's per-set copies and the load words are left out of the logs
  (specification, groups left out).
* The ECO layout meets the result stream window by 4 ps (4.954 ns against 4.95 ns).
* Top mutants survive within the bar, three on releases 1.1 to 1.3 (29 of 30 and 18 of
  20 caught) and four on release 1.0 (29 of 30, 17 of 20): the last-word bit of result
  FIFO entry 5, no reset of `u_broadcast0.wgt_valid_q`, the pixel FIFO writing while
  full, and on release 1.0 a stuck `busy` in sequencer copy 2, which release 1.1 logs.
  None can be seen in a use that the specification allows (run records, Mutants).
* Sign-off's check of the ECO layout's netlist against the RTL rests 413 of 15,417
  compare points (SRAM data inputs) on 20,000 random cycles, not on a proof
  (`record_conv_engine_eco1` at 9485527). Its equivalence check of the layout's netlist
  with the patched RTL's synthesis passed without such a note.
* The camera reset fix rests on reasoning and a zero-delay RTL sweep. No gate-level
  run with delays was made.
* The bench's random start state runs in two of the twelve sign-off runs, through
  Verilator's random reset.
* The neighbours' fast-corner latency is an assumption of the hand-off (integration
  notes, Clocks and resets).
* The ECO's free routes start detailed routing with global overflow (2,886 tracks in
  the first route, all with free tracks), as in releases 1.1 and 1.2.
* The hand-off manifest check holds a verdict to a whole run only where one is under
  `build/signoff`, and does not check the release name.

## Building

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts'
platform files under `$FLOW_HOME`, Verilator, OpenROAD, KLayout, docutils, the
machine's `signoff` command for sign-off, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` names with their versions and the step that
each runs.

| command | what it does |
|---|---|
| `make ci` | the test command: documents, the hand-off manifest check and its bad inputs, lock, design, bench and mutants at both levels and of release 1.1's top, the partition through placement with equivalence, floorplan and voter checks, and the early constraint checks of both levels |
| `make docs` | every reStructuredText file under `doc/` and `runs/` through docutils, a warning failing its file |
| `make partition`, `make top` | a level through placement, with its picture |
| `make routed`, `make signoff` | both levels to GDS. `make signoff` builds them from a clean checkout and runs each level's own checks and whole sign-off, the ECO layout included, and for both top layouts flat timing, result stream timing, the reset X check, scan shift, path groups and every check's bad input |
| `make path_groups` | the worst path of each group from the whole runs under `build/signoff` (`PATH_GROUPS_RUNS` names another folder, `PATH_GROUPS_LEVELS` other runs) |
| `make checks_eco1` | the ECO layout (variant `eco1`, `build/flow/conv_engine_eco1`) through its own checks, then the reset X checks, scan shift, flat timing, result stream timing and path groups with the released partition, and its bad inputs (`VARIANT=eco1` does the same for one target) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC under `build/handoff`, with the rule reports and a manifest naming the release and each level's verdict (`HANDOFF_RELEASE`, beside `HANDOFF_TOP_VARIANT`) |
| `make unit_cells` | cells of each top-level unit, from a synthesis that keeps the units apart |
| `make bench` | the testbench at both levels through the sign-off command |

`rtl/` holds the SystemVerilog (one module per file, `conv_pkg` holds `LANES`), `tb/` and
`model/` the testbench and reference model, `constraints/` the SDC by level and mode,
`flow/` one Tcl script per layout stage (settings in `flow/settings/`), `signoff/` and
`designs/` the sign-off configuration, `eco/` the ECO's patches (applied to a copy under
`build/eco1`), `scripts/` and `tests/` the hand-off scripts and bad inputs, `doc/` the
documents (the specification is `plan.rst`), `runs/` the run records, and `tools/` all
that names a particular tool. `build/` is rebuilt from committed files.
