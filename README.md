# Convolution engine

The triple-modular-redundant int8 convolution engine of a radiation-tolerant
vision SoC, in IHP SG13G2 at 120 MHz. Four hardened partitions each hold three
voted copies of a four-lane MAC array with its own 512x32 activation SRAM; the
top level holds the camera port, two SEC-DED line buffers, the SEC-DED weight
store, the AHB-Lite register port, three voted layer sequencers and the result
stream. 17 SRAMs, about 100,000 cells as synthesized (four partitions of 19,465 and
21,866 of the top's own).

![Top level, routed](runs/conv_engine_routed.png)

**Status: signed off.** Both levels are routed to GDS and give SIGNOFF PASS
in the whole sign-off, in both modes at the slow and fast corners, from a
clean worktree of 9b7290b (`runs/2026-12-26-signoff.rst`). `signoff/pending`
keeps two of the project's own items, each with its cause. Three mutants of
the top survive within the bar; the run record lists them. `make signoff` on a
fresh clone of 6552f9a rebuilt both levels and gave the same verdicts and
figures in 40.0 minutes, every own check passed and all 16 bad inputs were
rejected, and `make handoff` wrote the hand-off views.

**RTL freeze** is declared with the RTL of commit d0e388d. An RTL change from
here on needs a reason from a report, a review row or a failing test, named in
its commit and run record. One change has been made since: ccf8a27 takes
`hresetn` out of the core side of the register handshake, for the crossing
review's finding that an assertion near a core clock edge could write part of
a register. The outlines that it fixes are derived in
`doc/plan.rst` (Outlines): the partition 1184.16 x 786.24 um (core
1184.16 x 778.68 um, 52.25%), the top 2393.76 x 2207.52 um (core = die).

## Targets and measured results

Whole runs are named by their folder under `build/signoff/`, made from a
clean worktree of the commit named; `runs/signoff.csv` holds their figures.
Measurements are the project's own make targets on the same layouts.

| target | limit | measured | commit, run |
|---|---|---|---|
| core clock, partition | 8.333 ns, slack >= 0 | setup +0.801 ns, hold +0.059 ns over both modes and corners | 9b7290b, `conv_partition` (PASS) |
| core clock, top | 8.333 ns, slack >= 0 | setup +0.184 ns, hold +0.090 ns over both modes and corners | 9b7290b, `conv_engine` (PASS) |
| flat timing across the hierarchy | slack >= 0 | setup +0.119 ns (slow), hold +0.054 ns (fast), parasitics scaled for the corner | 9b7290b layout, `make flat_timing` of ab75fd4 |
| throughput | >= 15.5 MACs per cycle | 15.994 | 9b7290b, bench `test=workload` in both runs |
| cells, partition | 17,000 planned, 34,000 ceiling | 18,525 logic cells, 19,465 synthesized | a039ea4, `conv_partition`; same netlist at 9b7290b |
| cells, top's own | 12,000 planned, 24,000 ceiling | 21,866 synthesized | 9b7290b, `conv_engine` |
| partition utilization | 52% | 52.25% at the floorplan | 9b7290b, `make check_floorplan` |
| channel between partitions | <= 30 um | 25.44 um | 9b7290b, `make check_floorplan` |
| partition clock tree | <= 2.4 ns, skew <= 0.25 ns | 1.299 ns, 0.182 ns (slow) | 9b7290b, `make measure_clock` |
| top trunk to the partition pins | <= 2.2 ns, <= 0.10 ns apart | 0.957 ns, 0.048 ns (slow) | 9b7290b, `make measure_clock` |
| top's own sinks against the partitions' mean | within 0.15 ns | 0.145 ns (slow) | 9b7290b, `make measure_clock` |
| clock insertion, flat | <= 5.1 ns | 2.277 ns (slow) | 9b7290b, `make measure_clock` |
| core skew, flat | <= 0.7 ns | 0.275 ns (slow) | 9b7290b, `make measure_clock` |
| trunk wire on Metal1 to Metal3 | 0 | 0 um at both levels | 9b7290b, `make measure_trunks` |
| trunk nets without the non-default rule | 0 | 0 at both levels (2 at a039ea4) | 9b7290b, `make measure_trunks` |
| block shapes on reserved Metal5 tracks | 0 | 0 at both levels and in the assembled top GDS | 9b7290b, `make measure_reserved measure_reserved_gds` |
| TopMetal2 | none | 0 shapes at both levels | 9b7290b, `make measure_top_metal` |
| copy and set separation | >= 20 um | 22.68 um (copy bands, set bands, result copies) | 9b7290b, `make check_floorplan check_sets_routed` |
| static IR drop | 1.0% partition, 2.0% top | partition 0.095%, top 0.157% | 9b7290b, `conv_partition`, `conv_engine` |
| DRC, LVS | clean | clean at both levels, the kit deck's extra rules included | 9b7290b, `conv_partition`, `conv_engine` |
| mutants | 26 of 30, 14 of 20 | partition 29/30, 20/20; top 27/30, 17/20 | 9b7290b, `conv_partition`, `conv_engine` |
| coverage | 90% lines and branches | 100% / 100% partition, 100% / 99.32% top | 9b7290b, `conv_partition`, `conv_engine` |

The IR drop is read with every TopMetal1 strap pin as a supply, which is how
the chip's TopMetal2 grid reaches the block; the chip's own drop comes on top.
The SDC sets no clock-path transition limit, so no clock-slew script of our
own stands beside sign-off's electrical check.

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
| `make routed`, `make signoff` | both levels to GDS; the same from a clean checkout, then each level's own checks and whole sign-off, flat timing, the reset X check, the scan shift and every check's bad input |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the block under `build/handoff` |
| `make bench` | the testbench at both levels through the sign-off command |

`build/` holds every result and is rebuilt from committed files.
