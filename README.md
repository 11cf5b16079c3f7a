# Convolution engine

The triple-modular-redundant int8 convolution engine of a radiation-tolerant vision SoC,
in IHP SG13G2 at 120 MHz. Four hardened partitions each hold three voted copies of a
three-lane MAC array with its own 512x32 activation SRAM. The top level holds the camera
port, two SEC-DED line buffers, the SEC-DED weight store, the AHB-Lite register port,
three voted layer sequencers, the result stream and a disagreement log of each set's
voted state (`TOP_LOG`). 17 SRAMs, 93,012 cells as synthesized (four partitions of
17,386 and 23,468 of the top's own), 119,659 as placed. This is release 2.0: the
partition of release 1.0, unchanged, and a top built anew from its RTL.

![Top level, routed, release 2.0](runs/conv_engine_release20_routed.png)

The picture is drawn by `make LEVEL=conv_engine picture_routed` from the final DEF of 3e76a70.

## Targets and measured results

Whole runs are named by their folder under `build/signoff/`, made from a clean worktree
of the commit named, with `--record` (figures in `runs/signoff.csv`, excerpts in the run
records that `runs/runs.rst` lists). Measurements are the project's own make targets on
the same layouts, at 3e76a70 (the layout inputs of the release).

| target | limit | measured | commit, run |
|---|---|---|---|
| core clock, partition | 8.333 ns, slack >= 0 | setup +0.669 ns, hold +0.087 ns over both modes and corners | 3e76a70, `record_conv_partition` (PASS) |
| core clock, top | 8.333 ns, slack >= 0 | setup +0.174 ns, hold +0.089 ns over both modes and corners | 3e76a70, `record_conv_engine` (PASS) |
| flat timing across the hierarchy | slack >= 0 | setup +0.143 ns (slow), hold +0.093 ns (fast), parasitics scaled for the corner | 3e76a70, `make flat_timing` |
| result stream against the neighbours' clock | slack >= 0 at both corners, the fast corner at the tree's ratio and at 2.213 ns | worst setup +1.102 ns (`res_ready`, slow); worst hold +0.285 ns slow, +0.060 ns fast at 2.210 ns (ratio 0.433), +0.057 ns fast at 2.213 ns (`res_data`) | 3e76a70, `make result_stream_timing` |
| throughput per lane | >= 3.875 MACs per cycle and lane | 3.998 (11.994 voted MACs a cycle, 3 lanes) | b8a1929, bench `test=workload` |
| cells, partition | plan 17,000 synthesized and 21,800 as placed, ceiling 34,000 synthesized | 17,386 synthesized, 21,774 as placed (release 1.0's layout) | 457c99e, 2fa71a8 |
| cells, top's own | ceiling 24,000 synthesized | 23,468 synthesized, 32,563 as placed | 3e76a70, synthesis and `make measure_cells` |
| SRAMs | 17 | 17 (3 a partition, 5 at the top) | 3e76a70, `make check_floorplan` |
| die area | <= 874,266 um2 partition, <= 5,200,434 um2 top | 874,265 um2, 5,200,433 um2 | 3e76a70, whole runs (goals) |
| set bands | under half full | 48.3%, 48.4%, 47.9% with the logs | 3e76a70, floorplan report |
| channel between partitions | <= 30 um | 25.44 um | 3e76a70, `make check_floorplan` |
| partition clock tree | <= 2.4 ns, skew <= 0.25 ns | 1.278 ns, 0.144 ns (slow) | 457c99e, `make measure_clock` |
| clock insertion, flat | <= 5.1 ns, mean >= 4.6 ns | 5.073 ns, mean 4.698 ns (slow) | 3e76a70, `make measure_clock` |
| core skew, flat | <= 0.7 ns | 0.499 ns (slow) | 3e76a70, `make measure_clock` |
| result stream clock pins | 4.95 to 5.1 ns | 4.950 to 5.073 ns, 653 pins (slow) | 3e76a70, `make measure_clock` |
| top's own sinks against the partitions' mean | within 0.15 ns | 0.093 ns slow, 0.074 ns typical, 0.071 ns fast | 3e76a70, `make measure_clock` |
| trunk to the partition pins | <= 0.10 ns apart | 0.028 ns (slow) | 3e76a70, `make measure_clock` |
| trunk wire on Metal1 to Metal3 | 0 | 0 um at both levels, 0 trunk nets without the rule | 3e76a70, `make measure_trunks` |
| block shapes on reserved Metal5 tracks | 0 | 0 at both levels and in the assembled GDS of each | 3e76a70, `make measure_reserved measure_reserved_gds` |
| TopMetal2 | none | 0 shapes at both levels | 3e76a70, `make measure_top_metal` |
| padding, final layout | 0 cells closer than one site | 0 of 1,351 padded cells (partition), 0 of 4,282 (top) | 3e76a70, `make measure_padding` |
| copy and set separation | >= 20 um | 22.68 um (copy bands, set bands, log boxes) | 3e76a70, `make check_floorplan check_sets_routed` |
| log compares at their votes | <= 100 um | 63.4, 35.5 and 82.3 um at most in sets 0, 1 and 2 | 3e76a70, `make check_floorplan` |
| global route before detailed routing | no overflow | 0 gcell edges short of tracks; 3,201 tracks over the capacity that the layer adjustments leave (open, see below) | 3e76a70, route log |
| static IR drop | 1.0% partition, 2.0% top | partition 0.101%, top 0.109% | 3e76a70, whole runs |
| power, workload | none | partition 13.84 mW, block 80.36 mW | 3e76a70, whole runs |
| DRC, LVS | clean | clean at both levels, the kit deck's extra rules included | 3e76a70, whole runs |
| antenna, sign-off's check | 0 nets | 0 at both levels | 3e76a70, whole runs |
| scan | 36 chains | 36 chains shift through (1,278 cycles), partition chains of 167, top chains of 1,021 and 1,022 | 3e76a70, `make checks` |
| mutants | 26 of 30, 14 of 20 | partition 29/30, 20/20; top 29/30, 18/20 | 3e76a70, whole runs |
| coverage | 90% lines and branches | partition 100% / 100%, top 100% / 99.37% | 3e76a70, whole runs |

The IR drop is read with every TopMetal1 strap pin as a supply, as the chip's TopMetal2
grid reaches the block, and the chip's own drop comes on top. Clock figures are at the
slow corner with each corner's capacitance scale and the 5% late derate, which the
hand-off views leave out. The run record of release 2.0 (`runs/2026-12-27-release20.rst`)
gives the worst path of each group against releases 1.0 and 1.3.

## Releases

Only SIGNOFF PASS of the sign-off command counts as signed off. The
[release notes](doc/release_notes.rst) give every run and how to build each release.

| release | commit | signed off | `conv_partition` | `conv_engine` | ECO layout of releases 1.1 to 1.3 | run record |
|---|---|---|---|---|---|---|
| 2.0 | 15b7fae (`make signoff`, hand-off), layout inputs of 3e76a70 | yes | SIGNOFF PASS (30 passed), `make signoff` on a fresh clone of 15b7fae; work tree record PASS (29 passed), `record_conv_partition`; `--release` PASS, `release_conv_partition` | SIGNOFF PASS (31 passed), same run; work tree record PASS (30 passed), `record_conv_engine`; `--release` PASS, `release_conv_engine` | removed | `runs/2026-12-27-release20.rst`; `make handoff` on the clone, manifest of release 2.0 |
| 1.3 | 38ffaaa (`make signoff`), f6efc70 (hand-off) | no | SIGNOFF PASS (30 passed), `make signoff` on a fresh clone of 38ffaaa; `--release` PASS | SIGNOFF PASS (31 passed, release 1.0's layout), same run; `--release` PASS | SIGNOFF OPEN (31 passed, the two ECO goals open), same run; `--release` FAIL on the goals | `runs/2026-12-27-eco3.rst` |
| 1.2 | none named, ECO layout of 03d644d | no | SIGNOFF PASS (30 passed), cc8f4c6 work tree | no run in release 1.2 (release 1.0 layout) | SIGNOFF FAIL (27 passed, DRC, LVS and levels failed, goals open), 03d644d | `runs/2026-12-26-eco2.rst` |
| 1.1 | e02d5a7 | no | SIGNOFF PASS (30 passed), e02d5a7, `make signoff` on a fresh clone | SIGNOFF PASS (31 passed), same run | SIGNOFF OPEN (31 passed, the two goals open), same run; `--release` FAIL | `runs/2026-12-26-eco1.rst` |
| 1.0 | 7dcc2b8 | yes | SIGNOFF PASS (30 passed), 7dcc2b8, `release_conv_partition` | SIGNOFF PASS (31 passed), 7dcc2b8, `release_conv_engine` | does not apply | `runs/2026-12-26-release.rst` |

## Open items

`signoff/pending` holds no row. What is open, unchecked or known to be weak:

* Global route leaves no gcell edge short of tracks, but 3,201 tracks over the capacity
  that the layer adjustments keep free for detailed routing (release 1.0: 2,500; release
  1.3's first ECO route: 2,886). The routability-driven placement halved the figure from
  5,033; a routing target of 0.8 and a density of 0.54 both raised it again. No zero was
  reached on this measure.
* The result stream's earliest clock pin meets its window by less than 1 ps (4.950 ns
  against 4.95 ns), as release 1.3's met it by 4 ps.
* Three top mutants survive within the bar (the last-word bit of result FIFO entry 5, no
  reset of `u_broadcast0.wgt_valid_q`, the pixel FIFO writing while full), each argued
  unobservable in a use that the specification allows (`runs/2026-12-27-release20-bench.rst`).
  Three branches of the register file stay uncovered (saturation of three counters).
* The cycle of `STATUS` bit 11 and `irq` is not checked at the ports, and the register
  port's acceptance cycle is checked only after ten or more idle `hclk` cycles.
* The tile loader's per-set copies and the load words are left out of the logs
  (specification, groups left out).
* The camera reset fix rests on reasoning and a zero-delay RTL sweep. No gate-level run
  with delays was made.
* The neighbours' fast-corner latency is an assumption of the hand-off: the result stream
  is timed at the new tree's ratio and at release 1.0's 2.213 ns (integration notes).

## Building

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts'
platform files under `$FLOW_HOME`, Verilator, OpenROAD, KLayout, docutils, the
machine's `signoff` command for sign-off, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` names with their versions and the step that
each runs.

| command | what it does |
|---|---|
| `make ci` | the test command: documents, the hand-off manifest check and its bad inputs, lock, design, bench and mutants at both levels, the partition through placement with equivalence, floorplan and voter checks, the top's synthesis with its set check, and the early constraint checks of both levels |
| `make docs` | every reStructuredText file under `doc/` and `runs/` through docutils, a warning failing its file, and the design review's row ids, each of which must appear once |
| `make partition`, `make top` | a level through placement, with its picture |
| `make routed`, `make signoff` | both levels to GDS. `make signoff` builds them from a clean checkout and runs each level's own checks and whole sign-off, then flat timing, result stream timing, the reset X checks, scan shift, path groups and every check's bad input |
| `make partition_unchanged RELEASE_BUILD=DIR` | the partition's netlist and final DEF byte for byte against another build of it, and its GDS apart from the header dates |
| `make path_groups` | the worst path of each group from the whole runs under `build/signoff` (`PATH_GROUPS_RUNS` names another folder) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC under `build/handoff`, with the rule reports and a manifest naming the release and each level's verdict (`HANDOFF_RELEASE`) |
| `make unit_cells` | cells of each top-level unit, from a synthesis that keeps the units apart |
| `make bench` | the testbench at both levels through the sign-off command |

`rtl/` holds the SystemVerilog (one module per file, `conv_pkg` holds `LANES`), `tb/` and
`model/` the testbench and reference model, `constraints/` the SDC by level and mode,
`flow/` one Tcl script per layout stage (settings in `flow/settings/`), `signoff/` and
`designs/` the sign-off configuration, `scripts/` and `tests/` the hand-off scripts and
bad inputs, `doc/` the documents (the specification is `plan.rst`), `runs/` the run
records, and `tools/` all that names a particular tool. `build/` is rebuilt from
committed files.
