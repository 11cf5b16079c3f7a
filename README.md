# Convolution engine

The triple-modular-redundant int8 convolution engine of a radiation-tolerant
vision SoC, in IHP SG13G2 at 120 MHz. Four hardened partitions each hold three
voted copies of a four-lane MAC array with its own 512x32 activation SRAM; the
top level holds the camera port, two SEC-DED line buffers, the SEC-DED weight
store, the AHB-Lite register port, three voted layer sequencers and the result
stream. 17 SRAMs, about 100,000 cells as synthesized.

![Top level after placement](runs/conv_engine_placed.png)

**Status: not signed off.** Both levels are synthesized and placed at full
size; clock trees, routing and the whole sign-off are the next work.
`signoff/pending` lists every open item with its figure.

## Targets and measured results

| target | limit | measured | commit, run |
|---|---|---|---|
| core clock | 8.333 ns | placed WNS partition +0.835 ns, top +0.645 ns (estimates before the tree) | ebfb26f, `runs/2026-12-25-placed.rst` |
| throughput | >= 15.5 MACs per cycle | see `runs/` | |
| cells, partition | 17,000 planned, 34,000 ceiling | 19,468 synthesized | 373f412, `runs/2026-12-25-placed.rst` |
| cells, top's own | 12,000 planned, 24,000 ceiling | 21,072 synthesized | ebfb26f, `runs/2026-12-25-placed.rst` |
| partition utilization | 52% | 52.25% at the floorplan | 373f412, `runs/2026-12-25-placed.rst` |
| channel between partitions | <= 30 um | 25.44 um | ebfb26f, `runs/2026-12-25-placed.rst` |
| clock insertion | <= 5.1 ns | not built yet | |
| core skew | <= 0.7 ns | not built yet | |
| trunk wire on Metal1 to Metal3 | 0 | not routed yet | |
| block shapes on reserved Metal5 tracks | 0 | not routed yet | |
| static IR drop | 1.0% partition, 2.0% top | not run yet | |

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
| `make bench` | the testbench at both levels through the sign-off command |

`build/` holds every result and is rebuilt from committed files.
