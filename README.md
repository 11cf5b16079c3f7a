# Convolution engine

The triple-modular-redundant int8 convolution engine of a radiation-tolerant vision SoC,
in IHP SG13G2 at 120 MHz. Four hardened partitions each hold three voted copies of a
three-lane MAC array with its own 512x32 activation SRAM. The top level holds the camera
port, two SEC-DED line buffers, the SEC-DED weight store, the AHB-Lite register port,
three voted layer sequencers, the result stream and a disagreement log of each set's
voted state (`TOP_LOG`). 17 SRAMs, 94,175 cells as synthesized (four partitions of
17,640 and 23,615 of the top's own), 120,847 as placed.

This is release 2.2. It mends three faults of release 2.1's top RTL: a window whose last
line ends unstored now drains its strip instead of holding `BUSY`, a camera reset just
after the window's last line no longer arms the ended capture again, and every input of
the weight macros changes only at a clock edge, so a core reset cannot write part of a
weight word. The ports, register map (`ID` 0x5743_4E03), outlines and timing targets are
those of release 2.1. The top is laid out anew, and the partition's layout is release
2.1's byte for byte.

Release 2.2 is signed off. `make signoff` on a fresh clone of 73c6ff5 with an empty build
folder gave SIGNOFF PASS for `conv_partition` (30 passed) and `conv_engine` (31 passed, the
power goal met), compared with the record, with every own check and 60 bad inputs passing
and both levels' final DEF and GDS byte for byte those of the recorded runs. `--release`
on that clone gave SIGNOFF PASS at both levels, and `make handoff` there wrote release
2.2's views with a manifest of both levels at SIGNOFF PASS. The top's global route still
ends over capacity (open items).

![Top level, routed, release 2.2](runs/conv_engine_release22_routed.png)

The picture is drawn by `flow/picture.tcl`, the script of `make LEVEL=conv_engine
picture_routed`, from the final DEF of release 2.2's top.

## Targets and measured results

Release 2.2's layouts are built from the inputs of 1a09a20, which the later commits of
the release do not change. The top's final DEF (MD5 910fa6c1) is also that of 92e846f,
on which the record runs were made, and the partition's is release 2.1's (MD5 a7502fcb). Whole
runs are named by their folder under `build/signoff/` and were made with `--record` in
the work tree on those layouts (figures in `runs/signoff.csv` from 154af36, excerpts in
the run record of release 2.2). Measurements are the project's own make targets on the
same layouts, in the work tree or in the fresh clone of 73c6ff5 where the row says so.

| target | limit | measured | commit, run |
|---|---|---|---|
| workload power, block | goal <= 72.3 mW (10% under release 2.0's 80.36 mW) | 70.24 mW | 1a09a20, `record_conv_engine` (goal passed) |
| workload power, partition | budget 12.0 mW | 11.958 mW | 1a09a20, `record_conv_partition` |
| workload power, top's own cells | budget 23.0 mW | 22.41 mW (block less four partitions of 11.958 mW) | 1a09a20, `record_conv_engine`, `scripts/power_table.py` |
| core clock, partition | 8.333 ns, slack >= 0 | setup +0.692 ns, hold +0.065 ns over both modes and corners | 1a09a20, `record_conv_partition` (PASS) |
| core clock, top | 8.333 ns, slack >= 0 | setup +0.176 ns, hold +0.112 ns over both modes and corners; functional register paths +0.244 ns | 1a09a20, `record_conv_engine` (PASS), `make path_groups` in the fresh clone of 73c6ff5 |
| flat timing across the hierarchy | slack >= 0 | setup +0.173 ns (slow), hold +0.065 ns (fast), parasitics scaled for the corner | 1a09a20, `make flat_timing` |
| result stream against the neighbours' clock | slack >= 0 at both corners, the fast corner at the tree's ratio and at 2.213 ns | worst setup +0.675 ns (`res_ready`, slow); worst hold +0.263 ns slow, +0.067 ns fast at 2.216 ns (ratio 0.435), +0.071 ns fast at 2.213 ns (`res_data`) | 73c6ff5 fresh clone, `make result_stream_timing` |
| throughput per lane | >= 3.875 MACs per cycle and lane | 3.998 (11.994 voted MACs a cycle, 3 lanes) | 1a09a20, bench `test=workload` in both whole runs |
| cells, partition | plan 17,000 synthesized and 21,800 as placed, ceiling 34,000 synthesized | 17,640 synthesized, 22,046 as placed | 1a09a20, `record_conv_partition`, `make measure_cells` |
| cells, top's own | ceiling 24,000 synthesized | 23,615 synthesized, 32,663 as placed | 1a09a20, `record_conv_engine`, `make measure_cells` |
| SRAMs | 17 | 17 (3 a partition, 5 at the top) | 1a09a20, `make check_floorplan` |
| die area | <= 874,266 um2 partition, <= 5,200,434 um2 top | 874,265 um2, 5,200,433 um2 | 1a09a20, whole runs (goals) |
| set bands | under half full | 48.7%, 48.7%, 48.2% with the logs | 1a09a20, floorplan report |
| partition utilization | 52% at the start | 53.26% with the gates and enables, same outline | 1a09a20, `make check_floorplan` |
| channel between partitions | <= 30 um | 25.44 um | 1a09a20, `make check_floorplan` |
| partition clock tree | <= 2.4 ns, skew <= 0.25 ns | 1.273 ns, 0.190 ns (slow) | 1a09a20, `make measure_clock` |
| clock insertion, flat | <= 5.1 ns, mean >= 4.6 ns | 5.096 ns, mean 4.718 ns (slow) | 1a09a20, `make measure_clock` |
| core skew, flat | <= 0.7 ns | 0.558 ns (slow) | 1a09a20, `make measure_clock` |
| result stream clock pins | 4.95 to 5.1 ns | 4.963 to 5.096 ns, 653 pins (slow) | 1a09a20, `make measure_clock` |
| top's own sinks against the partitions' mean | within 0.15 ns | 0.132 ns slow, 0.075 ns typical, 0.067 ns fast | 1a09a20, `make measure_clock` |
| trunk to the partition pins | <= 0.10 ns apart | 0.023 ns (slow) | 1a09a20, `make measure_clock` |
| trunk wire on Metal1 to Metal3 | 0 | 0 um at both levels, 0 trunk nets without the rule | 1a09a20, `make measure_trunks` |
| block shapes on reserved Metal5 tracks | 0 | 0 at both levels and in the assembled GDS of each | 1a09a20, `make measure_reserved measure_reserved_gds` |
| TopMetal2 | none | 0 shapes at both levels | 1a09a20, `make measure_top_metal` |
| padding, final layout | 0 cells closer than one site | 0 of 1,360 padded cells (partition), 0 of 4,282 (top) | 1a09a20, `make measure_padding` |
| copy and set separation | >= 20 um | 22.68 um (copy bands, set bands, log boxes) | 1a09a20, `make check_floorplan check_sets_routed` |
| clock gates | one copy or set each, in its registers' region, `scan_en` at the test input | partition 24 gates, one copy each; top 196 gates in the routed layout, 30 of one set and 166 of the common part | 1a09a20, `make check_floorplan check_sets_routed` |
| log compares at their votes | <= 100 um | 22.3, 21.6 and 77.8 um at most in sets 0, 1 and 2 | 1a09a20, `make check_floorplan` |
| weight macro inputs | no register with an asynchronous clear or preset, no input port | 184 registers reach the three macros' 15 pin groups, none with one; release 2.1's top fails | 1a09a20, `make weight_macro_resets weight_macro_resets_bad` |
| global route before detailed routing | no overflow | 0 gcell edges short of tracks; 4,041 tracks over the adjusted capacity on 2,842 edges (**not met**; release 2.1: 3,460) | 1a09a20, route log |
| static IR drop | 1.0% partition, 2.0% top | partition 0.154%, top 0.151% | 1a09a20, whole runs |
| DRC, LVS | clean | clean at both levels, the kit deck's extra rules included | 1a09a20, whole runs |
| antenna, sign-off's check | 0 nets | 0 at both levels | 1a09a20, whole runs |
| equivalence with release 2.0's RTL, partition | equivalent | equivalent, on the partition's synthesized netlist; the top's function differs by the three mends | 9370c5e, CI step `make LEVEL=conv_partition equivalence_release` |
| gated scrub | every one-bit upset of a holding voted copy gone after the next edge | 11 groups at the partition, 43 in the top pass; each bad input and mutant fails | 73c6ff5 fresh clone, `make gated_scrub gated_scrub_bad gated_scrub_mutants` |
| scan | 36 chains | 36 chains shift through (1,278 cycles), partition chains of 167, top chains of 1,021 and 1,022 | 73c6ff5 fresh clone, `make scan_shift` |
| mutants | 26 of 30, 14 of 20 | partition 28/30, 19/20; top 28/30, 17/20 | 1a09a20, whole runs |
| coverage | 90% lines and branches | partition 100% / 100%, top 100% / 99.38% | 1a09a20, whole runs |

The IR drop is read with every TopMetal1 strap pin as a supply, as the chip's TopMetal2
grid reaches the block, and the chip's own drop comes on top. Clock figures are at the
slow corner with each corner's capacitance scale and the 5% late derate, which the
hand-off views leave out. The power figure is the sign-off's, on the final netlists over
the extracted parasitics at the typical corner, with the activity of the gate-level
workload run. The run record of release 2.2 gives the layouts tried and why the last
one stands.

## Releases

Only SIGNOFF PASS of the sign-off command counts as signed off. The
[release notes](doc/release_notes.rst) give every run and how to build each release.

| release | commit | signed off | `conv_partition` | `conv_engine` | ECO layout of releases 1.1 to 1.3 | run record |
|---|---|---|---|---|---|---|
| 2.2 | 73c6ff5 (`make signoff`, hand-off), layout inputs of 1a09a20 | yes | SIGNOFF PASS (30 passed), `make signoff` on a fresh clone of 73c6ff5; work tree record PASS (29 passed), `record_conv_partition`; `--release` PASS (30 passed), `release_conv_partition` | SIGNOFF PASS (31 passed, power goal met), same run; work tree record PASS (30 passed), `record_conv_engine`; `--release` PASS (31 passed, the kit's extra DRC rules not run above 10,000 cells), `release_conv_engine` | removed | run record of release 2.2; `make handoff` on the clone, manifest of release 2.2 |
| 2.1 | 9ac7b22 (`make signoff`, hand-off), layout inputs of f4ce8d9 | yes | SIGNOFF PASS (30 passed), `make signoff` on a fresh clone of 9ac7b22; work tree record PASS (29 passed), `record_conv_partition`; `--release` PASS (30 passed), `release_conv_partition` | SIGNOFF PASS (31 passed, power goal met), same run; work tree record PASS (30 passed), `record_conv_engine`; `--release` PASS (31 passed, the kit's extra DRC rules not run above 10,000 cells), `release_conv_engine` | removed | run record of release 2.1; `make handoff` on the clone, manifest of release 2.1 |
| 2.0 | 15b7fae (`make signoff`, hand-off), layout inputs of 3e76a70 | yes | SIGNOFF PASS (30 passed), `make signoff` on a fresh clone of 15b7fae; work tree record PASS (29 passed), `record_conv_partition`; `--release` PASS, `release_conv_partition` | SIGNOFF PASS (31 passed), same run; work tree record PASS (30 passed), `record_conv_engine`; `--release` PASS, `release_conv_engine` | removed | run record of release 2.0; `make handoff` on the clone, manifest of release 2.0 |
| 1.3 | 38ffaaa (`make signoff`), f6efc70 (hand-off) | no | SIGNOFF PASS (30 passed), `make signoff` on a fresh clone of 38ffaaa; `--release` PASS | SIGNOFF PASS (31 passed, release 1.0's layout), same run; `--release` PASS | SIGNOFF OPEN (31 passed, the two ECO goals open), same run; `--release` FAIL on the goals | run record of release 1.3's ECO |
| 1.2 | none named, ECO layout of 03d644d | no | SIGNOFF PASS (30 passed), cc8f4c6 work tree | no run in release 1.2 (release 1.0 layout) | SIGNOFF FAIL (27 passed, DRC, LVS and levels failed, goals open), 03d644d | run record of release 1.2's ECO |
| 1.1 | e02d5a7 | no | SIGNOFF PASS (30 passed), e02d5a7, `make signoff` on a fresh clone | SIGNOFF PASS (31 passed), same run | SIGNOFF OPEN (31 passed, the two goals open), same run; `--release` FAIL | run record of release 1.1's ECO |
| 1.0 | 7dcc2b8 | yes | SIGNOFF PASS (30 passed), 7dcc2b8, `release_conv_partition` | SIGNOFF PASS (31 passed), 7dcc2b8, `release_conv_engine` | does not apply | run record of release 1.0 |

## Open items

`signoff/pending` holds no row. What is open, unchecked or known to be weak:

* The top's global route leaves no gcell edge short of tracks, but 4,041 tracks over the
  capacity that the layer adjustments keep free for detailed routing, on 2,842 edges
  (release 2.1: 3,460; release 2.0: 3,201). The floorplan's aim of no overflow stays
  unmet, as in every release. Layouts of the same RTL ended 3,880 to 5,415 tracks over
  for small changes of placement (run record of release 2.2). The worst gcells lie at the
  check SRAM's north-east corner, where the sequencers' state and the configuration
  copies run to the voters of all three sets (run record "2026-12-27: congestion at the
  check SRAM's corner", which ranks five floorplan changes). None of them was made.
* Two fixes of the top stand on the routed layout rather than in the step that caused
  them. The scan stitch still ends a run of top chain 32 on a synchronizer's first stage,
  and the ECO moves `u_pixel_fifo.entry_q[2][1]` behind it. The register port's read path
  to `response_rdata[9]` runs through single-drive gates on long wires, and the ECO adds
  three buffers there. A new stitch moved the global route by 1,374 tracks, and its
  detailed route did not close.
* No register of the top is gated. The top's saving comes from its clock leaves alone
  (design specification, Power).
* The latest core sink is at 5.096 ns against the 5.1 ns limit, with 4 ps left at the
  slow corner, and the result stream's earliest pin meets its window by 13 ps.
* Five top mutants survive within the bar. Four are release 2.1's (the last-word bit of
  result FIFO entry 5, no reset of `u_broadcast0.wgt_valid_q`, the pixel FIFO writing
  while full, and the fresh-read term of a partition copy's uncorrectable flag), argued
  in the run records of releases 2.0 and 2.1. The new one (survivor 1) sticks one
  sequencer copy's line release at 0, which the other two copies outvote and no log
  compares. The partition's three survivors are release 2.1's. Three branches of the
  register file stay uncovered (saturation of three counters).
* The top's function differs from release 2.0's and 2.1's by the three mends, so the
  top has no proof against an earlier release. The partition's proof against release
  2.0's RTL stands.
* A first strip after power-on whose window's last line ends unstored computes on tile
  rows that no line wrote, and its status flags may be set. No bench run covers it
  (design review, D4).
* The partition's repair and port buffers (2.48 mW) were traced by net but not changed
  (run record of release 2.1).
* The top's `--release` run leaves out the kit's extra DRC rules, as the sign-off command
  does above 10,000 cells; the whole runs ran them and found no marker.
* The cycle of `STATUS` bit 11 and `irq` is not checked at the ports, and the register
  port's acceptance cycle is checked only after ten or more idle `hclk` cycles.
* The tile loader's per-set copies and the load words are left out of the logs
  (specification, groups left out).
* The camera reset mends rest on zero-delay RTL sweeps. No gate-level run with delays
  was made.
* No bench run aims a camera reset at a window's last line that met two full line
  buffers, or a second `INJ_COPY` request that upsets nothing at a copy with one pending
  (interface, Where requests meet).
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
| `make ci` | the test command: documents and the review id check's bad input, the hand-off manifest check and its bad inputs, lock, design, bench, coverage and mutants at both levels, the gated scrub tests with their bad inputs and mutants, the partition through placement with equivalence, floorplan and voter checks, the partition's proof against release 2.0's RTL with its bad inputs, the top's synthesis with its set check, the weight macro reset check with its bad inputs, and the early constraint checks of both levels |
| `make docs` | every reStructuredText file under `doc/` and `runs/` through docutils, a warning failing its file, and the design review's row ids, each of which must appear once |
| `make partition`, `make top` | a level through placement, with its picture |
| `make routed`, `make signoff` | both levels to GDS. `make signoff` builds them from a clean checkout and runs each level's own checks and whole sign-off, then flat timing, result stream timing, the reset X checks, the weight macro reset check, scan shift, path groups and every check's bad input |
| `make partition_unchanged RELEASE_BUILD=DIR` | the partition's netlist and final DEF byte for byte against another build of it, and its GDS apart from the header dates |
| `make path_groups` | the worst path of each group from the whole runs under `build/signoff` (`PATH_GROUPS_RUNS` names another folder) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC under `build/handoff`, with the rule reports and a manifest naming the release and each level's verdict (`HANDOFF_RELEASE`) |
| `make equivalence_release`, `make equivalence_release_bad` | the partition's synthesized netlist proved against release 2.0's RTL, taken from its commit, and two partition copies with an enable term left out, which must prove not equivalent |
| `make weight_macro_resets`, `make weight_macro_resets_bad` | every input of the weight macros traced back to registers, none of which may have an asynchronous clear or preset, on the top's synthesized and routed netlists; release 2.1's synthesized top and a rewired copy must fail |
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
