# Convolution engine

The triple-modular-redundant int8 convolution engine of a radiation-tolerant
vision SoC, in IHP SG13G2 at 120 MHz. Four hardened partitions each hold three
voted copies of a four-lane MAC array with its own 512x32 activation SRAM; the
top level holds the camera port, two SEC-DED line buffers, the SEC-DED weight
store, the AHB-Lite register port, three voted layer sequencers and the result
stream. 17 SRAMs, about 99,000 cells as synthesized (four partitions of 19,468 and
21,072 of the top's own).

![Top level, routed](runs/conv_engine_routed.png)

**Status: not signed off.** Both levels are routed to GDS. The partition's
whole sign-off run failed only items that are now fixed or listed. No whole
sign-off run of the top has finished (the kit deck's extra DRC rules ran
past 45 minutes and the run was stopped); its other checks show a VDD to VSS
short in the top's grid, unlisted crossings and structure items.
`signoff/pending` lists every open item with its figure.

## Targets and measured results

Runs are named by their folder under `build/signoff/` or the flow's report;
`runs/2026-12-25-routed.rst` has the excerpts. The routed figures were made
with the back-end scripts while they were being written, before their first
commit (1eac50f), which holds later changes too (antenna check, ECO round);
`make signoff` is to make them again from that commit.

| target | limit | measured | commit, run |
|---|---|---|---|
| core clock, partition | 8.333 ns, slack >= 0 | setup +0.808 ns, hold +0.046 ns over all modes and corners | before 1eac50f, `conv_partition_full` (whole run) |
| core clock, top | 8.333 ns, slack >= 0 | setup +0.248 ns, hold +0.048 ns over all modes and corners | before 1eac50f, `conv_engine_full` (stopped in DRC) |
| throughput | >= 15.5 MACs per cycle | 15.994 | 08e3200, bench `test=workload` |
| cells, partition | 17,000 planned, 34,000 ceiling | 18,525 logic cells | before 1eac50f, `conv_partition_full` |
| cells, top's own | 12,000 planned, 24,000 ceiling | 21,072 synthesized | ebfb26f, `runs/2026-12-25-placed.rst` |
| partition utilization | 52% | 52.25% at the floorplan | 373f412, `runs/2026-12-25-placed.rst` |
| channel between partitions | <= 30 um | 25.44 um | ebfb26f, `runs/2026-12-25-placed.rst` |
| clock insertion, flat | <= 5.1 ns | 2.405 ns (slow) | before 1eac50f, `measure_clock` on the routed top |
| core skew, flat | <= 0.7 ns | 0.308 ns (slow) | before 1eac50f, `measure_clock` on the routed top |
| trunk wire on Metal1 to Metal3 | 0 | 0 um at both levels | before 1eac50f, `measure_trunks` |
| block shapes on reserved Metal5 tracks | 0 | 0 at both levels | before 1eac50f, `measure_reserved` |
| TopMetal2 | none | 0 shapes at both levels | before 1eac50f, `measure_top_metal` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.129%, top 0.11% | before 1eac50f, `conv_partition_full` |
| mutants | 26 of 30, 14 of 20 | partition 29/30, 20/20; top 23/30 (listed), 17/20 | 1eac50f, CI run of a fresh clone |
| coverage | 90% lines and branches | 100% / 100% partition, 100% / 99.31% top | 1eac50f, CI run of a fresh clone |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `conv_pkg` holds `LANES` |
| `tb/`, `model/` | the self-checking top-level testbench and the bit-exact reference model |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | one Tcl script per layout stage, settings by level under `flow/settings/` |
| `tools/` | everything that names a particular tool: synthesis script, make include, notes and versions |
| `signoff/` | sign-off configuration of each level, the specification's locked limits, `pending` |
| `designs/` | each level's design description for the sign-off command |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | the run table, run records, layout pictures and report excerpts |

## Building

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts'
platform files under `$FLOW_HOME`, Verilator, OpenROAD, KLayout, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions. Sign-off is the installed `signoff` command; only
its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants at both levels, the partition through placement with equivalence, floorplan and voter checks, and the early constraint checks of both levels |
| `make partition`, `make top` | a level through placement, with its picture |
| `make routed`, `make signoff` | both levels to GDS; the same, then the sign-off and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the block under `build/handoff` |
| `make bench` | the testbench at both levels through the sign-off command |

`build/` holds every result and is rebuilt from committed files.
