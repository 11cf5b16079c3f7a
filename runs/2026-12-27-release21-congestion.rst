==================================================
2026-12-27: congestion at the check SRAM's corner
==================================================

The top's global route leaves no gcell edge short of tracks, but 3,201
tracks over the capacity that the layer adjustments leave (release 2.0),
and the worst gcells lie at the north-east corner of the weight store's
check SRAM, where band 2 starts. This record names the nets that crowd
them and the floorplan changes that would relieve them. No layout was run
for it. The final top of release 2.1 was read later in the same way (The
final top of release 2.1, below).

Two global-route databases were read, each with the congestion report
that its last global route wrote:

* release 2.0's top, ``8_route_global.odb`` of the fresh clone of 15b7fae
  (2,322 edges, 3,201 tracks over, up to 144% near (676.8, 936.0) um);
* the first release 2.1 top run, with the gated partitions and release
  2.0's top RTL (2,386 edges, 3,211 tracks over, up to 141% near
  (676.8, 950.4) um). Its commit was not recorded with the database.

.. code-block:: text

   release 2.0  [INFO GRT-9010] 2322 gcell edges exceed the adjusted capacity by 3201 tracks; all have free tracks.
   release 2.1  [INFO GRT-9010] 2386 gcell edges exceed the adjusted capacity by 3211 tracks; all have free tracks.

Method
======

``make LEVEL=conv_engine congestion_nets`` (``flow/congestion_nets.tcl``,
commit 89c606a) reads a database and its report. The report lists the
nets of each congested gcell but no layer, so the layer comes from the
global route guides in the database: a net counts once on each layer of
the entry's direction whose guide covers the gcell. Each net is followed
back through buffers, inverters and delay cells to its root and the
register, port or macro that drives it (for an unnamed gate, the registers
of its input cone), and forward to the regions of its loads. Scan data
pins are left out of the loads. We ran it four times::

    make LEVEL=conv_engine congestion_nets CONGESTION_DB=<run>/8_route_global.odb \
        CONGESTION_REPORT=<run>/route_congestion.rpt [CONGESTION_BOX="640 920 730 1000"]

once with the 20 worst gcells and once with every reported gcell in the
box 640 to 730 um by 920 to 1000 um, for each database. Every net of the
selected entries had a guide of the entry's direction there.

The worst spot
==============

In each run, 16 of the 20 worst gcells lie in x 655 to 720 um and y 950
to 993 um, all of them vertical. The check SRAM ends at x 653.44 um and
y 962.46 um. Its obstructions cover Metal1 to Metal3 whole, and its supply
pins and obstructions take most of Metal4, so a vertical wire passes it
only east of x 653. The other worst gcells are two or three horizontal
ones over the SRAM's north edge at x 648 um and one or two in the middle of
the spine.

.. list-table::
   :header-rows: 1

   * - gcell (um)
     - direction
     - capacity
     - usage, release 2.0
     - usage, release 2.1
   * - 676.8 to 684.0, 957.6 to 964.8
     - vertical
     - 26
     - 33
     - 33
   * - 698.4 to 705.6, 957.6 to 964.8
     - vertical
     - 26
     - 33
     - 33
   * - 655.2 to 662.4, 950.4 to 964.8 (two)
     - vertical
     - 25
     - 32
     - 32
   * - 648.0 to 655.2, 964.8 to 979.2 (two)
     - horizontal
     - 24
     - 30
     - 30

The capacity is Metal2 and Metal4 after their adjustments of 0.3 and 0.1.
The columns at x 662.4 and 691.2 um, which hold the Metal4 bars under the
TopMetal1 straps, have 20.

Net groups
==========

Tracks are gcell tracks counted as above. The groups join the script's
rows by source (all three sequencers, all three configuration copies).

.. list-table::
   :header-rows: 1

   * - group
     - 20 worst, 2.0
     - 20 worst, 2.1
     - box, 2.0
     - box, 2.1
     - layers (box, 2.1: Metal2, 3, 4, 5)
   * - sequencer state ``u_seq<k>/state_q`` to the voters of all three sets
     - 263 (39%)
     - 255 (39%)
     - 1,379 (40%)
     - 1,354 (43%)
     - 419, 205, 586, 144
   * - configuration copies ``u_reg_file.g_set[k].copy_q`` to the voters of all three sets
     - 162 (24%)
     - 192 (29%)
     - 714 (21%)
     - 715 (23%)
     - 271, 96, 276, 72
   * - register port write gates (``u_register_handshake`` address, data, valid) to the copies
     - 64 (10%)
     - 50 (8%)
     - 269 (8%)
     - 253 (8%)
     - 98, 33, 105, 17
   * - line writer ``buffer_length``, ``buffer_line``, ``buffer_full`` to all three sets
     - 51 (8%)
     - 63 (10%)
     - 288 (8%)
     - 293 (9%)
     - 117, 46, 96, 34
   * - broadcast registers to the four partitions
     - 44 (7%)
     - 40 (6%)
     - 230 (7%)
     - 152 (5%)
     - 39, 40, 34, 39
   * - set 2 voter outputs (``u_seq2/u_voter``, ``u_reg_file.g_set[2].u_voter``)
     - 17 (3%)
     - 21 (3%)
     - 172 (5%)
     - 147 (5%)
     - 57, 20, 61, 9
   * - set 2 tile loader address to the line buffers
     - 26 (4%)
     - 12 (2%)
     - 107 (3%)
     - 70 (2%)
     - 27, 10, 31, 2
   * - ``scan_en``, clock nets, weight store and others
     - 39 (6%)
     - 22 (3%)
     - 311 (9%)
     - 131 (4%)
     - 27, 48, 34, 22
   * - all
     - 666
     - 655
     - 3,470
     - 3,115
     - 1,055, 498, 1,223, 339

The two runs agree: the gated partitions do not change the top's worst
spot. The clock nets take 1% of it. At the 20 worst gcells the tracks
split about evenly between Metal2 (267 and 281) and Metal4 (308 and 311).

Cause
=====

The script's extents place the sources of the nets that reach the box as
follows (release 2.1, um):

.. list-table::
   :header-rows: 1

   * - cells
     - region
     - x
     - y
   * - sequencer 0 state
     - band 0
     - 445 to 678
     - 1,323 to 1,448
   * - sequencer 1 state
     - band 1
     - 447 to 681
     - 1,074 to 1,263
   * - sequencer 2 state
     - band 2
     - 691 to 927
     - 779 to 937
   * - set 2 voters (sequencer and configuration)
     - band 2
     - 664 to 721
     - 919 to 1,028
   * - configuration copies of sets 0 and 1
     - bands 0 and 1
     - 427 to 660
     - 1,085 to 1,334
   * - configuration copies of set 2
     - band 2
     - 664 to 699
     - 820 to 960
   * - line writer state
     - common, over the check SRAM and the strip above band 2
     - 443 to 574
     - 1,002 to 1,066
   * - set 2 tile loader address registers
     - band 2
     - 664 to 752
     - 779 to 798

Each sequencer's state and each set's configuration copy is read by the
voters of all three sets. The sequencers sit at the west ends of their
bands, next to the line writer, whose state every set reads.
Bands 0 and 1 start at x 426.72 um, but band 2 starts at 663.84 um, east
of the check SRAM, so set 2's west end lies in the pocket between the
SRAM's east edge and the rest of the band. Every vote and copy net from
sets 0 and 1 down to set 2's voters, and back up from sequencer 2 and the
set 2 copies, has to pass below y 962 um east of x 653 um. The line
writer and the register port's write gates sit in the rows over the SRAM
and in the strips between the bands, and their nets into set 2 take the same
columns. So do the set 2 tile loader's address nets, which turn round the
corner on their way to the line buffers at x 420 um.

The soft blockage of 120 by 120 um north-east of the corner keeps global
placement out of that square, but it adds no tracks. The nets that
cross it are the ones above, and the set 2 voters still stand at its
south-west edge (x 664 to 721 um, y 919 to 1,028 um).

The final top of release 2.1
============================

The released top keeps release 2.0's RTL and floorplan. Its leaves are
sized to their load and its root target is 4.39 ns (layout inputs at
f4ce8d9). Global route ended with no gcell edge short of tracks and 3,460
tracks over the adjusted capacity, up from 2,637 after its first pass:

.. code-block:: text

   [INFO GRT-9010] 1960 gcell edges exceed the adjusted capacity by 2637 tracks; all have free tracks.
   [INFO GRT-9010] 2463 gcell edges exceed the adjusted capacity by 3460 tracks; all have free tracks.
   [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill, up to 145% near (676.8, 936.0) um.

``make LEVEL=conv_engine congestion_nets`` read the layout's
``8_route_global.odb`` and ``route_congestion.rpt`` for the 20 worst
gcells. We ran it once more with the box 640 to 730 um by 920 to 1000 um
(119 reported gcells), from a second work tree on the same files. Every
net of the selected entries had a guide of the entry's direction there.

The worst gcells
----------------

Nineteen of the 20 worst gcells are vertical. They fall in four places:

.. list-table::
   :header-rows: 1

   * - place (um)
     - gcells
     - direction
     - capacity
     - usage
   * - the pocket east of the check SRAM's corner, x 655 to 691, y 950 to 972
     - 8
     - vertical
     - 25 and 26
     - 31 to 33
   * - band 2's north edge and the strip above it up to band 1, x 677 to
       713, y 1044 to 1080
     - 10
     - vertical
     - 25 and 26
     - 32 and 33
   * - over the check SRAM's rows, x 648, y 1008
     - 1
     - horizontal
     - 25
     - 31
   * - the strip between bands 1 and 0, x 871, y 1289
     - 1
     - vertical
     - 25
     - 32

The pocket's gcells carry what they carried in the first two runs (33
tracks at x 676.8 um, 32 at x 655.2 um). The new cluster lies straight
north of the pocket, where the vote nets between band 2's west end and
band 1 leave band 2.

Summed by region from the two congestion reports, the release's 259
tracks over release 2.0 sit in band 1 (801 to 1,228 tracks) and in the
strip between bands 2 and 1 (248 to 327). Band 0 came down from 855 to
670, band 2 from 1,106 to 1,040, and the box at the pocket from 454 to 404.

Net groups
----------

The groups are those of the first two runs, with ``scan_en`` in a row of
its own.

.. list-table::
   :header-rows: 1

   * - group
     - 20 worst
     - box
     - layers (box: Metal2, 3, 4, 5)
   * - sequencer state ``u_seq<k>/state_q`` to the voters of all three sets
     - 286 (43%)
     - 1,259 (40%)
     - 499, 191, 418, 151
   * - configuration copies ``u_reg_file.g_set[k].copy_q`` to the voters of all three sets
     - 136 (20%)
     - 680 (21%)
     - 188, 84, 345, 63
   * - register port write gates (``u_register_handshake`` address, data, valid) to the copies
     - 65 (10%)
     - 285 (9%)
     - 76, 26, 165, 18
   * - ``scan_en`` to the four partitions
     - 42 (6%)
     - 111 (4%)
     - 12, 28, 67, 4
   * - line writer ``buffer_length``, ``buffer_line``, ``buffer_full`` to all three sets
     - 34 (5%)
     - 219 (7%)
     - 100, 20, 68, 31
   * - broadcast registers to the four partitions
     - 36 (5%)
     - 161 (5%)
     - 47, 41, 61, 12
   * - set 2 voter outputs (``u_seq2/u_voter``, ``u_reg_file.g_set[2].u_voter``)
     - 7 (1%)
     - 154 (5%)
     - 64, 29, 49, 12
   * - set 2 tile loader address to the line buffers
     - 15 (2%)
     - 81 (3%)
     - 58, 0, 23, 0
   * - clock nets, resets, scan inputs, weight store and others
     - 43 (6%)
     - 218 (7%)
     - 28, 39, 103, 48
   * - all
     - 664
     - 3,168
     - 1,072, 458, 1,299, 339

The sequencer state and the configuration copies take 64% of the tracks
at the 20 worst gcells and 61% in the box, as in the first two runs (61
to 68%). The cause is the one above. Every sequencer's state and every
set's configuration copy is read by the voters of all three sets, and the
nets between sets 0 and 1 and set 2's west end pass the pocket and the
strip over it in the 60 um east of the check SRAM's corner. The register
port's write gates and ``scan_en`` come next. At the 20 worst gcells the
tracks again split about evenly between Metal2 (291) and Metal4 (342).

What release 2.1 does about it
------------------------------

Nothing new. The top keeps release 2.0's floorplan. The floorplan script
is unchanged since release 2.0, and of the top's settings only the root
target changed. With the top's RTL ungated, the bands hold release 2.0's
cells (5,645, 5,662 and 5,748 cells at 48.4%, 48.5% and 48.0%, against
5,630, 5,643 and 5,736 at 48.3%, 48.4% and 47.9%). The top's clock gates
that were tried made the route worse ("2026-12-27: release 2.1, workload
power", Global route). The proposals below stand for a later release.

Proposed changes
================

Ranked by the share of the crowd that each one removes against its cost.
None has been run.

#. **Give set 2 the rows over the check SRAM.** Band 2 becomes two boxes,
   the present one and x 426.72 to 663.84 um over the SRAM, from a common
   strip of four rows kept over its pins (for the read registers) up to the
   band's top at 1,050.84 um, about 237 by 64 um (15,200 um2). Set 2's
   west end then lines up with those of sets 0 and 1, and the sequencer
   and copy nets (61 to 68% of the tracks at the spot) can run north
   across 237 um of rows instead of the 60 um east of the corner. The line
   writer moves to the strip between the line buffers, where the plan
   places it, and the corner blockage is dropped or moved. Cost: the band
   rows are shared out again (the bands would stand at about 47% in
   place of 47.9 to 48.4%), the region, report and floorplan check code
   learn an L-shaped band, and the line writer's nets to sets 0 and 1 grow
   by up to 200 um. One floorplan-to-route run of the top.
#. **A partial placement blockage in the pocket.** A blockage of about
   30% density over x 663.84 to 780 um and y 860 to 962 um, in place of or
   beside the soft one, keeps the set 2 voters and sequencer from
   gathering at the SRAM's edge, so that the vertical ends of the vote
   nets spread over more columns. Padding on the voter cells would do the
   same less directly. Cost: a few lines in the floorplan script and about
   8,000 um2 of band 2 at reduced density, which takes band 2 towards the
   half full that the bands must stay under. It spreads the nets but does
   not shorten them.
#. **Sequencer boxes aligned across the bands.** A box of its own for each
   ``u_seq<k>``, cut from its band like the log boxes, at the same x range
   east of the SRAM (about 680 to 900 um), so the vote nets run straight
   north and south. Cost: sequencers 0 and 1 move about 200 um east of the
   line writer and the line buffers, while the first release 2.1 run
   estimates +0.178 ns of setup slack at global route (release 2.0:
   +0.521 ns). It leaves the configuration copies, a quarter
   of the spot, where they are.
#. **Move the check SRAM into the strip between the line buffers.** All
   three bands would then start at 426.72 um and the pocket would be gone.
   Cost: the SRAM's pin edge and its read registers lie about 250 um
   further from the decoders, and the strip's 343 um height would hold the
   SRAM (191 um) and the pin access of both line buffers. It needs its own
   study of the weight read timing.
#. **Less Metal2 adjustment in the blocked corner.** Inside the soft
   blockage, where few cells need pin access, a Metal2 adjustment of 0.15
   in place of 0.3 adds two tracks to each gcell's counted capacity. Cost:
   one line in the global route script. It changes the count, not the
   wires, and the detailed router meets the same crowd.

Not checked
===========

* No layout was run with any of these changes, and their gains are
  estimates from the groups above.
* The script reads global route guides. Detailed routes were not compared.
* The first release 2.1 database's commit is not recorded with it. The
  final top's layout inputs are those of f4ce8d9.
* The regional sums compare one global route of each release. Global route
  figures vary by several hundred tracks from one netlist to the next, so
  the shift from bands 0 and 2 to band 1 may not hold in another run.
