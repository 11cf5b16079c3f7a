# Convolution engine

The triple-modular-redundant int8 convolution engine of a radiation-tolerant
vision SoC, in IHP SG13G2 at 120 MHz. Four hardened partitions each hold three
voted copies of a three-lane MAC array with its own 512x32 activation SRAM; the
top level holds the camera port, two SEC-DED line buffers, the SEC-DED weight
store, the AHB-Lite register port, three voted layer sequencers and the result
stream. 17 SRAMs; 91,821 cells as synthesized (four partitions of 17,386 and
22,277 of the top's own), 117,500 as placed.

![Top level, routed](runs/conv_engine_routed.png)

**Status: not signed off at the head of main.** The partition gives SIGNOFF
PASS in the whole sign-off (457c99e, with `--record`), and `make signoff` on a
fresh clone of 55bfd35 rebuilt it byte for byte and passed again with the
record compared. The top gave SIGNOFF PASS (30 passed) at b946a72 on a layout
whose synthesis had read the partition's earlier timing views: the synthesis
stamp did not list them (fixed in a later commit). Rebuilt from committed
files (the fresh clone, and main at 7cd6945) the top differs, and its whole
run fails one item: one net breaks the antenna rule at a partition pin
(`signoff/pending`, `conv_engine:antenna`): the whole run of 7cd6945 gave
SIGNOFF FAIL with 29 passed (setup +0.237 ns, hold +0.071 ns). Its own clock measurements also
miss further on that layout. See Open items and
`runs/2026-12-26-three-lanes.rst`. Release 1.0 has not been made.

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
their figures and `runs/2026-12-26-three-lanes.rst` their excerpts.
Measurements are the project's own make targets on the same layouts.

| target | limit | measured | commit, run |
|---|---|---|---|
| core clock, partition | 8.333 ns, slack >= 0 | setup +0.669 ns, hold +0.087 ns over both modes and corners | 457c99e, `conv_partition` (PASS) |
| core clock, top | 8.333 ns, slack >= 0 | setup +0.514 ns, hold +0.077 ns over both modes and corners (PASS); rebuilt at 7cd6945: timing passes, antenna fails on one net | b946a72, `conv_engine`; 7cd6945, `conv_engine` |
| flat timing across the hierarchy | slack >= 0 | setup +0.176 ns (slow), hold +0.081 ns (fast), parasitics scaled for the corner (b946a72: +0.348, +0.083) | 7cd6945, `make flat_timing` |
| result stream against the neighbours' clock | slack >= 0 at both corners | worst setup +0.844 ns (`res_data`, slow), worst hold +0.041 ns (`res_data`, fast), fast-to-slow ratio 0.435 | 7cd6945, `make result_stream_timing` |
| throughput per lane | >= 3.875 MACs per cycle and lane | 3.998 (11.993 voted MACs a cycle, 3 lanes) | 457c99e and b946a72, bench `test=workload` |
| cells, partition | 17,000 planned, 34,000 ceiling | 17,386 synthesized, 21,774 as placed | 457c99e, `conv_partition`, `make measure_cells` |
| cells, top's own | 22,300 from its synthesis (first plan 12,000), 24,000 ceiling | 22,277 synthesized at b946a72, 22,253 at 7cd6945, 30,690 as placed | 7cd6945, `make measure_cells` |
| cells, in all | 80,000 first planned | 91,821 synthesized, 117,786 as placed | the two rows above |
| SRAMs | 17 | 17 (3 a partition, 5 at the top) | b946a72, `make check_floorplan` |
| die area | <= 931,034 um2 partition, <= 5,284,274 um2 top | 874,265 um2, 5,200,433 um2 | 457c99e, b946a72 (goals) |
| partition utilization | 52% | 52.93% at the floorplan | 457c99e, `make check_floorplan` |
| channel between partitions | <= 30 um | 25.44 um | b946a72, `make check_floorplan` |
| partition clock tree | <= 2.4 ns, skew <= 0.25 ns | 1.278 ns, 0.144 ns (slow) | 457c99e, `make measure_clock` |
| clock insertion, flat | <= 5.1 ns, mean >= 4.6 ns | 5.081 ns, mean 4.810 ns (slow) | 7cd6945, `make measure_clock` |
| core skew, flat | <= 0.7 ns | 0.438 ns (slow) | 7cd6945, `make measure_clock` |
| result stream clock pins | 4.95 to 5.1 ns | 4.852 to 5.081 ns, 76 of 653 below (open; 11 at b946a72) | 7cd6945, `make measure_clock` |
| top's own sinks against the partitions' mean | within 0.15 ns | -0.187 to +0.008 ns at slow (open), 0.144 ns typical, 0.115 ns fast | 7cd6945, `make measure_clock` |
| trunk to the partition pins | <= 0.10 ns apart | 0.069 ns (slow), trunk 3.8 ns with the root delay | 7cd6945, `make measure_clock` |
| pessimism removal | on in every timing run | credit 0.353 ns on the worst core setup path | 7cd6945, `make result_stream_timing` |
| trunk wire on Metal1 to Metal3 | 0 | 0 um at both levels, 0 trunk nets without the rule | 457c99e, 7cd6945, `make measure_trunks` |
| block shapes on reserved Metal5 tracks | 0 | 0 at both levels and in the assembled GDS of each | 457c99e, 7cd6945, `make measure_reserved measure_reserved_gds` |
| TopMetal2 | none | 0 shapes at both levels | 457c99e, 7cd6945, `make measure_top_metal` |
| padding, final layout after ECO and fill | 0 cells closer than one site | 0 of 1,351 padded cells (partition), 0 of 4,238 (top) | 457c99e, 7cd6945, `make measure_padding` |
| copy and set separation | >= 20 um | 22.68 um (copy bands, set bands), result copies 30.24 um | 457c99e, 7cd6945, `make check_floorplan check_sets_routed` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.101%, top 0.134% | 457c99e, b946a72, whole runs |
| power, workload | none | partition 13.8 mW, block 78.8 mW | whole runs |
| DRC, LVS | clean | clean at both levels, the kit deck's extra rules included | 457c99e, b946a72, whole runs |
| antenna, sign-off's check | 0 nets | 0 (partition, b946a72); 1 net at 7cd6945 (open) | whole runs |
| scan | 36 chains | 36 chains shift through (1,267 cycles), partition chains of 167, top chains of 1,011 | 7cd6945, `make checks` |
| mutants | 26 of 30, 14 of 20 | partition 29/30, 20/20; top 29/30, 17/20 | 457c99e, b946a72, whole runs |
| coverage | 90% lines and branches | 100% / 100% partition, top 100% / 99.34% | 457c99e, b946a72, whole runs |

The IR drop is read with every TopMetal1 strap pin as a supply, which is how
the chip's TopMetal2 grid reaches the block; the chip's own drop comes on top.
Clock figures are at the slow corner with each corner's capacitance scale, as
sign-off reads the extraction, and with the constraints' 5% late derate; the
hand-off views give them without it (4.801 ns latest at the slow corner).

## Open items

`signoff/pending` holds the project's own items that are not met, each with
its figure and cause:

* `result_stream_window`: 11 of 653 result stream clock pins at 4.840 to
  4.95 ns at the slow corner, below the window of 4.95 to 5.1 ns. The routed
  result branches miss the tree builder's estimate by 0.10 to 0.22 ns branch
  by branch, and the ECO's clock trim finds no size that moves its last two
  branches inside its margins.
* `top_sink_spread`: the top's own sinks from -0.073 to +0.164 ns of the
  partitions' mean at the slow corner, against 0.15 ns (0.075 ns at typical
  and fast). The partition clock entries step by about 0.10 ns, so one more
  would put the earliest top sinks near -0.17 ns.

* `conv_engine:antenna`: on the top rebuilt from committed files, one net
  (``u_part3/wgt_data[43]``, Metal2) has an antenna ratio of 264.7 against
  200. The ECO's diodes join the net away from that Metal2 segment and leave
  the ratio unchanged.

The fresh-clone `make signoff` of 55bfd35 passed the partition with its
record compared, and stopped at the top's own clock measurements; the
Makefile now runs each level's sign-off whatever its own checks give and
fails at the end. Release 1.0 and its `--release` runs are not made.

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
| `designs/` | each level's design description and bench runs for the sign-off command |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | the run table, run records, layout pictures and report excerpts |

## Building

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts'
platform files under `$FLOW_HOME`, Verilator, OpenROAD, KLayout, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions and the step that each runs. Sign-off is the
installed `signoff` command; only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants at both levels, the partition through placement with equivalence, floorplan and voter checks, and the early constraint checks of both levels |
| `make partition`, `make top` | a level through placement, with its picture |
| `make routed`, `make signoff` | both levels to GDS; the same from a clean checkout, then each level's own checks and whole sign-off, flat timing, the result stream against the neighbours' clock, the reset X check, the scan shift and every check's bad input |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of the block under `build/handoff`, with a manifest and the rule reports |
| `make unit_cells` | cells of each top-level unit, from a synthesis that keeps the units apart |
| `make bench` | the testbench at both levels through the sign-off command |

`build/` holds every result and is rebuilt from committed files.
