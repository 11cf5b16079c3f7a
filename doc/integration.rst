=================
Integration notes
=================

These notes are for the chip team that places the convolution engine
(``conv_engine``). The ports and registers are in ``doc/interface.rst``.

Outline and pins
================

* The block is 2393.76 x 2207.52 um. Its origin and every internal grid
  (rows of 3.78 um, TopMetal1 straps at a pitch of 50.4 um with offset
  12.48 um, Metal5 tracks at 0.42 um with offset 0) are on the chip's
  1.68 um grid, so the block may be placed at any multiple of 1.68 um.
* Camera, register port, clocks, resets, ``scan_en``, ``test_mode`` and
  ``scan_in`` are on the west edge, with ``core_clk`` at the spine's centre
  line. The result stream and ``scan_out`` are on the east edge.
* Signal pins are on Metal3 and Metal5, off the reserved Metal5 tracks. The
  block routes signals on Metal1 to Metal5 only and draws nothing on
  TopMetal2, which belongs to the chip.

Reserved tracks
===============

One Metal5 track in four (every 1.68 um from the block's origin) is left
free across the whole outline for chip routing. The block's own wires,
vias, pins and power shapes keep off those tracks, at both levels.

Power
=====

* Supplies ``VDD`` and ``VSS`` (1.2 V nominal). The block's grid ends in
  TopMetal1 straps; the chip connects them from TopMetal2.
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
  mean core arrival, fast over slow (about 0.43). This is an assumption of
  the hand-off, which holds only where the neighbours' tree scales between
  the corners as the block's does, and the chip team must confirm it.
* ``core_rst_n`` and ``cam_rst_n`` may assert and release asynchronously;
  the block synchronizes their release. ``hresetn`` must be released in step
  with ``hclk``, as AHB-Lite provides. Each reset must be held for at least
  100 ns.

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
     - input delay 7.5 ns, output delay 8 ns
   * - ``res_*`` outputs, ``res_ready``
     - ``core_clk``
     - output delay 3.3 ns, input delay 3.8 ns
   * - scan and all ports in shift
     - the port's clock
     - 25% of the period, driven by ``sg13g2_buf_4`` into 20 fF

Hand-off views
==============

``make handoff`` builds, under ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``conv_engine.gds``
     - the routed block with the four partitions merged in
   * - ``conv_engine.lef``
     - the abstract, with its pin order
   * - ``conv_engine_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views, each written in a session of its own corner
   * - ``conv_engine.v``, ``conv_engine.spef``
     - the top's final netlist and its extracted parasitics
   * - ``conv_partition.v``, ``conv_partition.spef``
     - the same for the partition, which the top instantiates four times
       (``read_spef -path`` for each instance in a flat analysis)
   * - ``conv_engine_func.sdc``, ``conv_engine_shift.sdc``
     - the constraints of each mode

None of them is committed; they are rebuilt from the repository.
