=================
Integration notes
=================

These notes are for the chip team that places the convolution engine
(``conv_engine``). The ports and registers are in "Convolution engine: interface".

Outline and pins
================

* The block is 2292.96 x 2268.00 um. Its origin and every internal grid
  (rows of 3.78 um, TopMetal1 straps at a pitch of 50.4 um with offset
  12.48 um, Metal5 tracks at 0.42 um with offset 0) are on the chip's
  1.68 um grid, so the block may be placed at any multiple of 1.68 um.
* Camera, register port, clocks, resets, ``scan_en``, ``test_mode`` and
  ``scan_in`` are on the west edge, with ``core_clk`` at the spine's centre
  line. The result stream and ``scan_out`` are on the east edge.
* Signal pins are on Metal3 and Metal5, off the reserved Metal5 tracks. The
  block routes signals on Metal1 to Metal5 only and draws nothing on
  TopMetal2, which belongs to the chip.
* The wells of the cells at the row ends reach past the outline on the west
  and east edges (0.24 um in today's layout). The GDS report of the hand-off
  gives the figure for each layout, and the chip's spacing around the block
  must allow for it.
* Every pin is listed, in order along its edge, in the pin tables at the end
  of these notes.

Reserved tracks
===============

One Metal5 track in four (every 1.68 um from the block's origin) is left
free across the whole outline for chip routing. The block's own wires,
vias, pins and power shapes keep off those tracks, at both levels.

In the LEF abstract the Metal5 obstruction is a set of strips with a slot
open at each reserved track. A slot is the minimum-width wire (0.2 um) and
the minimum spacing (0.21 um) on either side, 0.62 um in all. The strips are
declared with ``DESIGNRULEWIDTH 0.2``, so that a router asks only the
minimum spacing of a wire in the slot. This holds because the hand-off
checks the assembled GDS, partitions and SRAMs included, for every Metal5
shape against a wire on each reserved track, with the spacing of the
shape's own width class (0.21 um below 0.39 um of width, 0.24 um below
10 um and 0.60 um above).

The hand-off also places the abstract in a small chip and runs the
detailed router's design rule check on two Metal5 wires across it: one on
the reserved track nearest the middle, which must pass, and one on the
signal track beside it, which must be flagged. OpenROAD's global router
takes a macro's obstruction by whole routing cells, so it does not see the
slots and routes such a net round the block. A chip net on a reserved track
must therefore be given its route guides or be drawn as a fixed wire.

Power
=====

* Supplies ``VDD`` and ``VSS`` (1.2 V nominal). The block's grid ends in
  TopMetal1 straps; the chip connects them from TopMetal2.
* The LEF gives the straps as the shapes of the ``VDD`` and ``VSS`` pins, over
  the whole height of the block. TopMetal1 has no obstruction, since the
  hand-off checks that every TopMetal1 shape of the assembled layout lies
  within these pins.
* The static IR drop limit of 3% per rail is shared: 1.0% inside each
  partition and 2.0% in the top's grid. The chip's own grid must add nothing
  beyond its own budget at the TopMetal1 straps.

Clocks and resets
=================

* ``core_clk`` 120 MHz, ``cam_pclk`` 50 MHz from the camera, ``hclk`` 60 MHz
  from the fabric; the three are asynchronous to each other. In scan shift
  all three carry the 25 MHz scan clock.
* The CPU and memory subsystem beside the block are balanced to 5.1 ns at
  the slow corner, and the block's core tree is placed just under them.
  Every core register and SRAM clock pin is at most 5.1 ns from the
  ``core_clk`` pin, their mean at least 4.6 ns, and skew within the core
  domain at most 0.7 ns. The result stream's registers are held to 4.95 to
  5.1 ns.
* Most of the block's insertion is root delay beside the clock pin, which
  every core path shares. The block is timed with common-path pessimism
  removal, and chip timing must use it too. Without it the shared delay
  costs about 0.27 ns of setup on every core path.
* ``res_*`` and ``res_ready`` are timed against the neighbours' clock with
  the 5% derates on the block's whole tree. At the fast corner the
  neighbours' latency is taken as 5.1 ns times the ratio of the block's own
  mean core arrival, fast over slow, and also as 2.213 ns, which release
  1.0's ratio of 0.434 gave. The ports must meet both, so that neighbours
  balanced to release 1.0's tree still hold. This is an assumption of the
  hand-off, and the chip team must confirm the neighbours' fast latency
  against both figures.
* The timing views carry that insertion delay at their own corner as the
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of pin
  ``core_clk``: the earliest and the latest arrival over every core register
  and SRAM clock pin, partitions included, as tables against the transition
  at the pin. The entries are without derates. A note at the head of each
  view gives the two figures for an ideal edge, and the hand-off holds them
  to the arrivals measured in the session that wrote the view.
* The AHB-Lite budgets count from the mean arrival of the block's own
  ``hclk`` tree, which the shift-mode balance delays to the core tree's
  mean: 4.70 ns after the ``hclk`` pin at the slow corner, 2.95 ns at the
  typical and 2.00 ns at the fast corner (87 registers). The fabric's
  registers must be clocked at that latency, as the neighbours are
  balanced to ``core_clk``. A fabric clocked at the pin would miss hold at
  the block's inputs by about 2 ns at the fast corner and keep hardly
  3.3 ns of its 8 ns at the outputs. The camera inputs are timed against
  the ``cam_pclk`` pin instead.
* ``core_rst_n`` and ``cam_rst_n`` may assert and release asynchronously;
  the block synchronizes their release. ``hresetn`` must be released in step
  with ``hclk``, as AHB-Lite provides. Each reset must be held for at least
  100 ns, five periods of the pixel clock.

Each reset may be used alone. What it clears is given in "Convolution
engine: design specification" (What a reset of one domain alone does); in
short:

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``core_rst_n``
     - all core logic, the result FIFO, both sides of the pixel FIFO and the
       camera port
     - SRAM contents; the configuration must be written again
   * - ``cam_rst_n``
     - the camera port and the pixel FIFO's write side at once, its core side
       through a synchronizer; the line in progress is dropped
     - everything else; an armed capture restarts at the next frame start,
       unless it has ended ("Convolution engine: interface", Where requests
       meet)
   * - ``hresetn``
     - the AHB-Lite port and its request
     - everything else

While the logic behind a port is in reset the port takes no transfer: the
register port answers ``ERROR``, the camera port drops pixels and
``res_valid`` stays low.

Scan
====

* 36 chains: ``scan_in[35:0]`` on the west edge and ``scan_out[35:0]`` on
  the east edge. Partition ``p`` holds chains ``8p`` to ``8p+7`` of 167 flops
  each, and the top holds chains 32 to 35. A shift takes as many scan clock
  cycles as the longest chain. The top's chain lengths can change from
  release to release (Taking release 2.2).
* In the ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and all three
  clock ports carry the scan clock, at most 25 MHz. ``test_mode`` also makes
  every reset synchronizer pass its raw reset port, so the resets are
  controlled from the pins during test.
* In functional use both are 0. A chain changes clock domain only through a
  lockup latch.

What the block leaves to the chip
=================================

* TopMetal2 over the whole outline. The block draws nothing on it, and the
  chip's grid on it reaches the block's TopMetal1 straps.
* The reserved Metal5 tracks, one in four, for the chip's own routing over
  the block.
* The balance of its neighbours' clock to 5.1 ns, and the supply drop of
  its own grid within its budget.

Port timing
===========

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget inside the block
   * - camera inputs
     - ``cam_pclk``
     - input delay 9 ns of 20 ns, against the clock pin
   * - AHB-Lite inputs / outputs
     - ``hclk``
     - input delay 7.5 ns, output delay 8 ns, against the mean arrival of
       the block's own ``hclk`` tree (Clocks and resets)
   * - ``res_*`` outputs, ``res_ready``
     - ``core_clk``
     - output delay 3.3 ns, input delay 3.8 ns
   * - scan and all ports in shift
     - the port's clock
     - 25% of the period, driven by ``sg13g2_buf_4`` into 20 fF

Hand-off views
==============

``make handoff`` builds the views of release 2.2 from the routed databases
under ``build/handoff``. The top is laid out anew in release 2.2, and the
partition's layout is release 2.1's. None of the views is committed.

.. list-table::
   :header-rows: 1

   * - level
     - layout
     - sign-off configuration
   * - ``conv_engine``
     - release 2.2's top: the mended capture and weight store RTL, laid out
       anew
     - ``conv_engine``
   * - ``conv_partition``
     - release 2.1's partition, with the clock gates on each copy's holding
       registers, byte for byte
     - ``conv_partition``

The manifest (``MANIFEST.rst``) names the release, each level's sign-off
configuration and the verdict of its last whole run, then the commit, the
databases and a checksum of every file. ``make handoff`` fails where the
manifest names another release, where the pending list, the sign-off record
or a whole run of that configuration under ``build/signoff`` does not hold
the verdict that the manifest claims, or where the manifest calls a level
signed off without SIGNOFF PASS. The views of an earlier release are built
from its own commit (release notes, Building earlier releases). Releases
1.0, 2.0 and 2.1 gave SIGNOFF PASS from a clean checkout, and release 1.3's
top was not signed off.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``conv_engine.gds``
     - the block's layout, with the four partitions and the five SRAMs in
       place, each cell with its own layout
   * - ``conv_partition.gds``
     - the partition with its three SRAMs
   * - ``conv_engine.lef``
     - the abstract: signal pins, supply straps as pins, obstructions on
       Metal1 to Metal5 with the reserved Metal5 tracks open
   * - ``conv_engine_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views, one session a corner, flat through the partitions
   * - ``conv_partition_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the partition's views, as the top's sign-off reads them
   * - ``conv_engine.v``, ``conv_partition.v``
     - routed netlists, and ``_power.v`` with the supply connections
   * - ``conv_engine_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the top's parasitics at each corner
   * - ``conv_partition_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the partition's, for each instance (``read_spef -path``)
   * - ``conv_engine_func.sdc``, ``conv_engine_shift.sdc``
     - the constraints of each mode, every value resolved
   * - ``conv_engine_pins.rst``, ``conv_partition_pins.rst``
     - the pin tables below
   * - ``reports/``
     - the checks of the views and the rule measurements

Taking release 2.2
------------------

Release 2.2 mends three faults of the top's RTL with the ports, register
map (``ID`` 0x5743_4E03), outline, pins, port budgets and clock limits of
release 2.1. Software for release 2.1 runs unchanged. What changes at the
ports:

* A strip whose window's last line ends unstored, an overrun line for
  instance, drains its full count of words and sets ``DONE``, where release
  2.1 held ``BUSY`` until ``core_rst_n``.
* A camera reset a few pixel cycles after the window's last line no longer
  makes a later strip capture a frame that began before its ``START``.
* A weight write accepted before a core reset is performed whole, and no
  weight macro pin moves between clock edges when the reset arrives.

For the chip:

.. list-table::
   :header-rows: 1

   * - item
     - release 2.1
     - release 2.2
   * - views of the top
     - a new layout of release 2.0's RTL
     - a new layout of the mended RTL, every view new
   * - views of the partition
     - a new layout with clock gates
     - release 2.1's, byte for byte (final DEF MD5 a7502fcb)
   * - workload power, typical corner
     - block 70.30 mW (top's own cells 22.47 mW)
     - block 70.24 mW (top's own cells 22.41 mW), partition 11.96 mW
   * - core clock insertion at the slow corner
     - at most 5.100 ns, mean 4.758 ns, skew 0.537 ns
     - at most 5.096 ns, mean 4.718 ns, skew 0.558 ns
   * - result stream sinks, slow and fast
     - 4.966 to 5.100 ns slow, 2.137 to 2.215 ns fast
     - 4.963 to 5.096 ns slow, 2.117 to 2.237 ns fast
   * - mean core arrival, fast over slow
     - 0.427 (2.031 over 4.758 ns)
     - 0.435 (2.050 over 4.718 ns)
   * - ``fab_clk`` mean arrival
     - not given
     - 4.698 ns slow, 2.952 ns typical, 1.997 ns fast (Clocks and resets)
   * - scan chains
     - top chains of 1,021, 1,022, 1,021 and 1,022 flops
     - the same lengths; in top chain 32 ``u_pixel_fifo.entry_q[2][1]``
       moved to the end of its run

The power figures are the sign-off's, from the whole runs
``record_conv_partition`` and ``record_conv_engine`` of release 2.2. The
clock figures come from ``make measure_clock`` on the release's layouts.
The result stream meets the neighbours' clock at both fast latencies, with a
worst ``res_data`` hold of +0.067 ns at 2.216 ns and +0.071 ns at 2.213 ns,
and a worst ``res_ready`` setup of +0.675 ns at the slow corner (``make
result_stream_timing`` on the fresh clone of 73c6ff5).

What the chip must do:

* Take the top's views from release 2.2, with the partition's views of
  release 2.1 or 2.2, which are the same files.
* Run its timing and its extraction of the block again with release 2.2's
  files, and read the slack at the block's ports again.
* Read the insertion from the new timing views, and confirm the
  neighbours' fast-corner latency against the new tree's ratio and against
  2.213 ns (Clocks and resets).
* Clock the fabric's registers at the ``hclk`` latency given in Clocks and
  resets.
* Regenerate the test program's patterns for the top's new scan order.
  The chain lengths and the shift count stand.

Taking release 2.1
------------------

Release 2.1 draws less power on the workload with the function, ports,
register map (``ID`` 0x5743_4E03), outline, pins and timing of release
2.0. The partition clocks each copy's holding registers through gates, and
both levels size their clock leaves to their load. The top's RTL is
release 2.0's. Nothing changes at the ports or in the registers, so
software for release 2.0 runs unchanged. For the chip, the change is this:

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
     - release 2.1
   * - views of the top
     - a new layout of the top's RTL
     - a new layout of the same RTL, every view new
   * - views of the partition
     - release 1.0's
     - a new layout with clock gates, every view new
   * - register map, ``ID``, pins
     - ``ID`` 0x5743_4E03
     - unchanged, every pin in its place at both levels
   * - workload power, typical corner
     - block 80.36 mW (partition 13.84 mW, top's own cells 25.01 mW)
     - block 70.30 mW (partition 11.96 mW, top's own cells 22.47 mW)
   * - core clock insertion at the slow corner
     - at most 5.073 ns, mean 4.698 ns, skew 0.499 ns
     - at most 5.100 ns, mean 4.758 ns, skew 0.537 ns
   * - result stream sinks, slow and fast
     - 4.950 to 5.073 ns slow
     - 4.966 to 5.100 ns slow, 2.137 to 2.215 ns fast, a ratio of 0.434
       at the latest sink
   * - fast-to-slow ratio of the mean core arrival
     - 0.433, neighbours at 2.210 ns at the fast corner, and the ports
       also timed at 2.213 ns
     - 0.427 (2.031 over 4.758 ns), neighbours at 2.177 ns at the fast
       corner, and the ports also timed at 2.213 ns
   * - scan chains
     - partition chains of 167 flops, top chains of 1,021, 1,022, 1,021
       and 1,022 flops, a shift of 1,022 cycles
     - the same lengths
   * - hand-off
     - manifest of release 2.0, both levels SIGNOFF PASS
     - ``make handoff`` on a fresh clone of 9ac7b22: 41 files, the
       manifest of release 2.1 with both levels at SIGNOFF PASS

The power figures are the sign-off's, on the final netlists over extracted
parasitics with the activity of the gate-level workload run, from the
whole runs ``record_conv_partition`` and ``record_conv_engine`` of release
2.1. The clock figures come from ``make measure_clock`` and ``make
result_stream_timing`` on the release's layouts. The result stream meets
the neighbours' clock at both fast latencies, with a worst ``res_data``
hold of +0.077 ns at 2.177 ns and +0.041 ns at 2.213 ns, and a worst
``res_ready`` setup of +0.868 ns at the slow corner.

What the chip must do:

* Take every view of both levels from release 2.1 together. The
  partition's views are new as well as the top's, so a chip that keeps
  release 2.0's partition views with release 2.1's top times a layout that
  does not exist.
* Run its timing and its extraction of the block again with release 2.1's
  files, and read the slack at the block's ports again.
* Read the insertion from the new timing views. The latest core sink is at
  the 5.1 ns limit at the slow corner, where release 2.0's was at
  5.073 ns, so the neighbours' balance to 5.1 ns has no margin left on the
  block's side.
* Confirm the neighbours' fast-corner latency against the new tree's
  2.177 ns and against 2.213 ns (Clocks and resets).
* Take the power budget of the block from the figures above.
* Keep the test program's chain lengths and shift count, which do not
  change. The gated flops shift like the others, since every clock gate
  takes ``scan_en`` at its test input.

Release 2.1 is signed off: ``make signoff`` on a fresh clone of 9ac7b22
gave SIGNOFF PASS at both levels, and ``--release`` did too (release notes,
Runs of release 2.1).

Taking release 2.0
------------------

Release 2.0 implements the top anew from RTL that holds the disagreement
logs, which releases 1.1 to 1.3 added as an ECO on release 1.0's top. The
outline, the partitions' places, the port budgets and the clock insertion
limits stay. The partition is release 1.0's: ``make partition_unchanged``
compares its DEF and netlist byte for byte with release 1.0's, and its GDS
with the header dates set aside. For the chip, the change is this:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.3
     - release 2.0
   * - views of the top
     - release 1.0's layout
     - release 1.0's layout with the ECO, about a third of the top's nets
       routed again
     - a new layout, every view new
   * - views of the partition
     - release 1.0's
     - release 1.0's
     - release 1.0's
   * - register map
     - without ``TOP_LOG``, ``STATUS`` bit 11, ``IRQ_EN`` bit 5 and
       ``INJ_TOP`` target 5
     - with them
     - as release 1.3
   * - ``ID``
     - 0x5743_4E02
     - 0x5743_4E03
     - 0x5743_4E03
   * - top's scan chains 32 to 35
     - 1,011 flops each, a shift of 1,011 cycles
     - the 42 registers of the logs spliced in (release 1.1: 1,011, 1,044,
       1,017 and 1,014 flops, a shift of 1,044 cycles)
     - stitched anew with the 42 registers: 1,021, 1,022, 1,021 and 1,022
       flops, a shift of 1,022 cycles
   * - core clock insertion at the slow corner
     - at most 5.092 ns, mean 4.755 ns
     - at most 5.095 ns, release 1.0's tree with five leaf buffers added
     - a new tree: at most 5.073 ns, mean 4.698 ns
   * - fast-to-slow ratio of the core tree
     - 0.434, neighbours at 2.213 ns at the fast corner
     - release 1.0's tree
     - 0.433, neighbours at 2.210 ns at the fast corner; the ports are also
       timed at 2.213 ns

What the chip must do:

* Take every view of the top from release 2.0 together. A chip that mixes
  the netlist of one release with the SPEF or Liberty of another times a
  layout that does not exist.
* Run its timing and its extraction of the block again with release 2.0's
  files, and read the slack at the block's ports again.
* Confirm its neighbours' fast-corner latency against the new tree's ratio
  and against 2.213 ns (Clocks and resets), and read the insertion from the
  new timing views.
* Update the test program with the top's new chain lengths and shift
  count.
* Software that read ``ID`` 0x5743_4E03 on release 1.3 sees the same
  register map on release 2.0. Software for release 1.0 must take the
  changes of "Convolution engine: interface", Earlier releases.

Layout and abstract
-------------------

* The GDS of each level is the final layout that its sign-off run checked.
  It is written with fixed header dates, so two builds of one commit give
  the same file. A check confirms that every cell that the level places holds front-end
  layers, so that no partition or SRAM is an empty reference.
* The kit's cells and SRAMs keep their own names, and the via cells made
  from the DEF are named ``VIA_*`` after the technology's vias. Where the
  chip merges this GDS with its own, a cell of the same name must hold the
  same layout.
* The abstract is the flow's own, written from the final database, with the
  Metal5 obstruction opened at the reserved tracks as described above. It
  allows mirroring in both axes (``SYMMETRY X Y``), because the straps and
  the reserved tracks map onto the same grid.

Timing views
------------

* Each view is written from the functional constraints, without their port
  drivers, in a timer session of its own corner, with the routed netlists of
  the top and the partitions and their parasitics at that corner.
* The arcs hold the block's 5% early and late derates, so the chip must not
  derate the block's instance again. Common-path pessimism removal is on.
* The view leaves out the exceptions that end on a clock. Inside the block
  they cover the crossings between the three clocks, for which a view has
  no arcs. ``cam_rst_n`` also enters the core domain, and its setup and hold
  arcs against ``core_clk`` are timed as single-cycle paths, tighter than
  the 20 ns bound of the block's constraints.
* The views cover the functional mode. The shift mode is timed at block
  level with its own constraints.

Parasitics
----------

The extraction is nominal. Sign-off reads its capacitance 1.12 times at the
slow corner and 0.88 times at the fast one, so each corner's file carries
every capacitance scaled by that factor, with the unit left at 1 PF and a
comment line that names the factor. Resistance is not scaled.

Constraints
-----------

* Each mode's constraints are read by the timer with the routed top and its
  parasitics at all three corners, and written out with every value
  resolved. The clocks are propagated.
* Port budgets count from the clock arrival at a register named by
  ``-reference_pin``, the register nearest the mean arrival of its clock at
  every corner. That is how sign-off times the ports, and the pin exists in
  the hand-off netlist.
* Each file is read alone in a clean timer session with the hand-off
  netlist, the kit's cell and SRAM Liberty and the partition's view. It must
  read without a warning or an unmatched object, and ``check_setup`` must
  report nothing. Its log is in ``reports/``.

Rule measurements
-----------------

The trunk measurement (trunk wire on Metal1 to Metal3 beyond pin access,
limit 0) and the reserved-track measurement (block shapes on the reserved
Metal5 tracks, limit 0) run on each level's final DEF, the latter also on
the hand-off GDS, together with the TopMetal2 measurement. Their result
lines are in ``reports/``, and ``make handoff`` stops on a failure.

Pin tables
==========

``make pin_tables`` writes these tables from the final DEF of each level,
and ``make pin_tables_check`` fails where they differ from it. Both hold
every pin to the edge where the floorplan placed it.

.. pin table conv_engine begin

Generated from the final DEF by ``scripts/pin_table.py`` (``make pin_tables``). ``conv_engine`` has 243 signal pins: 168 on the west edge, 75 on the east edge. Positions are pin centres from the block's origin, along each edge from south to north or from west to east.

=============  =========  ====  ======  =============
pin            direction  edge  layer   position (um)
=============  =========  ====  ======  =============
cam_pclk       input      west  Metal3  1127.280
cam_rst_n      input      west  Metal5  1127.700
cam_vsync      input      west  Metal3  1128.120
cam_href       input      west  Metal5  1128.540
cam_data[0]    input      west  Metal3  1128.960
cam_data[1]    input      west  Metal5  1129.380
cam_data[2]    input      west  Metal3  1129.800
cam_data[3]    input      west  Metal5  1130.220
cam_data[4]    input      west  Metal3  1130.640
cam_data[5]    input      west  Metal5  1131.060
cam_data[6]    input      west  Metal3  1131.480
cam_data[7]    input      west  Metal5  1131.900
core_clk       input      west  Metal5  1134.840
core_rst_n     input      west  Metal5  1137.780
scan_en        input      west  Metal3  1140.720
test_mode      input      west  Metal5  1141.140
scan_in[0]     input      west  Metal3  1141.560
scan_in[1]     input      west  Metal5  1141.980
scan_in[2]     input      west  Metal3  1142.400
scan_in[3]     input      west  Metal5  1142.820
scan_in[4]     input      west  Metal3  1143.240
scan_in[5]     input      west  Metal5  1143.660
scan_in[6]     input      west  Metal3  1144.080
scan_in[7]     input      west  Metal5  1144.500
scan_in[8]     input      west  Metal3  1144.920
scan_in[9]     input      west  Metal5  1145.340
scan_in[10]    input      west  Metal3  1145.760
scan_in[11]    input      west  Metal5  1146.180
scan_in[12]    input      west  Metal3  1146.600
scan_in[13]    input      west  Metal5  1147.020
scan_in[14]    input      west  Metal3  1147.440
scan_in[15]    input      west  Metal5  1147.860
scan_in[16]    input      west  Metal3  1148.280
scan_in[17]    input      west  Metal5  1148.700
scan_in[18]    input      west  Metal3  1149.120
scan_in[19]    input      west  Metal5  1149.540
scan_in[20]    input      west  Metal3  1149.960
scan_in[21]    input      west  Metal5  1150.380
scan_in[22]    input      west  Metal3  1150.800
scan_in[23]    input      west  Metal5  1151.220
scan_in[24]    input      west  Metal3  1151.640
scan_in[25]    input      west  Metal5  1152.060
scan_in[26]    input      west  Metal3  1152.480
scan_in[27]    input      west  Metal5  1152.900
scan_in[28]    input      west  Metal3  1153.320
scan_in[29]    input      west  Metal5  1153.740
scan_in[30]    input      west  Metal3  1154.160
scan_in[31]    input      west  Metal5  1154.580
scan_in[32]    input      west  Metal3  1155.000
scan_in[33]    input      west  Metal5  1155.420
scan_in[34]    input      west  Metal3  1155.840
scan_in[35]    input      west  Metal5  1156.260
hclk           input      west  Metal3  1159.200
hresetn        input      west  Metal5  1159.620
hsel           input      west  Metal3  1160.040
haddr[0]       input      west  Metal5  1160.460
haddr[1]       input      west  Metal3  1160.880
haddr[2]       input      west  Metal5  1161.300
haddr[3]       input      west  Metal3  1161.720
haddr[4]       input      west  Metal5  1162.140
haddr[5]       input      west  Metal3  1162.560
haddr[6]       input      west  Metal5  1162.980
haddr[7]       input      west  Metal3  1163.400
haddr[8]       input      west  Metal5  1163.820
haddr[9]       input      west  Metal3  1164.240
haddr[10]      input      west  Metal5  1164.660
haddr[11]      input      west  Metal3  1165.080
haddr[12]      input      west  Metal5  1165.500
haddr[13]      input      west  Metal3  1165.920
haddr[14]      input      west  Metal5  1166.340
haddr[15]      input      west  Metal3  1166.760
haddr[16]      input      west  Metal5  1167.180
haddr[17]      input      west  Metal3  1167.600
haddr[18]      input      west  Metal5  1168.020
haddr[19]      input      west  Metal3  1168.440
haddr[20]      input      west  Metal5  1168.860
haddr[21]      input      west  Metal3  1169.280
haddr[22]      input      west  Metal5  1169.700
haddr[23]      input      west  Metal3  1170.120
haddr[24]      input      west  Metal5  1170.540
haddr[25]      input      west  Metal3  1170.960
haddr[26]      input      west  Metal5  1171.380
haddr[27]      input      west  Metal3  1171.800
haddr[28]      input      west  Metal5  1172.220
haddr[29]      input      west  Metal3  1172.640
haddr[30]      input      west  Metal5  1173.060
haddr[31]      input      west  Metal3  1173.480
htrans[0]      input      west  Metal5  1173.900
htrans[1]      input      west  Metal3  1174.320
hwrite         input      west  Metal5  1174.740
hsize[0]       input      west  Metal3  1175.160
hsize[1]       input      west  Metal5  1175.580
hsize[2]       input      west  Metal3  1176.000
hburst[0]      input      west  Metal5  1176.420
hburst[1]      input      west  Metal3  1176.840
hburst[2]      input      west  Metal5  1177.260
hprot[0]       input      west  Metal3  1177.680
hprot[1]       input      west  Metal5  1178.100
hprot[2]       input      west  Metal3  1178.520
hprot[3]       input      west  Metal5  1178.940
hwdata[0]      input      west  Metal3  1179.360
hwdata[1]      input      west  Metal5  1179.780
hwdata[2]      input      west  Metal3  1180.200
hwdata[3]      input      west  Metal5  1180.620
hwdata[4]      input      west  Metal3  1181.040
hwdata[5]      input      west  Metal5  1181.460
hwdata[6]      input      west  Metal3  1181.880
hwdata[7]      input      west  Metal5  1182.300
hwdata[8]      input      west  Metal3  1182.720
hwdata[9]      input      west  Metal5  1183.140
hwdata[10]     input      west  Metal3  1183.560
hwdata[11]     input      west  Metal5  1183.980
hwdata[12]     input      west  Metal3  1184.400
hwdata[13]     input      west  Metal5  1184.820
hwdata[14]     input      west  Metal3  1185.240
hwdata[15]     input      west  Metal5  1185.660
hwdata[16]     input      west  Metal3  1186.080
hwdata[17]     input      west  Metal5  1186.500
hwdata[18]     input      west  Metal3  1186.920
hwdata[19]     input      west  Metal5  1187.340
hwdata[20]     input      west  Metal3  1187.760
hwdata[21]     input      west  Metal5  1188.180
hwdata[22]     input      west  Metal3  1188.600
hwdata[23]     input      west  Metal5  1189.020
hwdata[24]     input      west  Metal3  1189.440
hwdata[25]     input      west  Metal5  1189.860
hwdata[26]     input      west  Metal3  1190.280
hwdata[27]     input      west  Metal5  1190.700
hwdata[28]     input      west  Metal3  1191.120
hwdata[29]     input      west  Metal5  1191.540
hwdata[30]     input      west  Metal3  1191.960
hwdata[31]     input      west  Metal5  1192.380
hready         input      west  Metal3  1192.800
hreadyout      output     west  Metal5  1193.220
hresp          output     west  Metal3  1193.640
hrdata[0]      output     west  Metal5  1194.060
hrdata[1]      output     west  Metal3  1194.480
hrdata[2]      output     west  Metal5  1194.900
hrdata[3]      output     west  Metal3  1195.320
hrdata[4]      output     west  Metal5  1195.740
hrdata[5]      output     west  Metal3  1196.160
hrdata[6]      output     west  Metal5  1196.580
hrdata[7]      output     west  Metal3  1197.000
hrdata[8]      output     west  Metal5  1197.420
hrdata[9]      output     west  Metal3  1197.840
hrdata[10]     output     west  Metal5  1198.260
hrdata[11]     output     west  Metal3  1198.680
hrdata[12]     output     west  Metal5  1199.100
hrdata[13]     output     west  Metal3  1199.520
hrdata[14]     output     west  Metal5  1199.940
hrdata[15]     output     west  Metal3  1200.360
hrdata[16]     output     west  Metal5  1200.780
hrdata[17]     output     west  Metal3  1201.200
hrdata[18]     output     west  Metal5  1201.620
hrdata[19]     output     west  Metal3  1202.040
hrdata[20]     output     west  Metal5  1202.460
hrdata[21]     output     west  Metal3  1202.880
hrdata[22]     output     west  Metal5  1203.300
hrdata[23]     output     west  Metal3  1203.720
hrdata[24]     output     west  Metal5  1204.140
hrdata[25]     output     west  Metal3  1204.560
hrdata[26]     output     west  Metal5  1204.980
hrdata[27]     output     west  Metal3  1205.400
hrdata[28]     output     west  Metal5  1205.820
hrdata[29]     output     west  Metal3  1206.240
hrdata[30]     output     west  Metal5  1206.660
hrdata[31]     output     west  Metal3  1207.080
irq            output     west  Metal5  1207.500
res_ready      input      east  Metal5  1116.780
res_valid      output     east  Metal3  1117.200
res_last       output     east  Metal5  1117.620
res_data[0]    output     east  Metal3  1118.040
res_data[1]    output     east  Metal5  1118.460
res_data[2]    output     east  Metal3  1118.880
res_data[3]    output     east  Metal5  1119.300
res_data[4]    output     east  Metal3  1119.720
res_data[5]    output     east  Metal5  1120.140
res_data[6]    output     east  Metal3  1120.560
res_data[7]    output     east  Metal5  1120.980
res_data[8]    output     east  Metal3  1121.400
res_data[9]    output     east  Metal5  1121.820
res_data[10]   output     east  Metal3  1122.240
res_data[11]   output     east  Metal5  1122.660
res_data[12]   output     east  Metal3  1123.080
res_data[13]   output     east  Metal5  1123.500
res_data[14]   output     east  Metal3  1123.920
res_data[15]   output     east  Metal5  1124.340
res_data[16]   output     east  Metal3  1124.760
res_data[17]   output     east  Metal5  1125.180
res_data[18]   output     east  Metal3  1125.600
res_data[19]   output     east  Metal5  1126.020
res_data[20]   output     east  Metal3  1126.440
res_data[21]   output     east  Metal5  1126.860
res_data[22]   output     east  Metal3  1127.280
res_data[23]   output     east  Metal5  1127.700
res_data[24]   output     east  Metal3  1128.120
res_data[25]   output     east  Metal5  1128.540
res_data[26]   output     east  Metal3  1128.960
res_data[27]   output     east  Metal5  1129.380
res_data[28]   output     east  Metal3  1129.800
res_data[29]   output     east  Metal5  1130.220
res_data[30]   output     east  Metal3  1130.640
res_data[31]   output     east  Metal5  1131.060
res_parity[0]  output     east  Metal3  1131.480
res_parity[1]  output     east  Metal5  1131.900
res_parity[2]  output     east  Metal3  1132.320
res_parity[3]  output     east  Metal5  1132.740
scan_out[0]    output     east  Metal3  1135.680
scan_out[1]    output     east  Metal5  1136.100
scan_out[2]    output     east  Metal3  1136.520
scan_out[3]    output     east  Metal5  1136.940
scan_out[4]    output     east  Metal3  1137.360
scan_out[5]    output     east  Metal5  1137.780
scan_out[6]    output     east  Metal3  1138.200
scan_out[7]    output     east  Metal5  1138.620
scan_out[8]    output     east  Metal3  1139.040
scan_out[9]    output     east  Metal5  1139.460
scan_out[10]   output     east  Metal3  1139.880
scan_out[11]   output     east  Metal5  1140.300
scan_out[12]   output     east  Metal3  1140.720
scan_out[13]   output     east  Metal5  1141.140
scan_out[14]   output     east  Metal3  1141.560
scan_out[15]   output     east  Metal5  1141.980
scan_out[16]   output     east  Metal3  1142.400
scan_out[17]   output     east  Metal5  1142.820
scan_out[18]   output     east  Metal3  1143.240
scan_out[19]   output     east  Metal5  1143.660
scan_out[20]   output     east  Metal3  1144.080
scan_out[21]   output     east  Metal5  1144.500
scan_out[22]   output     east  Metal3  1144.920
scan_out[23]   output     east  Metal5  1145.340
scan_out[24]   output     east  Metal3  1145.760
scan_out[25]   output     east  Metal5  1146.180
scan_out[26]   output     east  Metal3  1146.600
scan_out[27]   output     east  Metal5  1147.020
scan_out[28]   output     east  Metal3  1147.440
scan_out[29]   output     east  Metal5  1147.860
scan_out[30]   output     east  Metal3  1148.280
scan_out[31]   output     east  Metal5  1148.700
scan_out[32]   output     east  Metal3  1149.120
scan_out[33]   output     east  Metal5  1149.540
scan_out[34]   output     east  Metal3  1149.960
scan_out[35]   output     east  Metal5  1150.380
=============  =========  ====  ======  =============

.. pin table conv_engine end

.. pin table conv_partition begin

Generated from the final DEF by ``scripts/pin_table.py`` (``make pin_tables``). ``conv_partition`` has 626 signal pins: 626 on the south edge. Positions are pin centres from the block's origin, along each edge from south to north or from west to east.

================  =========  =====  ======  =============
pin               direction  edge   layer   position (um)
================  =========  =====  ======  =============
cmd_addr[0]       input      south  Metal4  757.920
cmd_addr[1]       input      south  Metal2  758.400
cmd_addr[2]       input      south  Metal4  758.880
cmd_addr[3]       input      south  Metal2  759.360
cmd_addr[4]       input      south  Metal4  759.840
cmd_addr[5]       input      south  Metal2  760.320
cmd_addr[6]       input      south  Metal4  760.800
cmd_addr[7]       input      south  Metal2  761.280
cmd_addr[8]       input      south  Metal4  761.760
cmd_first[0]      input      south  Metal2  762.240
cmd_last[0]       input      south  Metal4  762.720
cmd_op[0]         input      south  Metal2  763.200
cmd_op[1]         input      south  Metal4  763.680
cmd_op[2]         input      south  Metal2  764.160
cmd_pack[0]       input      south  Metal4  764.640
cmd_pack[1]       input      south  Metal2  765.120
cmd_pad[0]        input      south  Metal4  765.600
cmd_sel[0]        input      south  Metal2  766.080
cmd_sel[1]        input      south  Metal4  766.560
cmd_valid[0]      input      south  Metal2  767.040
wgt_data[0]       input      south  Metal4  770.400
wgt_data[1]       input      south  Metal2  770.880
wgt_data[2]       input      south  Metal4  771.360
wgt_data[3]       input      south  Metal2  771.840
wgt_data[4]       input      south  Metal4  772.320
wgt_data[5]       input      south  Metal2  772.800
wgt_data[6]       input      south  Metal4  773.280
wgt_data[7]       input      south  Metal2  773.760
wgt_data[8]       input      south  Metal4  774.240
wgt_data[9]       input      south  Metal2  774.720
wgt_data[10]      input      south  Metal4  775.200
wgt_data[11]      input      south  Metal2  775.680
wgt_data[12]      input      south  Metal4  776.160
wgt_data[13]      input      south  Metal2  776.640
wgt_data[14]      input      south  Metal4  777.120
wgt_data[15]      input      south  Metal2  777.600
wgt_data[16]      input      south  Metal4  778.080
wgt_data[17]      input      south  Metal2  778.560
wgt_data[18]      input      south  Metal4  779.040
wgt_data[19]      input      south  Metal2  779.520
wgt_data[20]      input      south  Metal4  780.000
wgt_data[21]      input      south  Metal2  780.480
wgt_data[22]      input      south  Metal4  780.960
wgt_data[23]      input      south  Metal2  781.440
wgt_data[24]      input      south  Metal4  781.920
wgt_data[25]      input      south  Metal2  782.400
wgt_data[26]      input      south  Metal4  782.880
wgt_data[27]      input      south  Metal2  783.360
wgt_data[28]      input      south  Metal4  783.840
wgt_data[29]      input      south  Metal2  784.320
wgt_data[30]      input      south  Metal4  784.800
wgt_data[31]      input      south  Metal2  785.280
wgt_data[32]      input      south  Metal4  785.760
wgt_data[33]      input      south  Metal2  786.240
wgt_data[34]      input      south  Metal4  786.720
wgt_data[35]      input      south  Metal2  787.200
wgt_data[36]      input      south  Metal4  787.680
wgt_data[37]      input      south  Metal2  788.160
wgt_data[38]      input      south  Metal4  788.640
wgt_data[39]      input      south  Metal2  789.120
wgt_data[40]      input      south  Metal4  789.600
wgt_data[41]      input      south  Metal2  790.080
wgt_data[42]      input      south  Metal4  790.560
wgt_data[43]      input      south  Metal2  791.040
wgt_data[44]      input      south  Metal4  791.520
wgt_data[45]      input      south  Metal2  792.000
wgt_data[46]      input      south  Metal4  792.480
wgt_data[47]      input      south  Metal2  794.880
wgt_data[48]      input      south  Metal4  795.360
wgt_data[49]      input      south  Metal2  795.840
wgt_data[50]      input      south  Metal4  796.320
wgt_data[51]      input      south  Metal2  796.800
wgt_data[52]      input      south  Metal4  797.280
wgt_data[53]      input      south  Metal2  797.760
wgt_data[54]      input      south  Metal4  798.240
wgt_data[55]      input      south  Metal2  798.720
wgt_data[56]      input      south  Metal4  799.200
wgt_data[57]      input      south  Metal2  799.680
wgt_data[58]      input      south  Metal4  800.160
wgt_data[59]      input      south  Metal2  800.640
wgt_data[60]      input      south  Metal4  801.120
wgt_data[61]      input      south  Metal2  801.600
wgt_data[62]      input      south  Metal4  802.080
wgt_data[63]      input      south  Metal2  802.560
wgt_data[64]      input      south  Metal4  803.040
wgt_data[65]      input      south  Metal2  803.520
wgt_data[66]      input      south  Metal4  804.000
wgt_data[67]      input      south  Metal2  804.480
wgt_data[68]      input      south  Metal4  804.960
wgt_data[69]      input      south  Metal2  805.440
wgt_data[70]      input      south  Metal4  805.920
wgt_data[71]      input      south  Metal2  806.400
wgt_data[72]      input      south  Metal4  806.880
wgt_data[73]      input      south  Metal2  807.360
wgt_data[74]      input      south  Metal4  807.840
wgt_data[75]      input      south  Metal2  808.320
wgt_data[76]      input      south  Metal4  808.800
wgt_data[77]      input      south  Metal2  809.280
wgt_data[78]      input      south  Metal4  809.760
wgt_data[79]      input      south  Metal2  810.240
wgt_data[80]      input      south  Metal4  810.720
wgt_data[81]      input      south  Metal2  811.200
wgt_data[82]      input      south  Metal4  811.680
wgt_data[83]      input      south  Metal2  812.160
wgt_data[84]      input      south  Metal4  812.640
wgt_data[85]      input      south  Metal2  813.120
wgt_data[86]      input      south  Metal4  813.600
wgt_data[87]      input      south  Metal2  814.080
wgt_data[88]      input      south  Metal4  814.560
wgt_data[89]      input      south  Metal2  815.040
wgt_data[90]      input      south  Metal4  815.520
wgt_data[91]      input      south  Metal2  816.000
wgt_data[92]      input      south  Metal4  816.480
wgt_data[93]      input      south  Metal2  816.960
wgt_data[94]      input      south  Metal4  817.440
wgt_data[95]      input      south  Metal2  817.920
wgt_data[96]      input      south  Metal4  820.320
wgt_data[97]      input      south  Metal2  820.800
wgt_data[98]      input      south  Metal4  821.280
wgt_data[99]      input      south  Metal2  821.760
wgt_data[100]     input      south  Metal4  822.240
wgt_data[101]     input      south  Metal2  822.720
wgt_data[102]     input      south  Metal4  823.200
wgt_data[103]     input      south  Metal2  823.680
wgt_data[104]     input      south  Metal4  824.160
wgt_data[105]     input      south  Metal2  824.640
wgt_data[106]     input      south  Metal4  825.120
wgt_data[107]     input      south  Metal2  825.600
wgt_data[108]     input      south  Metal4  826.080
wgt_data[109]     input      south  Metal2  826.560
wgt_data[110]     input      south  Metal4  827.040
wgt_data[111]     input      south  Metal2  827.520
wgt_data[112]     input      south  Metal4  828.000
wgt_data[113]     input      south  Metal2  828.480
wgt_data[114]     input      south  Metal4  828.960
wgt_data[115]     input      south  Metal2  829.440
wgt_data[116]     input      south  Metal4  829.920
wgt_data[117]     input      south  Metal2  830.400
wgt_data[118]     input      south  Metal4  830.880
wgt_data[119]     input      south  Metal2  831.360
wgt_data[120]     input      south  Metal4  831.840
wgt_data[121]     input      south  Metal2  832.320
wgt_data[122]     input      south  Metal4  832.800
wgt_data[123]     input      south  Metal2  833.280
wgt_data[124]     input      south  Metal4  833.760
wgt_data[125]     input      south  Metal2  834.240
wgt_data[126]     input      south  Metal4  834.720
wgt_data[127]     input      south  Metal2  835.200
wgt_valid[0]      input      south  Metal4  835.680
cfg_clear[0]      input      south  Metal2  838.560
cfg_inj_bit[0]    input      south  Metal4  839.040
cfg_inj_bit[1]    input      south  Metal2  839.520
cfg_inj_bit[2]    input      south  Metal4  840.000
cfg_inj_bit[3]    input      south  Metal2  840.480
cfg_inj_bit[4]    input      south  Metal4  840.960
cfg_inj_bit[5]    input      south  Metal2  841.440
cfg_inj_bit[6]    input      south  Metal4  841.920
cfg_inj_bit[7]    input      south  Metal2  842.400
cfg_inj_bit[8]    input      south  Metal4  842.880
cfg_inj_bit[9]    input      south  Metal2  845.280
cfg_inj_bit[10]   input      south  Metal4  845.760
cfg_inj_copy[0]   input      south  Metal2  846.240
cfg_inj_copy[1]   input      south  Metal4  846.720
cfg_inj_part[0]   input      south  Metal2  847.200
cfg_inj_part[1]   input      south  Metal4  847.680
cfg_inj_sram[0]   input      south  Metal2  848.160
cfg_inj_valid[0]  input      south  Metal4  848.640
cfg_relu[0]       input      south  Metal2  849.120
cfg_shift[0]      input      south  Metal4  849.600
cfg_shift[1]      input      south  Metal2  850.080
cfg_shift[2]      input      south  Metal4  850.560
cfg_shift[3]      input      south  Metal2  851.040
cmd_addr[9]       input      south  Metal4  853.920
cmd_addr[10]      input      south  Metal2  854.400
cmd_addr[11]      input      south  Metal4  854.880
cmd_addr[12]      input      south  Metal2  855.360
cmd_addr[13]      input      south  Metal4  855.840
cmd_addr[14]      input      south  Metal2  856.320
cmd_addr[15]      input      south  Metal4  856.800
cmd_addr[16]      input      south  Metal2  857.280
cmd_addr[17]      input      south  Metal4  857.760
cmd_first[1]      input      south  Metal2  858.240
cmd_last[1]       input      south  Metal4  858.720
cmd_op[3]         input      south  Metal2  859.200
cmd_op[4]         input      south  Metal4  859.680
cmd_op[5]         input      south  Metal2  860.160
cmd_pack[2]       input      south  Metal4  860.640
cmd_pack[3]       input      south  Metal2  861.120
cmd_pad[1]        input      south  Metal4  861.600
cmd_sel[2]        input      south  Metal2  862.080
cmd_sel[3]        input      south  Metal4  862.560
cmd_valid[1]      input      south  Metal2  863.040
wgt_data[128]     input      south  Metal4  865.920
wgt_data[129]     input      south  Metal2  866.400
wgt_data[130]     input      south  Metal4  866.880
wgt_data[131]     input      south  Metal2  867.360
wgt_data[132]     input      south  Metal4  867.840
wgt_data[133]     input      south  Metal2  870.240
wgt_data[134]     input      south  Metal4  870.720
wgt_data[135]     input      south  Metal2  871.200
wgt_data[136]     input      south  Metal4  871.680
wgt_data[137]     input      south  Metal2  872.160
wgt_data[138]     input      south  Metal4  872.640
wgt_data[139]     input      south  Metal2  873.120
wgt_data[140]     input      south  Metal4  873.600
wgt_data[141]     input      south  Metal2  874.080
wgt_data[142]     input      south  Metal4  874.560
wgt_data[143]     input      south  Metal2  875.040
wgt_data[144]     input      south  Metal4  875.520
wgt_data[145]     input      south  Metal2  876.000
wgt_data[146]     input      south  Metal4  876.480
wgt_data[147]     input      south  Metal2  876.960
wgt_data[148]     input      south  Metal4  877.440
wgt_data[149]     input      south  Metal2  877.920
wgt_data[150]     input      south  Metal4  878.400
wgt_data[151]     input      south  Metal2  878.880
wgt_data[152]     input      south  Metal4  879.360
wgt_data[153]     input      south  Metal2  879.840
wgt_data[154]     input      south  Metal4  880.320
wgt_data[155]     input      south  Metal2  880.800
wgt_data[156]     input      south  Metal4  881.280
wgt_data[157]     input      south  Metal2  881.760
wgt_data[158]     input      south  Metal4  882.240
wgt_data[159]     input      south  Metal2  882.720
wgt_data[160]     input      south  Metal4  883.200
wgt_data[161]     input      south  Metal2  883.680
wgt_data[162]     input      south  Metal4  884.160
wgt_data[163]     input      south  Metal2  884.640
wgt_data[164]     input      south  Metal4  885.120
wgt_data[165]     input      south  Metal2  885.600
wgt_data[166]     input      south  Metal4  886.080
wgt_data[167]     input      south  Metal2  886.560
wgt_data[168]     input      south  Metal4  887.040
wgt_data[169]     input      south  Metal2  887.520
wgt_data[170]     input      south  Metal4  888.000
wgt_data[171]     input      south  Metal2  888.480
wgt_data[172]     input      south  Metal4  888.960
wgt_data[173]     input      south  Metal2  889.440
wgt_data[174]     input      south  Metal4  889.920
wgt_data[175]     input      south  Metal2  890.400
wgt_data[176]     input      south  Metal4  890.880
wgt_data[177]     input      south  Metal2  891.360
wgt_data[178]     input      south  Metal4  891.840
wgt_data[179]     input      south  Metal2  892.320
wgt_data[180]     input      south  Metal4  892.800
wgt_data[181]     input      south  Metal2  893.280
wgt_data[182]     input      south  Metal4  895.680
wgt_data[183]     input      south  Metal2  896.160
wgt_data[184]     input      south  Metal4  896.640
wgt_data[185]     input      south  Metal2  897.120
wgt_data[186]     input      south  Metal4  897.600
wgt_data[187]     input      south  Metal2  898.080
wgt_data[188]     input      south  Metal4  898.560
wgt_data[189]     input      south  Metal2  899.040
wgt_data[190]     input      south  Metal4  899.520
wgt_data[191]     input      south  Metal2  900.000
wgt_data[192]     input      south  Metal4  900.480
wgt_data[193]     input      south  Metal2  900.960
wgt_data[194]     input      south  Metal4  901.440
wgt_data[195]     input      south  Metal2  901.920
wgt_data[196]     input      south  Metal4  902.400
wgt_data[197]     input      south  Metal2  902.880
wgt_data[198]     input      south  Metal4  903.360
wgt_data[199]     input      south  Metal2  903.840
wgt_data[200]     input      south  Metal4  904.320
wgt_data[201]     input      south  Metal2  904.800
wgt_data[202]     input      south  Metal4  905.280
wgt_data[203]     input      south  Metal2  905.760
wgt_data[204]     input      south  Metal4  906.240
wgt_data[205]     input      south  Metal2  906.720
wgt_data[206]     input      south  Metal4  907.200
wgt_data[207]     input      south  Metal2  907.680
wgt_data[208]     input      south  Metal4  908.160
wgt_data[209]     input      south  Metal2  908.640
wgt_data[210]     input      south  Metal4  909.120
wgt_data[211]     input      south  Metal2  909.600
wgt_data[212]     input      south  Metal4  910.080
wgt_data[213]     input      south  Metal2  910.560
wgt_data[214]     input      south  Metal4  911.040
wgt_data[215]     input      south  Metal2  911.520
wgt_data[216]     input      south  Metal4  912.000
wgt_data[217]     input      south  Metal2  912.480
wgt_data[218]     input      south  Metal4  912.960
wgt_data[219]     input      south  Metal2  913.440
wgt_data[220]     input      south  Metal4  913.920
wgt_data[221]     input      south  Metal2  914.400
wgt_data[222]     input      south  Metal4  914.880
wgt_data[223]     input      south  Metal2  915.360
wgt_data[224]     input      south  Metal4  915.840
wgt_data[225]     input      south  Metal2  916.320
wgt_data[226]     input      south  Metal4  916.800
wgt_data[227]     input      south  Metal2  917.280
wgt_data[228]     input      south  Metal4  917.760
wgt_data[229]     input      south  Metal2  918.240
wgt_data[230]     input      south  Metal4  918.720
wgt_data[231]     input      south  Metal2  920.640
wgt_data[232]     input      south  Metal4  921.120
wgt_data[233]     input      south  Metal2  921.600
wgt_data[234]     input      south  Metal4  922.080
wgt_data[235]     input      south  Metal2  922.560
wgt_data[236]     input      south  Metal4  923.040
wgt_data[237]     input      south  Metal2  923.520
wgt_data[238]     input      south  Metal4  924.000
wgt_data[239]     input      south  Metal2  924.480
wgt_data[240]     input      south  Metal4  924.960
wgt_data[241]     input      south  Metal2  925.440
wgt_data[242]     input      south  Metal4  925.920
wgt_data[243]     input      south  Metal2  926.400
wgt_data[244]     input      south  Metal4  926.880
wgt_data[245]     input      south  Metal2  927.360
wgt_data[246]     input      south  Metal4  927.840
wgt_data[247]     input      south  Metal2  928.320
wgt_data[248]     input      south  Metal4  928.800
wgt_data[249]     input      south  Metal2  929.280
wgt_data[250]     input      south  Metal4  929.760
wgt_data[251]     input      south  Metal2  930.240
wgt_data[252]     input      south  Metal4  930.720
wgt_data[253]     input      south  Metal2  931.200
wgt_data[254]     input      south  Metal4  931.680
wgt_data[255]     input      south  Metal2  932.160
wgt_valid[1]      input      south  Metal4  932.640
cfg_clear[1]      input      south  Metal2  935.520
cfg_inj_bit[11]   input      south  Metal4  936.000
cfg_inj_bit[12]   input      south  Metal2  936.480
cfg_inj_bit[13]   input      south  Metal4  936.960
cfg_inj_bit[14]   input      south  Metal2  937.440
cfg_inj_bit[15]   input      south  Metal4  937.920
cfg_inj_bit[16]   input      south  Metal2  938.400
cfg_inj_bit[17]   input      south  Metal4  938.880
cfg_inj_bit[18]   input      south  Metal2  939.360
cfg_inj_bit[19]   input      south  Metal4  939.840
cfg_inj_bit[20]   input      south  Metal2  940.320
cfg_inj_bit[21]   input      south  Metal4  940.800
cfg_inj_copy[2]   input      south  Metal2  941.280
cfg_inj_copy[3]   input      south  Metal4  941.760
cfg_inj_part[2]   input      south  Metal2  942.240
cfg_inj_part[3]   input      south  Metal4  942.720
cfg_inj_sram[1]   input      south  Metal2  943.200
cfg_inj_valid[1]  input      south  Metal4  943.680
cfg_relu[1]       input      south  Metal2  946.080
cfg_shift[4]      input      south  Metal4  946.560
cfg_shift[5]      input      south  Metal2  947.040
cfg_shift[6]      input      south  Metal4  947.520
cfg_shift[7]      input      south  Metal2  948.000
cmd_addr[18]      input      south  Metal4  950.880
cmd_addr[19]      input      south  Metal2  951.360
cmd_addr[20]      input      south  Metal4  951.840
cmd_addr[21]      input      south  Metal2  952.320
cmd_addr[22]      input      south  Metal4  952.800
cmd_addr[23]      input      south  Metal2  953.280
cmd_addr[24]      input      south  Metal4  953.760
cmd_addr[25]      input      south  Metal2  954.240
cmd_addr[26]      input      south  Metal4  954.720
cmd_first[2]      input      south  Metal2  955.200
cmd_last[2]       input      south  Metal4  955.680
cmd_op[6]         input      south  Metal2  956.160
cmd_op[7]         input      south  Metal4  956.640
cmd_op[8]         input      south  Metal2  957.120
cmd_pack[4]       input      south  Metal4  957.600
cmd_pack[5]       input      south  Metal2  958.080
cmd_pad[2]        input      south  Metal4  958.560
cmd_sel[4]        input      south  Metal2  959.040
cmd_sel[5]        input      south  Metal4  959.520
cmd_valid[2]      input      south  Metal2  960.000
wgt_data[256]     input      south  Metal4  962.880
wgt_data[257]     input      south  Metal2  963.360
wgt_data[258]     input      south  Metal4  963.840
wgt_data[259]     input      south  Metal2  964.320
wgt_data[260]     input      south  Metal4  964.800
wgt_data[261]     input      south  Metal2  965.280
wgt_data[262]     input      south  Metal4  965.760
wgt_data[263]     input      south  Metal2  966.240
wgt_data[264]     input      south  Metal4  966.720
wgt_data[265]     input      south  Metal2  967.200
wgt_data[266]     input      south  Metal4  967.680
wgt_data[267]     input      south  Metal2  968.160
wgt_data[268]     input      south  Metal4  968.640
wgt_data[269]     input      south  Metal2  971.520
wgt_data[270]     input      south  Metal4  972.000
wgt_data[271]     input      south  Metal2  972.480
wgt_data[272]     input      south  Metal4  972.960
wgt_data[273]     input      south  Metal2  973.440
wgt_data[274]     input      south  Metal4  973.920
wgt_data[275]     input      south  Metal2  974.400
wgt_data[276]     input      south  Metal4  974.880
wgt_data[277]     input      south  Metal2  975.360
wgt_data[278]     input      south  Metal4  975.840
wgt_data[279]     input      south  Metal2  976.320
wgt_data[280]     input      south  Metal4  976.800
wgt_data[281]     input      south  Metal2  977.280
wgt_data[282]     input      south  Metal4  977.760
wgt_data[283]     input      south  Metal2  978.240
wgt_data[284]     input      south  Metal4  978.720
wgt_data[285]     input      south  Metal2  979.200
wgt_data[286]     input      south  Metal4  979.680
wgt_data[287]     input      south  Metal2  980.160
wgt_data[288]     input      south  Metal4  980.640
wgt_data[289]     input      south  Metal2  981.120
wgt_data[290]     input      south  Metal4  981.600
wgt_data[291]     input      south  Metal2  982.080
wgt_data[292]     input      south  Metal4  982.560
wgt_data[293]     input      south  Metal2  983.040
wgt_data[294]     input      south  Metal4  983.520
wgt_data[295]     input      south  Metal2  984.000
wgt_data[296]     input      south  Metal4  984.480
wgt_data[297]     input      south  Metal2  984.960
wgt_data[298]     input      south  Metal4  985.440
wgt_data[299]     input      south  Metal2  985.920
wgt_data[300]     input      south  Metal4  986.400
wgt_data[301]     input      south  Metal2  986.880
wgt_data[302]     input      south  Metal4  987.360
wgt_data[303]     input      south  Metal2  987.840
wgt_data[304]     input      south  Metal4  988.320
wgt_data[305]     input      south  Metal2  988.800
wgt_data[306]     input      south  Metal4  989.280
wgt_data[307]     input      south  Metal2  989.760
wgt_data[308]     input      south  Metal4  990.240
wgt_data[309]     input      south  Metal2  990.720
wgt_data[310]     input      south  Metal4  991.200
wgt_data[311]     input      south  Metal2  991.680
wgt_data[312]     input      south  Metal4  992.160
wgt_data[313]     input      south  Metal2  992.640
wgt_data[314]     input      south  Metal4  993.120
wgt_data[315]     input      south  Metal2  993.600
wgt_data[316]     input      south  Metal4  994.080
wgt_data[317]     input      south  Metal2  996.480
wgt_data[318]     input      south  Metal4  996.960
wgt_data[319]     input      south  Metal2  997.440
wgt_data[320]     input      south  Metal4  997.920
wgt_data[321]     input      south  Metal2  998.400
wgt_data[322]     input      south  Metal4  998.880
wgt_data[323]     input      south  Metal2  999.360
wgt_data[324]     input      south  Metal4  999.840
wgt_data[325]     input      south  Metal2  1000.320
wgt_data[326]     input      south  Metal4  1000.800
wgt_data[327]     input      south  Metal2  1001.280
wgt_data[328]     input      south  Metal4  1001.760
wgt_data[329]     input      south  Metal2  1002.240
wgt_data[330]     input      south  Metal4  1002.720
wgt_data[331]     input      south  Metal2  1003.200
wgt_data[332]     input      south  Metal4  1003.680
wgt_data[333]     input      south  Metal2  1004.160
wgt_data[334]     input      south  Metal4  1004.640
wgt_data[335]     input      south  Metal2  1005.120
wgt_data[336]     input      south  Metal4  1005.600
wgt_data[337]     input      south  Metal2  1006.080
wgt_data[338]     input      south  Metal4  1006.560
wgt_data[339]     input      south  Metal2  1007.040
wgt_data[340]     input      south  Metal4  1007.520
wgt_data[341]     input      south  Metal2  1008.000
wgt_data[342]     input      south  Metal4  1008.480
wgt_data[343]     input      south  Metal2  1008.960
wgt_data[344]     input      south  Metal4  1009.440
wgt_data[345]     input      south  Metal2  1009.920
wgt_data[346]     input      south  Metal4  1010.400
wgt_data[347]     input      south  Metal2  1010.880
wgt_data[348]     input      south  Metal4  1011.360
wgt_data[349]     input      south  Metal2  1011.840
wgt_data[350]     input      south  Metal4  1012.320
wgt_data[351]     input      south  Metal2  1012.800
wgt_data[352]     input      south  Metal4  1013.280
wgt_data[353]     input      south  Metal2  1013.760
wgt_data[354]     input      south  Metal4  1014.240
wgt_data[355]     input      south  Metal2  1014.720
wgt_data[356]     input      south  Metal4  1015.200
wgt_data[357]     input      south  Metal2  1015.680
wgt_data[358]     input      south  Metal4  1016.160
wgt_data[359]     input      south  Metal2  1016.640
wgt_data[360]     input      south  Metal4  1017.120
wgt_data[361]     input      south  Metal2  1017.600
wgt_data[362]     input      south  Metal4  1018.080
wgt_data[363]     input      south  Metal2  1018.560
wgt_data[364]     input      south  Metal4  1019.040
wgt_data[365]     input      south  Metal2  1021.440
wgt_data[366]     input      south  Metal4  1021.920
wgt_data[367]     input      south  Metal2  1022.400
wgt_data[368]     input      south  Metal4  1022.880
wgt_data[369]     input      south  Metal2  1023.360
wgt_data[370]     input      south  Metal4  1023.840
wgt_data[371]     input      south  Metal2  1024.320
wgt_data[372]     input      south  Metal4  1024.800
wgt_data[373]     input      south  Metal2  1025.280
wgt_data[374]     input      south  Metal4  1025.760
wgt_data[375]     input      south  Metal2  1026.240
wgt_data[376]     input      south  Metal4  1026.720
wgt_data[377]     input      south  Metal2  1027.200
wgt_data[378]     input      south  Metal4  1027.680
wgt_data[379]     input      south  Metal2  1028.160
wgt_data[380]     input      south  Metal4  1028.640
wgt_data[381]     input      south  Metal2  1029.120
wgt_data[382]     input      south  Metal4  1029.600
wgt_data[383]     input      south  Metal2  1030.080
wgt_valid[2]      input      south  Metal4  1030.560
cfg_clear[2]      input      south  Metal2  1033.440
cfg_inj_bit[22]   input      south  Metal4  1033.920
cfg_inj_bit[23]   input      south  Metal2  1034.400
cfg_inj_bit[24]   input      south  Metal4  1034.880
cfg_inj_bit[25]   input      south  Metal2  1035.360
cfg_inj_bit[26]   input      south  Metal4  1035.840
cfg_inj_bit[27]   input      south  Metal2  1036.320
cfg_inj_bit[28]   input      south  Metal4  1036.800
cfg_inj_bit[29]   input      south  Metal2  1037.280
cfg_inj_bit[30]   input      south  Metal4  1037.760
cfg_inj_bit[31]   input      south  Metal2  1038.240
cfg_inj_bit[32]   input      south  Metal4  1038.720
cfg_inj_copy[4]   input      south  Metal2  1039.200
cfg_inj_copy[5]   input      south  Metal4  1039.680
cfg_inj_part[4]   input      south  Metal2  1040.160
cfg_inj_part[5]   input      south  Metal4  1040.640
cfg_inj_sram[2]   input      south  Metal2  1041.120
cfg_inj_valid[2]  input      south  Metal4  1041.600
cfg_relu[2]       input      south  Metal2  1042.080
cfg_shift[8]      input      south  Metal4  1042.560
cfg_shift[9]      input      south  Metal2  1043.040
cfg_shift[10]     input      south  Metal4  1043.520
cfg_shift[11]     input      south  Metal2  1044.000
scan_out[0]       output     south  Metal4  1046.880
scan_out[1]       output     south  Metal2  1047.360
scan_out[2]       output     south  Metal4  1047.840
scan_out[3]       output     south  Metal2  1048.320
scan_out[4]       output     south  Metal4  1048.800
scan_out[5]       output     south  Metal2  1049.280
scan_out[6]       output     south  Metal4  1049.760
scan_out[7]       output     south  Metal2  1050.240
scan_in[0]        input      south  Metal4  1053.120
scan_in[1]        input      south  Metal2  1053.600
scan_in[2]        input      south  Metal4  1054.080
scan_in[3]        input      south  Metal2  1054.560
scan_in[4]        input      south  Metal4  1055.040
scan_in[5]        input      south  Metal2  1055.520
scan_in[6]        input      south  Metal4  1056.000
scan_in[7]        input      south  Metal2  1056.480
scan_en           input      south  Metal4  1059.360
test_mode         input      south  Metal2  1062.240
part_index[0]     input      south  Metal4  1065.120
part_index[1]     input      south  Metal2  1065.600
copy_rst_n[0]     input      south  Metal4  1068.480
copy_rst_n[1]     input      south  Metal2  1068.960
copy_rst_n[2]     input      south  Metal4  1069.440
core_rst_n        input      south  Metal2  1074.240
rd_data[0]        output     south  Metal4  1077.120
rd_data[1]        output     south  Metal2  1077.600
rd_data[2]        output     south  Metal4  1078.080
rd_data[3]        output     south  Metal2  1078.560
rd_data[4]        output     south  Metal4  1079.040
rd_data[5]        output     south  Metal2  1079.520
rd_data[6]        output     south  Metal4  1080.000
rd_data[7]        output     south  Metal2  1080.480
rd_data[8]        output     south  Metal4  1080.960
rd_data[9]        output     south  Metal2  1081.440
rd_data[10]       output     south  Metal4  1081.920
rd_data[11]       output     south  Metal2  1082.400
rd_data[12]       output     south  Metal4  1082.880
rd_data[13]       output     south  Metal2  1083.360
rd_data[14]       output     south  Metal4  1083.840
rd_data[15]       output     south  Metal2  1084.320
rd_data[16]       output     south  Metal4  1084.800
rd_data[17]       output     south  Metal2  1085.280
rd_data[18]       output     south  Metal4  1085.760
rd_data[19]       output     south  Metal2  1086.240
rd_data[20]       output     south  Metal4  1086.720
rd_data[21]       output     south  Metal2  1087.200
rd_data[22]       output     south  Metal4  1087.680
rd_data[23]       output     south  Metal2  1088.160
rd_data[24]       output     south  Metal4  1088.640
rd_data[25]       output     south  Metal2  1089.120
rd_data[26]       output     south  Metal4  1089.600
rd_data[27]       output     south  Metal2  1090.080
rd_data[28]       output     south  Metal4  1090.560
rd_data[29]       output     south  Metal2  1091.040
rd_data[30]       output     south  Metal4  1091.520
rd_data[31]       output     south  Metal2  1092.000
rd_parity[0]      output     south  Metal4  1092.480
rd_parity[1]      output     south  Metal2  1092.960
rd_parity[2]      output     south  Metal4  1093.440
rd_parity[3]      output     south  Metal2  1093.920
rd_valid          output     south  Metal4  1094.400
st_count[0]       output     south  Metal2  1097.280
st_count[1]       output     south  Metal4  1097.760
st_count[2]       output     south  Metal2  1098.240
st_count[3]       output     south  Metal4  1098.720
st_count[4]       output     south  Metal2  1099.200
st_count[5]       output     south  Metal4  1099.680
st_count[6]       output     south  Metal2  1100.160
st_count[7]       output     south  Metal4  1100.640
st_count[8]       output     south  Metal2  1101.120
st_count[9]       output     south  Metal4  1101.600
st_count[10]      output     south  Metal2  1102.080
st_count[11]      output     south  Metal4  1102.560
st_count[12]      output     south  Metal2  1103.040
st_count[13]      output     south  Metal4  1103.520
st_count[14]      output     south  Metal2  1104.000
st_count[15]      output     south  Metal4  1104.480
st_count[16]      output     south  Metal2  1104.960
st_count[17]      output     south  Metal4  1105.440
st_count[18]      output     south  Metal2  1105.920
st_count[19]      output     south  Metal4  1106.400
st_count[20]      output     south  Metal2  1106.880
st_count[21]      output     south  Metal4  1107.360
st_count[22]      output     south  Metal2  1107.840
st_count[23]      output     south  Metal4  1108.320
st_first[0]       output     south  Metal2  1108.800
st_first[1]       output     south  Metal4  1109.280
st_first[2]       output     south  Metal2  1109.760
st_first[3]       output     south  Metal4  1110.240
st_first[4]       output     south  Metal2  1110.720
st_first[5]       output     south  Metal4  1111.200
st_first[6]       output     south  Metal2  1111.680
st_first[7]       output     south  Metal4  1112.160
st_first[8]       output     south  Metal2  1112.640
st_first[9]       output     south  Metal4  1113.120
st_first[10]      output     south  Metal2  1113.600
st_first[11]      output     south  Metal4  1114.080
st_first[12]      output     south  Metal2  1114.560
st_first[13]      output     south  Metal4  1115.040
st_first[14]      output     south  Metal2  1115.520
st_flag[0]        output     south  Metal4  1116.000
st_flag[1]        output     south  Metal2  1116.480
st_flag[2]        output     south  Metal4  1116.960
st_uncorr[0]      output     south  Metal2  1117.440
st_uncorr[1]      output     south  Metal4  1117.920
st_uncorr[2]      output     south  Metal2  1118.400
st_wrap[0]        output     south  Metal4  1118.880
st_wrap[1]        output     south  Metal2  1119.360
st_wrap[2]        output     south  Metal4  1119.840
core_clk          input      south  Metal4  1123.200
================  =========  =====  ======  =============

.. pin table conv_partition end
