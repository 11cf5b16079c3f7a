==============================================
2026-12-25: first placement of both levels
==============================================

Both levels were synthesized at full size from the first complete RTL and
placed at 120 MHz. The partition ran from commit 373f412 and the top from
ebfb26f, with the partition's placed abstract (LEF and one Liberty view per
corner, each written in a session of its own). All figures here are from
placement with ideal clocks and placement parasitics, so they are estimates.

Sizes
=====

.. list-table::
   :header-rows: 1

   * - item
     - synthesized
     - plan
   * - one ``mac_copy`` with its SRAM
     - 6,385 cells
     - about 5,500
   * - partition
     - 19,468 cells, 1,418 registers
     - 17,000
   * - top's own logic
     - 21,072 cells with the decoders kept apart
     - 12,000

``LANES`` stays at 4. At 3 the partition would come nearer to 17,000 cells
(about 900 cells a lane per copy, so about 16,800), but the block would
retire 12 MACs a cycle, below the specification's goal of 15.5 that the
locked limits hold. 6 would need another weight word packing and more than
the ceiling's room at the top. The top is above its plan because the three
sequencers (about 6,400 cells), the configuration voters and the three
decoders of each store are larger than estimated; it stays under its
ceiling of 24,000.

Partition
=========

Outline 1184.16 x 786.24 um (52 rows of 15.12 um, width two strap offsets
plus 23 pitches of 50.4 um), 52.25% utilization at the floorplan.

::

   worst setup slack      0.835 ns
   total negative slack   0.000 ns
   worst hold slack       0.062 ns (ideal clocks)
   utilization            56.9% of the core, cells and macros as placed
   routing estimate       no overflow

The worst endpoints are the SRAM read registers (``read_q``), whose paths
start at the macro's 6.5 ns clock-to-output.

Top
===

Die 2393.76 x 2177.28 um: two partition widths and a 25.44 um channel, two
partition heights and a 604.8 um spine. The channel is wider than the
plan's 20 um because the east partitions must start a whole number of
50.4 um strap pitches from the west ones (1209.6 um = 24 pitches); 25.44 um
is the first such channel of at least 20 um and stays under the limit of
30 um. The 512x16 check macro sits at the west end beside the lower line
buffer: at the east end it blocked the mouth of the weight store strip,
where global routing needed 321% of capacity.

::

   worst setup slack      0.645 ns
   worst to core_clk      0.645 ns at u_result_stream.g_set[2].copy_q[6]
   worst to pix_clk       5.572 ns
   worst to fab_clk       6.229 ns at hresp
   worst hold slack       -0.535 ns (ideal clocks)
   global route Total     38.93% used, overflow 0

The worst core paths are the result FIFO's voted pointer loop and the line
buffer macro to its read register. Hold misses are at the weight macros'
``A_DIN`` inputs and are repaired after the clock tree.

Found and fixed
===============

* With the SEC-DED decoders flattened, synthesis shared their syndrome
  trees, so one gate fed all three sets. Their hierarchy is now kept, for
  1,552 more cells.

Open
====

* The three voted copies of the result FIFO's pointers stay in the common
  region next to the FIFO, about 4 um apart: in the set bands the 3.3 ns
  budget of ``res_data`` failed by 1.25 ns. One particle could upset two of
  them.
* No clock tree, routing, hold repair, shift mode or fast corner yet.

Pictures: ``runs/conv_partition_placed.png``, ``runs/conv_engine_placed.png``.
