# Convolution engine

The triple-modular-redundant int8 convolution engine of a radiation-tolerant vision SoC,
in IHP SG13G2 at 120 MHz. Four hardened partitions each hold three voted copies of a
three-lane MAC array with its own 512x32 activation SRAM. The top level holds the camera
port, two SEC-DED line buffers, the SEC-DED weight store, the AHB-Lite register port,
three voted layer sequencers, the result stream and a disagreement log of each set's
voted state (`TOP_LOG`). 17 SRAMs, 94,054 cells as synthesized (four partitions of
17,640 and 23,494 of the top's own), 121,172 as placed.

This is release 2.1. Its function, ports, register map (`ID` 0x5743_4E03), outlines and
timing are those of release 2.0, and it draws 70.30 mW on the workload where release 2.0
drew 80.36 mW. Each copy in a partition clocks its holding registers through gates, and both
levels size their clock leaves to their load. The top's RTL is release 2.0's, because
every top with gates of its own routed worse (design specification, Power).

Release 2.1 is signed off. `make signoff` on a fresh clone of 9ac7b22 with an empty build
folder gave SIGNOFF PASS for `conv_partition` (30 passed) and `conv_engine` (31 passed, the
power goal met), compared with the record, with every own check and 58 bad inputs passing
and both levels' final DEF and GDS byte for byte those of the recorded runs. `--release`
on that clone gave SIGNOFF PASS at both levels, and `make handoff` there wrote release
2.1's views with a manifest of both levels at SIGNOFF PASS. One target of the release is
not met: the top's global route ends further over capacity than release 2.0's (open
items).

![Top level, routed, release 2.1](runs/conv_engine_release21_routed.png)

The picture is drawn by `flow/picture.tcl`, the script of `make LEVEL=conv_engine
picture_routed`, from the final DEF of release 2.1's top.

## Targets and measured results

Release 2.1's layouts are built from the inputs of f4ce8d9. The later commits of the
release change no RTL, constraint or layout script. Whole runs are named by their folder
under `build/signoff/` and were made with `--record` in the work tree on those layouts
(figures in `runs/signoff.csv` from 9ac7b22, excerpts in the run record of release 2.1).
Measurements are the project's own make targets on the same layouts.

| target | limit | measured | commit, run |
|---|---|---|---|
| workload power, block | goal <= 72.3 mW (10% under release 2.0's 80.36 mW) | 70.30 mW, 12.5% under release 2.0 | f4ce8d9, `record_conv_engine` (goal passed) |
| workload power, partition | budget 12.0 mW (release 2.0: 13.84 mW) | 11.958 mW | f4ce8d9, `record_conv_partition` |
| workload power, top's own cells | budget 23.0 mW (release 2.0: 25.01 mW) | 22.47 mW (block less four partitions of 11.958 mW) | f4ce8d9, `record_conv_engine`, `scripts/power_table.py` |
| core clock, partition | 8.333 ns, slack >= 0 | setup +0.692 ns, hold +0.065 ns over both modes and corners | f4ce8d9, `record_conv_partition` (PASS) |
| core clock, top | 8.333 ns, slack >= 0 | setup +0.265 ns, hold +0.123 ns over both modes and corners; functional register paths +0.335 ns | f4ce8d9, `record_conv_engine` (PASS), `make path_groups` |
| flat timing across the hierarchy | slack >= 0 | setup +0.212 ns (slow), hold +0.065 ns (fast), parasitics scaled for the corner | f4ce8d9, `make flat_timing` |
| result stream against the neighbours' clock | slack >= 0 at both corners, the fast corner at the tree's ratio and at 2.213 ns | worst setup +0.868 ns (`res_ready`, slow); worst hold +0.269 ns slow, +0.077 ns fast at 2.177 ns (ratio 0.427), +0.041 ns fast at 2.213 ns (`res_data`) | f4ce8d9, `make result_stream_timing` |
| throughput per lane | >= 3.875 MACs per cycle and lane | 3.998 (11.994 voted MACs a cycle, 3 lanes) | f4ce8d9, bench `test=workload` in both whole runs |
| cells, partition | plan 17,000 synthesized and 21,800 as placed, ceiling 34,000 synthesized | 17,640 synthesized, 22,046 as placed | f4ce8d9, `record_conv_partition`, `make measure_cells` |
| cells, top's own | ceiling 24,000 synthesized | 23,494 synthesized, 32,988 as placed | f4ce8d9, `record_conv_engine`, `make measure_cells` |
| SRAMs | 17 | 17 (3 a partition, 5 at the top) | f4ce8d9, `make check_floorplan` |
| die area | <= 874,266 um2 partition, <= 5,200,434 um2 top | 874,265 um2, 5,200,433 um2 | f4ce8d9, whole runs (goals) |
| set bands | under half full | 48.4%, 48.5%, 48.0% with the logs | f4ce8d9, floorplan report |
| partition utilization | 52% at the start | 53.26% with the gates and enables (release 2.0: 52.93%), same outline | f4ce8d9, `make check_floorplan` |
| channel between partitions | <= 30 um | 25.44 um | f4ce8d9, `make check_floorplan` |
| partition clock tree | <= 2.4 ns, skew <= 0.25 ns | 1.273 ns, 0.190 ns (slow) | f4ce8d9, `make measure_clock` |
| clock insertion, flat | <= 5.1 ns, mean >= 4.6 ns | 5.100 ns, mean 4.758 ns (slow) | f4ce8d9, `make measure_clock` |
| core skew, flat | <= 0.7 ns | 0.537 ns (slow) | f4ce8d9, `make measure_clock` |
| result stream clock pins | 4.95 to 5.1 ns | 4.966 to 5.100 ns, 653 pins (slow) | f4ce8d9, `make measure_clock` |
| top's own sinks against the partitions' mean | within 0.15 ns | 0.141 ns slow, 0.071 ns typical, 0.070 ns fast | f4ce8d9, `make measure_clock` |
| trunk to the partition pins | <= 0.10 ns apart | 0.053 ns (slow) | f4ce8d9, `make measure_clock` |
| trunk wire on Metal1 to Metal3 | 0 | 0 um at both levels, 0 trunk nets without the rule | f4ce8d9, `make measure_trunks` |
| block shapes on reserved Metal5 tracks | 0 | 0 at both levels and in the assembled GDS of each | f4ce8d9, `make measure_reserved measure_reserved_gds` |
| TopMetal2 | none | 0 shapes at both levels | f4ce8d9, `make measure_top_metal` |
| padding, final layout | 0 cells closer than one site | 0 of 1,360 padded cells (partition), 0 of 4,282 (top) | f4ce8d9, `make measure_padding` |
| copy and set separation | >= 20 um | 22.68 um (copy bands, set bands, log boxes) | f4ce8d9, `make check_floorplan check_sets_routed` |
| clock gates | one copy or set each, in its registers' region, `scan_en` at the test input | partition 24 gates, one copy each; top 196 gates in the routed layout, 30 of one set and 166 of the common part (194 before the tree step copies two for their sets) | f4ce8d9, `make check_floorplan check_sets_routed` |
| log compares at their votes | <= 100 um | 19.0, 22.9 and 59.0 um at most in sets 0, 1 and 2 | f4ce8d9, `make check_floorplan` |
| global route before detailed routing | no overflow; for release 2.1 no worse than release 2.0's 3,201 tracks | 0 gcell edges short of tracks; 3,460 tracks over the adjusted capacity on 2,463 edges (**not met**, see below) | f4ce8d9, route log |
| static IR drop | 1.0% partition, 2.0% top | partition 0.154%, top 0.102% | f4ce8d9, whole runs |
| DRC, LVS | clean | clean at both levels, the kit deck's extra rules included | f4ce8d9, whole runs |
| antenna, sign-off's check | 0 nets | 0 at both levels | f4ce8d9, whole runs |
| equivalence with release 2.0's RTL | equivalent | equivalent at both levels, on the synthesized netlists that the whole runs read (the top with clock crossings as best effort) | f4ce8d9, `make equivalence_release` |
| gated scrub | every one-bit upset of a holding voted copy gone after the next edge | 11 groups at the partition, 41 in the top pass; each bad input and mutant fails | f4ce8d9, `make gated_scrub gated_scrub_bad gated_scrub_mutants` |
| scan | 36 chains | 36 chains shift through (1,278 cycles), partition chains of 167, top chains of 1,021 and 1,022 | f4ce8d9, `make scan_shift` |
| mutants | 26 of 30, 14 of 20 | partition 28/30, 19/20; top 29/30, 17/20 | f4ce8d9, whole runs |
| coverage | 90% lines and branches | partition 100% / 100%, top 100% / 99.37% | f4ce8d9, whole runs |

The IR drop is read with every TopMetal1 strap pin as a supply, as the chip's TopMetal2
grid reaches the block, and the chip's own drop comes on top. Clock figures are at the
slow corner with each corner's capacitance scale and the 5% late derate, which the
hand-off views leave out. The power figure is the sign-off's, on the final netlists over
the extracted parasitics at the typical corner, with the activity of the gate-level
workload run. The run record of release 2.1 gives the power by class against the budget
of the design specification (Power).

## Releases

Only SIGNOFF PASS of the sign-off command counts as signed off. The
[release notes](doc/release_notes.rst) give every run and how to build each release.

| release | commit | signed off | `conv_partition` | `conv_engine` | ECO layout of releases 1.1 to 1.3 | run record |
|---|---|---|---|---|---|---|
| 2.1 | 9ac7b22 (`make signoff`, hand-off), layout inputs of f4ce8d9 | yes | SIGNOFF PASS (30 passed), `make signoff` on a fresh clone of 9ac7b22; work tree record PASS (29 passed), `record_conv_partition`; `--release` PASS (30 passed), `release_conv_partition` | SIGNOFF PASS (31 passed, power goal met), same run; work tree record PASS (30 passed), `record_conv_engine`; `--release` PASS (31 passed, the kit's extra DRC rules not run above 10,000 cells), `release_conv_engine` | removed | run record of release 2.1; `make handoff` on the clone, manifest of release 2.1 |
| 2.0 | 15b7fae (`make signoff`, hand-off), layout inputs of 3e76a70 | yes | SIGNOFF PASS (30 passed), `make signoff` on a fresh clone of 15b7fae; work tree record PASS (29 passed), `record_conv_partition`; `--release` PASS, `release_conv_partition` | SIGNOFF PASS (31 passed), same run; work tree record PASS (30 passed), `record_conv_engine`; `--release` PASS, `release_conv_engine` | removed | run record of release 2.0; `make handoff` on the clone, manifest of release 2.0 |
| 1.3 | 38ffaaa (`make signoff`), f6efc70 (hand-off) | no | SIGNOFF PASS (30 passed), `make signoff` on a fresh clone of 38ffaaa; `--release` PASS | SIGNOFF PASS (31 passed, release 1.0's layout), same run; `--release` PASS | SIGNOFF OPEN (31 passed, the two ECO goals open), same run; `--release` FAIL on the goals | run record of release 1.3's ECO |
| 1.2 | none named, ECO layout of 03d644d | no | SIGNOFF PASS (30 passed), cc8f4c6 work tree | no run in release 1.2 (release 1.0 layout) | SIGNOFF FAIL (27 passed, DRC, LVS and levels failed, goals open), 03d644d | run record of release 1.2's ECO |
| 1.1 | e02d5a7 | no | SIGNOFF PASS (30 passed), e02d5a7, `make signoff` on a fresh clone | SIGNOFF PASS (31 passed), same run | SIGNOFF OPEN (31 passed, the two goals open), same run; `--release` FAIL | run record of release 1.1's ECO |
| 1.0 | 7dcc2b8 | yes | SIGNOFF PASS (30 passed), 7dcc2b8, `release_conv_partition` | SIGNOFF PASS (31 passed), 7dcc2b8, `release_conv_engine` | does not apply | run record of release 1.0 |

## Open items

`signoff/pending` holds no row. What is open, unchecked or known to be weak:

* The top's global route leaves no gcell edge short of tracks, but 3,460 tracks over the
  capacity that the layer adjustments keep free for detailed routing, on 2,463 edges.
  Release 2.0 left 3,201, so release 2.1's aim of no worse than release 2.0 is not met,
  and the floorplan's aim of no overflow stays unmet, as in the earlier releases. The
  worst gcells lie at the check SRAM's north-east corner, where band 2 starts. On release
  2.1's top, `make congestion_nets` gives 43% of the tracks at the 20 worst gcells to
  the three sequencers' state and the next largest shares to configuration copies,
  `scan_en` and the register handshake, as in release 2.0 (run record "2026-12-27:
  congestion at the check SRAM's corner", which ranks five floorplan changes). None of
  them was made.
* No register of the top is gated. The top's saving comes from its clock leaves alone,
  and its 597 configuration copy flops (3.02 mW) and 429 sequencer state flops
  (2.19 mW) are clocked in every cycle. Every top with gates of its own ended its global
  route 3,421 to 5,256 tracks over (design specification, Power).
* The top's clock leaves draw 3.42 mW against 2.60 mW in the budget by class. The top's
  total stays under its 23.0 mW budget because the result stream lifts (193 of 212 now
  behind the result FIFO entries' clock gates), the root and trunk and the repair buffers came
  in lower (`scripts/power_table.py` on
  `record_conv_engine`).
* The latest core sink is at 5.100 ns against the 5.1 ns limit, with no margin left at
  the slow corner. The result stream's earliest pin meets its window by 16 ps.
* Four top mutants survive within the bar. Three are release 2.0's (the last-word bit of
  result FIFO entry 5, no reset of `u_broadcast0.wgt_valid_q`, the pixel FIFO writing
  while full), each argued unobservable in a use that the specification allows (run
  record "2026-12-27: bench of release 2.0 on the RTL"). The fourth, and the partition's
  three survivors, lie in the partition's new enables and copy log (the reload compare,
  the settle flag's term and reset, and the fresh-read term of the uncorrectable flag),
  where the locked testbench does not reach. `make gated_scrub_mutants` holds each of the
  four to a failing group of the gated scrub bench. Three branches of the register file
  stay uncovered (saturation of three counters).
* The top's proof against release 2.0's RTL holds only with clock crossings taken as
  best effort, since the checker gives no answer for free registers on three clocks
  (`tools/README.rst`). The crossings rest on sign-off's crossing check. The partition's
  proof needs no such allowance.
* The partition's repair and port buffers (2.48 mW) were traced by net but not changed:
  most of them drive a copy's registers to the other copies' voters, across the 20 um
  between the copy bands, or buffer a port as sign-off asks (run record of release 2.1).
* The top's `--release` run leaves out the kit's extra DRC rules, as the sign-off command
  does above 10,000 cells; the whole runs ran them and found no marker.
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
| `make ci` | the test command: documents and the review id check's bad input, the hand-off manifest check and its bad inputs, lock, design, bench, coverage and mutants at both levels, the gated scrub tests with their bad inputs and mutants, the partition through placement with equivalence, floorplan and voter checks, both levels' proofs against release 2.0's RTL with their bad inputs, the top's synthesis with its set check, and the early constraint checks of both levels |
| `make docs` | every reStructuredText file under `doc/` and `runs/` through docutils, a warning failing its file, and the design review's row ids, each of which must appear once |
| `make partition`, `make top` | a level through placement, with its picture |
| `make routed`, `make signoff` | both levels to GDS. `make signoff` builds them from a clean checkout and runs each level's own checks and whole sign-off, then flat timing, result stream timing, the reset X checks, scan shift, path groups and every check's bad input |
| `make partition_unchanged RELEASE_BUILD=DIR` | the partition's netlist and final DEF byte for byte against another build of it, and its GDS apart from the header dates |
| `make path_groups` | the worst path of each group from the whole runs under `build/signoff` (`PATH_GROUPS_RUNS` names another folder) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC under `build/handoff`, with the rule reports and a manifest naming the release and each level's verdict (`HANDOFF_RELEASE`) |
| `make equivalence_release`, `make equivalence_release_bad` | a level's synthesized netlist proved against release 2.0's RTL, taken from its commit, and two partition copies with an enable term left out, which must prove not equivalent |
| `make gated_scrub`, `gated_scrub_bad`, `gated_scrub_mutants` | one-bit upsets in every holding voted copy, at the partition alone and in the top, must be gone after the next rising edge; the bad inputs and four partition mutants must each fail it |
| `make power_table`, `make power_table_bad` | power of a level's whole run by class, register group, holding flops, repair buffers and clock leaves (`scripts/power_table.py`), and its two bad inputs |
| `make congestion_nets` | the nets at the top's worst global-route gcells with their sources, loads and layers (`flow/congestion_nets.tcl`) |
| `make review_ids_bad` | a copy of the design review with a repeated row id, which the review id check must reject |
| `make unit_cells` | cells of each top-level unit, from a synthesis that keeps the units apart |
| `make bench` | the testbench at both levels through the sign-off command |

`rtl/` holds the SystemVerilog (one module per file, `conv_pkg` holds `LANES`), `tb/` and
`model/` the testbench and reference model, `constraints/` the SDC by level and mode,
`flow/` one Tcl script per layout stage (settings in `flow/settings/`), `signoff/` and
`designs/` the sign-off configuration, `scripts/` and `tests/` the hand-off scripts and
bad inputs, `doc/` the documents (the specification is `plan.rst`), `runs/` the run
records, and `tools/` all that names a particular tool. `build/` is rebuilt from
committed files.
