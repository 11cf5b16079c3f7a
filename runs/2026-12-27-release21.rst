=========================================
2026-12-27: release 2.1, workload power
=========================================

Release 2.1 draws less workload power than release 2.0 with the same
function, ports, register map, outline and timing. Each ``mac_copy`` copy
of the partition clocks its holding registers through three new gates
(``u_result_gate``, ``u_control_gate`` and ``u_log.u_gate``). At both
levels the clock tree's leaves are sized to their load, with a slew aim of
150 ps at the slow corner, and the partition's ECO gives a small
trunk-fed leaf the next drive up where its antenna ratio fails. The top
is release 2.0's RTL file for file, and its core root delay target went
from 4.43 to 4.39 ns. Gates at the top were built and taken out again
after trial layouts (Global route, below).

The layout inputs of both levels are those of f4ce8d9. The figures below
come from the record runs of release 2.1, from the layouts' own logs and
from checks that we ran in a second work tree on the same files. Release
2.0's figures come from the sign-off runs and layouts of its fresh clone
(15b7fae, run record "2026-12-27: release 2.0, the top anew") and from its
power record ("2026-12-27: release 2.0 workload power").

The layouts
===========

.. list-table::
   :header-rows: 1

   * - level
     - ``final.def`` MD5
     - ``final.gds`` MD5
     - ECO rounds
   * - ``conv_partition``
     - a7502fcb963046e2...
     - 10592aa6a72895f7...
     - 1
   * - ``conv_engine``
     - e9f0e0b6c4eba99f...
     - a98d492378deac37...
     - 3

A rerun of the partition's layout from the same inputs gave the same
final DEF byte for byte, so its GDS, which is made from the DEF, stood.

The partition's ECO closed in its first round. The antenna report had
flagged one pin, on a two-drive leaf under a long trunk wire
(``clkbuf_leaf_33_core_clk``, ratio 276 against 200), and the round sized
that leaf up instead of adding a diode. The final layout holds no ECO
diode.

The top's ECO took three rounds. The first moved the partitions' clock
entries to eight-drive buffers and trimmed 161 clock cells, which left 29
result stream sinks above their window. The second trimmed 13 more, and
the third changed nothing:

.. code-block:: text

   round 1 eco: result stream sinks after 4.964 to 5.130 ns (653 sinks, 0 below and 29 above the window)
   round 2 eco: result stream sinks after 4.966 to 5.100 ns (653 sinks, 0 below and 0 above the window)
   round 2 eco: top sinks after 4.664 to 4.864 ns (3209 sinks, 0 below and 0 above the window)
   round 3 eco: partition clock entries: no change, +0.000 ns expected, the partitions' mean then -0.038 ns off the middle

Detailed routing of the top took 223 s (release 2.0's fresh clone, 161 s).
Both levels end it with the router's Via4 minimum-cut markers, which its
log counts with the fixed supply wires (20,360 in the partition, 42,760 at
the top). The counts and the marker report are those of release 2.0.
Sign-off's routing check found no violation on the signal nets, and its
DRC no marker (below).

Whole runs
==========

The record runs of release 2.1 were made with ``--record``, the partition
first, in a work tree at 43066d6 with no change but the
``runs/signoff.csv`` that the runs write, and their figures were committed
in that file at 9ac7b22. Their folders are ``record_conv_partition`` and
``record_conv_engine``:

.. code-block:: text

   SIGNOFF PASS conv_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS conv_engine: 30 passed; not applicable: frozen, rebuilt, faults, record

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   figures: synth_cells=23494 die_area_um2=5.2004e+06 cell_area_um2=5.472e+05 wire_length_um=4.0772e+06
            power_mw=70.298 setup_slack_ns=0.26521 hold_slack_ns=0.12324

The top's goals in its ``report.json``:

.. code-block:: text

   pass macs_per_lane : 3.998 (at least 3.875)
   pass die_area_um2 : 5.2004e+06 (at most 5.2004e+06)
   pass power_mw : 70.298 (at most 72.3)

The partition's run gives ``power_mw=11.958``, ``setup_slack_ns=0.69154``
and ``hold_slack_ns=0.06479``. The last checks of the two runs ended 406 s
and 1,093 s after their start.

Power
=====

The power tables come from ``scripts/power_table.py`` on each record run
and on release 2.0's runs. The top's table reads the partition's
``report.json`` from the folder beside its own, so we ran it on links
named ``conv_partition`` and ``conv_engine`` to the two record folders.
Each table's classes add up to the report's ``power_mw``.

By level
--------

.. list-table::
   :header-rows: 1

   * - level
     - release 2.0, mW
     - budget 2.1, mW
     - release 2.1, mW
     - change
   * - partition
     - 13.838
     - 12.0
     - 11.958
     - -13.6%
   * - four partitions
     - 55.354
     - 48.0
     - 47.831
     - -13.6%
   * - top's own cells
     - 25.009
     - 23.0
     - 22.468
     - -10.2%
   * - block
     - 80.363
     - 71.0
     - 70.298
     - -12.5%

The block draws 70.298 mW against the goal of 72.3 mW, 2.0 mW to spare,
and each level is under its budget. The top's own figure is the block's
less four times the partition's run, as sign-off counts it.

By class
--------

Partition:

.. list-table::
   :header-rows: 1

   * - class
     - release 2.0, mW
     - budget 2.1, mW
     - release 2.1, mW
   * - flip-flops
     - 5.706
     - 4.80
     - 4.793
   * - clock gates
     - 0.044
     - 0.06
     - 0.057
   * - clock root and trunk
     - 0.727
     - 0.48
     - 0.467
   * - clock leaves
     - 1.700
     - 1.13
     - 1.121
   * - repair buffers
     - 2.586
     - 2.48
     - 2.479
   * - other logic
     - 2.394
     - 2.37
     - 2.361
   * - SRAM macros
     - 0.681
     - 0.68
     - 0.681
   * - total
     - 13.838
     - 12.00
     - 11.958

The partition's repair and port buffers were read by net on release
2.0's run (run record "2026-12-27: release 2.0 workload power"). Of their
2.586 mW, 1.72 mW lies on nets from a copy's registers to the voters of
the other two copies, which stand in their own bands at least 20 um away,
so each such net takes a fanout or rebuffer cell; 0.32 mW is the 384
``wgt_data`` port buffers, one for each pin as the sign-off's electrical
check asks; the rest is spread thinly (the largest single net, the
``cmd_sel[4]`` port buffered twice, 0.020 mW). None of these groups was
changed in release 2.1: the first is the voting across separated copies,
and the second a rule of the sign-off. The class went to 2.479 mW with
the new netlist and tree alone.

Every class of the partition is within its budget but the SRAM macros,
which draw release 2.0's 0.681 mW against a budget rounded to 0.68 mW.
The clock network
(gates and tree) went from 2.471 to 1.644 mW. The leaves are now mostly
two-drive buffers (106 of 211, 0.719 mW), where release 2.0 had 67
eight-drive and 53 four-drive leaves among 200.

Top's own cells:

.. list-table::
   :header-rows: 1

   * - class
     - release 2.0, mW
     - budget 2.1, mW
     - release 2.1, mW
   * - flip-flops
     - 11.830
     - 11.83
     - 11.716
   * - clock gates
     - 0.368
     - 0.37
     - 0.369
   * - clock root and trunk
     - 1.526
     - 1.53
     - 1.120
   * - clock leaves
     - 4.614
     - 2.60
     - 3.423
   * - clock root delays
     - 0.069
     - 0.07
     - 0.064
   * - partition clock entries and leads
     - 0.139
     - 0.14
     - 0.120
   * - top sink lifts
     - 0.243
     - 0.24
     - 0.586
   * - result stream lifts
     - 1.219
     - 1.22
     - 0.128
   * - clock trims
     - 0.062
     - 0.06
     - 0.107
   * - repair buffers
     - 2.632
     - 2.63
     - 2.515
   * - other logic
     - 1.175
     - 1.18
     - 1.188
   * - SRAM macros
     - 1.133
     - 1.13
     - 1.132
   * - total
     - 25.009
     - 23.00
     - 22.468

The top's clock network went from 8.240 to 5.917 mW, against 6.23 mW for
its classes in the budget. The split by stage moved. The leaves (570
cells, 3.423 mW) are 0.82 mW over their share and the top sink lifts (169
cells, 64 before) 0.35 mW over, while the result stream lifts (212 cells,
153 before) fell from 1.219 to 0.128 mW and the root and trunk from 1.526
to 1.120 mW. The clock trims and the other logic are 0.05 and 0.01 mW over
their shares. The result stream lifts draw less because 193 of the 212
stand behind the clock gates that synthesis gives the result FIFO's entry
registers (``entry_q``), as the flow now places a result lift below the
gate of the registers that it delays, and they stop with those gates. The
other 19 stand on the free tree (a trace of each lift's input up the tree on
the top's ``11_eco.odb``; in release 2.0 the lifts stood ahead of the
gates).

Register groups and holding flops
---------------------------------

In the partition, the groups behind the new gates stop in nearly every
cycle (``clock`` is the clock pin's transition rate against ``core_clk``):

.. list-table::
   :header-rows: 1

   * - group (three copies)
     - flops
     - release 2.0, mW, clock
     - release 2.1, mW, clock
   * - ``u_copy*/result_q``
     - 144
     - 0.618, 1.000
     - 0.019, 0.012
   * - ``u_copy*/config_q``
     - 15
     - 0.078, 1.000
     - 0.008, 0.000
   * - ``u_copy*/u_log.boundary_q``
     - 12
     - 0.062, 1.000
     - 0.001, 0.000
   * - ``u_copy*/control_q`` (ungated)
     - 69
     - 0.464, 1.000
     - 0.460, 1.000
   * - ``u_copy*/cmd_q`` (ungated)
     - 60
     - 0.403, 1.000
     - 0.385, 1.000

The partition's holding flops (clocked in at least 90% of cycles, Q
toggling in under 1% of them) went from 247 flops and 1.160 mW to 49 and
0.264 mW. The 49 are the ungated ``control_q``, ``cmd_q`` and ``wrap_q``
bits and the port registers. At the top, whose RTL is release 2.0's, 1,374
flops still hold (6.980 mW before, 6.880 mW now), the configuration copies
(597 flops, 3.021 mW) and the sequencer state (333 flops, 1.586 mW) the
largest.

Cells
=====

.. list-table::
   :header-rows: 1

   * - count
     - release 2.0
     - release 2.1
   * - partition, synthesized (sign-off's count)
     - 17,386
     - 17,640
   * - partition, as placed
     - 21,774
     - 22,046
   * - top's own, synthesized (sign-off's count)
     - 23,459
     - 23,494
   * - top's own, flat synthesis
     - 23,468
     - 23,503
   * - top's own, as placed
     - 32,563
     - 32,988

The partition grows by 254 cells, the three copies' gates and enables
(``mac_copy`` 17,076 to 17,352, glue 310 to 288, by the synthesis report
of each release). The top's flat synthesis stays 497 cells under the
ceiling of 24,000.

By unit, ``make unit_cells LEVEL=conv_engine`` in the second work tree at
43066d6 gave the table of the specification (Power, Cells) again, 24,010
in all:

.. list-table::
   :header-rows: 1

   * - unit
     - release 2.0
     - release 2.1
   * - ``layer_seq`` (three)
     - 6,693
     - 6,771
   * - ``reg_file``
     - 4,899
     - 4,896
   * - ``broadcast_set`` (three)
     - 2,223
     - 2,223
   * - ``result_stream``
     - 2,069
     - 2,057
   * - glue at the top, ``vote_log`` and ``vote_compare`` included
     - 1,099
     - 1,104
   * - other units
     - 6,959
     - 6,959
   * - total, units kept apart
     - 23,942
     - 24,010

The top's RTL is unchanged, so these differences come from the partition's
new timing views, which change the timing at its ports. The synthesized
netlists of both levels in the second work tree were the same byte for
byte as those of the layouts.

Timing
======

Sign-off, functional mode (``setup_slack`` and ``hold_slack`` figures of
each corner and the slack check's worst paths):

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - release 2.0
     - release 2.1
   * - partition setup, slow
     - +0.669
     - +0.692
   * - partition hold, slow
     - +0.332
     - +0.278
   * - partition setup, fast
     - +3.901
     - +3.971
   * - partition hold, fast
     - +0.087
     - +0.065
   * - top setup, slow
     - +0.174
     - +0.265
   * - top hold, slow
     - +0.297
     - +0.361
   * - top setup, fast
     - +3.196
     - +3.134
   * - top hold, fast
     - +0.089
     - +0.123
   * - flat, setup slow and hold fast
     - +0.143, +0.093
     - +0.212, +0.065
   * - ``res_data`` hold, fast, at the tree's ratio and at 2.213 ns
     - +0.060, +0.057
     - +0.077, +0.041

The top's setup figure is now a recovery path, and its worst setup path
between registers has +0.335 ns:

.. code-block:: text

   pass recovery/func/slow_1p08V_125C : 0.26521 ns (at least 0), u_reset_control.g_core[0].u_core_sync.hold_q$_DFF_PN0_/Q to u_reg_file.ws_count_q[14]$_DFF_PP0_/RESET_B
   pass setup/func/slow_1p08V_125C : 0.33498 ns (at least 0), u_seq1/state_q[128]$_DFF_PN0_/Q to arrive_parity[3]$_DFF_PP0_/D
   pass hold/func/fast_1p32V_m40C : 0.12324 ns (at least 0), u_result_stream.entry_q[8][5]$_DFFE_PP0P_/Q to u_result_stream.entry_q[13][5]$_DFFE_PP0P_/SCD

The partition's hold at the fast corner is the least margin of the block,
+0.065 ns from ``u_copy0/cmd_q[0]`` to copy 1's SRAM address, where release
2.0 had +0.087 ns on copy 0's own SRAM address. Shift mode follows at
+0.065 ns.

Flat timing and the result stream check run in ``make signoff``. Both
take their netlists and parasitics from variables, so we ran ``make
flat_timing`` and ``make result_stream_timing`` in the second work tree on
the layouts' ``final.v`` and ``final.spef`` of both levels:

.. code-block:: text

   mode   corner setup_wns  setup_tns  hold_wns   hold_tns
   func   slow       0.212      0.000     0.281      0.000
   func   fast       3.079      0.000     0.065      0.000
   shift  slow      16.857      0.000     0.281      0.000
   shift  fast      18.534      0.000     0.065      0.000
   pass flat timing
   worst res_data hold: +0.269 ns slow, +0.077 ns fast at 2.177 ns (tree ratio), +0.041 ns fast at 2.213 ns (release 1.0)
   pass result stream timing

Flat timing found 12 drivers without parasitics, where release 2.0 had 4.
The four of release 2.0 are the line buffers' unused data outputs. The
eight new ones are two ``sg13g2_buf_1`` in each partition instance
(``_1790_`` and ``_1791_``) on a branch of the ``scan_en`` tree, whose
outputs have no load.

Worst path of each group
------------------------

``make path_groups`` reads folders named after the levels, so
``PATH_GROUPS_RUNS`` named the folder of links above. Functional mode, the
top against release 2.0 (release 2.0's run record, Worst path of each
group):

.. list-table::
   :header-rows: 1

   * - group
     - setup slow, 2.0 / 2.1 (ns)
     - hold fast, 2.0 / 2.1 (ns)
     - worst setup path of release 2.1 (slow)
     - worst hold path of release 2.1 (fast)
   * - registers
     - +0.174 / +0.335
     - +0.100 / +0.133
     - ``u_seq1/state_q[128]`` to ``arrive_parity[3]``
     - ``u_line_writer.write_address[4]`` to line buffer 0's address
   * - inputs
     - +1.511 / +1.211
     - +0.128 / +0.128
     - ``res_ready`` to ``u_result_stream.g_set[0].copy_q[10]``
     - ``hwdata[5]`` to ``u_ahb_port.request_wdata[5]``
   * - outputs
     - +0.908 / +0.739
     - +0.203 / +0.177
     - ``u_result_stream.g_set[0].copy_q[15]`` to ``res_data[22]``
     - ``u_irq_sync.q`` to ``irq``
   * - crossings
     - +4.434 / +5.403
     - not checked
     - ``u_ahb_port.request_address[3]`` (``fab_clk``) to
       ``u_register_handshake.access_address[3]``
     - none
   * - asynchronous
     - +0.331 / +0.265
     - +0.158 / +0.170
     - ``u_reset_control.g_core[0].u_core_sync.hold_q`` to
       ``u_reg_file.ws_count_q[14]``, recovery
     - ``hresetn`` to ``u_ahb_port.hrdata[1]``, removal
   * - scan
     - +0.322 / +0.365
     - +0.089 / +0.123
     - ``scan_in[32]`` to the scan input of ``u_cam_port.data_q[2]``
     - ``u_result_stream.entry_q[8][5]`` to the scan input of
       ``u_result_stream.entry_q[13][5]``

Partition:

.. list-table::
   :header-rows: 1

   * - group
     - setup slow, 2.0 / 2.1 (ns)
     - hold fast, 2.0 / 2.1 (ns)
     - worst setup path of release 2.1 (slow)
   * - registers
     - +0.669 / +0.692
     - +0.087 / +0.065
     - ``u_copy1/gen_lane[0].u_lane.accumulator_q[0]`` to
       ``u_copy0/gen_lane[0].u_lane.accumulator_q[19]``
   * - inputs
     - +1.142 / +2.140
     - +0.098 / +0.113
     - ``part_index[1]`` to copy 0's SRAM data input
   * - outputs
     - +4.183 / +4.054
     - +0.166 / +0.133
     - ``u_copy1/u_log.flag_q`` to ``st_flag[1]``
   * - asynchronous
     - +1.797 / +1.563
     - +0.125 / +0.111
     - ``copy_rst_n[2]`` to ``u_copy2/read_q[0]``, recovery
   * - scan
     - +3.078 / +3.387
     - +0.104 / +0.104
     - ``u_copy2/read_q[1]`` to ``scan_out[7]``

Both levels passed the check that every group has a path at every corner.

Clock tree
==========

From the ``measure_clock`` logs of each layout (slow corner unless named):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 2.0
     - release 2.1
   * - partition insertion, skew
     - 2.40, 0.25 ns
     - 1.278, 0.144 ns
     - 1.273, 0.190 ns
   * - top insertion
     - 5.10 ns
     - 5.073 ns
     - 5.100 ns
   * - top mean insertion
     - at least 4.60 ns
     - 4.698 ns
     - 4.758 ns
   * - core skew
     - 0.70 ns
     - 0.499 ns
     - 0.537 ns
   * - result stream clock pins
     - 4.95 to 5.10 ns
     - 4.950 to 5.073 ns
     - 4.966 to 5.100 ns
   * - top's own sinks against the partitions' mean
     - 0.15 ns
     - 0.093 ns
     - 0.141 ns
   * - trunk spread
     - 0.10 ns
     - 0.028 ns
     - 0.053 ns

.. code-block:: text

   latest   5.100 ns at u_result_stream.entry_q[0][16]$_DFFE_PP0P_/CLK
   pass insertion 5.100 ns, limit 5.10 ns
   pass result stream sinks 4.966 to 5.100 ns (653 sinks), window 4.95 to 5.10 ns at the slow corner
   pass top sinks within 0.141 ns of the partitions' mean 4.723 ns (3209 sinks, worst u_broadcast2/wgt_data_q[117]$_DFF_PN0_/CLK), limit 0.15 ns

The top's latest sink, a result stream register, lands on the insertion
limit and the window's ceiling at the 1 ps of the report. With 150 ps
leaves the top's sinks spread later at their upper end, which the lower
root target of 4.39 ns was set to absorb (the first such run ended 26 ps
past the window). The typical and fast corners pass with 3.250 and 2.215
ns of insertion.

Layout rules and IR drop
========================

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - trunk wire on Metal1 to Metal3 beyond pin access, partition and top
     - 0, 0 um
     - 0, 0 um
   * - trunk nets, partition and top
     - 76, 822
     - 81, 905
   * - shapes on reserved Metal5 tracks, database and GDS, both levels
     - 0
     - 0
   * - shapes on TopVia2 and TopMetal2, both levels
     - 0
     - 0
   * - padded cells closer than one site, partition
     - 0 of 1,351
     - 0 of 1,360
   * - padded cells closer than one site, top
     - 0 of 4,282
     - 0 of 4,282
   * - IR drop, partition, VDD and VSS
     - 0.101%, 0.087%
     - 0.154%, 0.092%
   * - IR drop, top, VDD and VSS
     - 0.109%, 0.093%
     - 0.090%, 0.102%

The partition's worst VDD drop, 0.154% (1.85 mV), sits at a clock leaf
(``clkbuf_leaf_23_core_clk``), against the partition's share of 1%.
The floorplan and set checks of both levels passed on the layouts, with 24
partition clock gates each clocking one copy and 196 top gates each
clocking one set or only the common part. Sign-off ran the kit deck's 862
rules at both levels with no marker, found no antenna fault, and passed
LVS.

Global route
============

The partition's global route ends 35 tracks over the adjusted capacity
(release 2.0, 56). At the top it ends with no gcell edge short of tracks
and 3,460 tracks over the adjusted capacity, after 2,637 in its first
pass:

.. code-block:: text

   [INFO GRT-9010] 1960 gcell edges exceed the adjusted capacity by 2637 tracks; all have free tracks.
   [INFO GRT-9010] 2536 gcell edges exceed the adjusted capacity by 3454 tracks; all have free tracks.
   [INFO GRT-9010] 2463 gcell edges exceed the adjusted capacity by 3460 tracks; all have free tracks.
   [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill, up to 145% near (676.8, 936.0) um.

Release 2.0 ended at 3,201 on 2,322 edges (2,536 in its first pass). The
target of release 2.1, no worse than 3,201, is not met: the release's top
ends 259 tracks over it.

Finding H1 of the design review asked for the cause. The congestion
record traces it ("2026-12-27: congestion at the check SRAM's corner", The
final top of release 2.1). The worst gcells lie in the pocket east of the check
SRAM's corner and in the strip straight north of it, and 64% of their
tracks are the sequencer state of each set going to the voters of all
three sets and the configuration copies doing the same. The register
port's write gates take 10% and ``scan_en`` 6%. The floorplan and the
placement do nothing new about it. The top keeps release 2.0's floorplan,
and with its RTL ungated the bands hold release 2.0's cells (48.0 to 48.5%
full). The floorplan changes that the congestion record ranks stand for a
later release.

Each trial below was a layout of the top to global route on the same
flow, and the last two rows are the releases' full layouts. The figures
vary by several hundred tracks from one netlist to the next (3,211 and 3,460 with the same top RTL, 3,421 and 5,256 with the
shape gate alone), so one trial decides little. With top gates the trials
ended at 3,421 to 5,256 tracks, without them at 3,211 and 3,460.

.. list-table::
   :header-rows: 1

   * - top gates in the trial
     - tracks over the adjusted capacity
     - detailed route
   * - all six sequencer gates of a copy, with the result FIFO, broadcast,
       counter and log gates
     - 4,347 to 4,593
     - did not close
   * - sequencer shape gate alone, with the other top gates
     - 3,421 and 5,256
     -
   * - no sequencer gate, with the result FIFO, broadcast, counter and
       log gates
     - 3,710 and 4,722
     - closed in 4 minutes at 3,710
   * - none, release 2.0's RTL, the first release 2.1 top
     - 3,211
     -
   * - none, release 2.1 as built (150 ps leaves, root target 4.39 ns)
     - 3,460
     - closed in 223 s
   * - release 2.0
     - 3,201
     - closed

At 4,347 tracks and more the detailed route did not close, and the top's
gates added 140 to 320 trunk nets to the tree (commit messages of 0b1b268
and f4ce8d9, and the specification, Power). The only trials near release
2.0's figure kept its RTL.

Equivalence, bench, mutants and coverage
========================================

``make equivalence_release`` proves each level's synthesized netlist
equal to release 2.0's RTL (taken from da2c9b6). We ran it at both levels
in the second work tree, the top with the partition views copied from the
layout's ``abstract`` folder:

.. code-block:: text

   conv_partition  Verdict: EQUIVALENT (exit 0) ... registers free (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0 ... clock_gates: as_enables ... boxes, compared at their pins alone: 3
   conv_engine     Verdict: EQUIVALENT (exit 0) ... crossings: best_effort ... boxes, compared at their pins alone: 9

Sign-off's own RTL check rests 48 of 4,561 compare points of the partition
(release 2.0, 60) and 404 of 15,417 of the top (419) on 20,000 random
cycles.

The bench passed at both levels (15 and 17 items), with 11.994 voted MACs
a cycle, as in release 2.0. Coverage is 100% of lines and branches in the
partition (171 lines, 78 branches) and, at the top, 100% of 1,169 lines
and 99.37% of branches (474 of 477, the three ``reg_file`` branches of
release 2.0).

.. list-table::
   :header-rows: 1

   * - mutants
     - release 2.0
     - release 2.1
   * - partition, all
     - 29 of 30
     - 28 of 30 (2 proved equivalent)
   * - partition, control
     - 20 of 20
     - 19 of 20 (2 proved equivalent)
   * - top, all
     - 29 of 30
     - 29 of 30 (1 set aside by rule)
   * - top, control
     - 18 of 20
     - 17 of 20

The partition's survivors and the new top survivor are mutants of the
copy's gate enables and log. Each is one of the four mutants of ``make
gated_scrub_mutants``, which puts it into one copy of ``rtl/mac_copy.sv``
and runs the gated scrub partition bench on it. The bench stands for
``u_part3`` as well. We ran the target in the second work tree and every
mutant failed in its group:

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - caught by
   * - partition 8
     - ``u_copy2.mismatch[9]`` stuck at 0 in ``control_enable`` (the reload
       compare)
     - ``reload_compare``: ``u_copy*.reload_q``, 12 of 36 upsets not as
       specified
   * - partition 17
     - ``!settled_q`` inverted in ``u_copy1.control_enable``
     - ``settled_inverted``: ``u_copy*.u_log`` before configuration, 2 of
       6 upsets
   * - partition 95
     - ``u_copy2.settled_q`` never reset
     - ``settled_no_reset``: ``u_copy*.u_log`` after a copy reset, 1 of 3
       upsets
   * - top 101
     - ``u_part3.u_copy1.control_voted[14]`` (the fresh read) stuck at 1 in
       ``u_log.uncorrectable``
     - ``fresh_stuck``: ``u_copy*.u_log.uncorr_q`` outside a fresh read,
       4 of 4 upsets

The other top survivors, 15 (``u_result_stream.entry_q[221]`` stuck at 0),
91 (``u_broadcast0.wgt_valid_q`` without reset) and 102 (``~full`` stuck
at 1 in the pixel FIFO's push, numbered 99 in release 2.0), are those of
releases 1.1 to 2.0 in RTL that has not changed. They are argued in
"2026-12-27: bench of release 2.0 on the RTL".

Pictures
========

``runs/conv_partition_release21_routed.png`` and
``runs/conv_engine_release21_routed.png`` were drawn by ``make
picture_routed LEVEL=...`` (``flow/picture.tcl``, OpenROAD's
``save_image``) in the second work tree from a copy of each level's
``final.def``, the top with the partition's abstract LEF.

Against release 2.0
===================

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - workload power, block (goal 72.3 mW)
     - 80.363 mW
     - 70.298 mW
   * - partition, top's own
     - 13.838, 25.009 mW
     - 11.958, 22.468 mW
   * - setup, hold (sign-off, partition)
     - +0.669, +0.087 ns
     - +0.692, +0.065 ns
   * - setup, hold (sign-off, top)
     - +0.174, +0.089 ns
     - +0.265, +0.123 ns
   * - flat timing, setup slow and hold fast
     - +0.143, +0.093 ns
     - +0.212, +0.065 ns
   * - clock insertion, mean (slow)
     - 5.073, 4.698 ns
     - 5.100, 4.758 ns
   * - result stream clock pins (slow)
     - 4.950 to 5.073 ns
     - 4.966 to 5.100 ns
   * - IR drop, worst rail, partition and top
     - 0.101%, 0.109%
     - 0.154%, 0.102%
   * - cells synthesized, partition and top's own (sign-off)
     - 17,386, 23,459
     - 17,640, 23,494
   * - cell area, partition and top (sign-off)
     - 278,997, 546,376 um2
     - 281,865, 547,205 um2
   * - global route, edges short / tracks over, top
     - 0 / 3,201
     - 0 / 3,460
   * - mutants caught, partition and top (all, control)
     - 29 and 20, 29 and 18
     - 28 and 19, 29 and 17

Fresh clone
===========

``make signoff`` ran on a fresh clone of 9ac7b22 with an empty build
folder, from 15:09 to 15:57 (48 minutes for both levels from RTL, with
their own checks, whole runs, the checks and every bad input)::

   SIGNOFF PASS conv_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS conv_engine: 31 passed; not applicable: frozen, rebuilt, faults
   pass every own check and every bad input

Both runs compared their figures with ``runs/signoff.csv`` (the record
check passed). The checks gave flat timing, result stream timing and path
groups of both levels passing, the reset X checks on RTL, synthesis and
layout, scan shift through 8 and 36 chains, and the gated scrub at both
levels. 58 bad inputs were rejected, each by its own check. The clone's
final files equal the work tree's byte for byte:

.. list-table::
   :header-rows: 1

   * - file
     - MD5, clone and work tree
   * - ``conv_partition/final.def``
     - a7502fcb963046e296701b4d43c3d1e5
   * - ``conv_partition/final.gds``
     - 10592aa6a72895f71622470b636434a7
   * - ``conv_engine/final.def``
     - e9f0e0b6c4eba99fde6945b2ec15a562
   * - ``conv_engine/final.gds``
     - a98d492378deac37b5adaf5ce8f513ea

Release runs and hand-off
=========================

``signoff run --release`` on the same clone, one level after the other::

   SIGNOFF PASS conv_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS conv_engine: 31 passed; not applicable: frozen, rebuilt, faults
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

The partition took 4.4 minutes and the top 8.2. ``make handoff`` on the
clone then wrote 41 files in 2.8 minutes, and its manifest check passed::

   pass manifest build/handoff/MANIFEST.rst: release 2.1, conv_engine SIGNOFF PASS, conv_partition SIGNOFF PASS as the record holds

CI
==

``.ci/run`` on a fresh clone of e6a1e18 with an empty home: 17 passed,
0 failed, among them the review id check, the gated scrub with its bad
inputs and mutants, and both levels' proofs against release 2.0's RTL
with their bad inputs.

What failed or went unchecked
=============================

* The top's global route ends 3,460 tracks over the adjusted capacity,
  259 more than release 2.0's 3,201, so the target of no worse than 3,201
  is not met. Finding T3 (zero overflow on that measure) stays open as in
  release 2.0. No gcell edge is short of tracks and the detailed route
  closed.
* The top's clock insertion of 5.100 ns and its latest result stream sink
  stand on the limit and on the window's ceiling, with no margin at the
  report's resolution.
* The top's clock leaves draw 3.423 mW against their budget share of 2.60
  mW, and its sink lifts 0.586 against 0.24. The level stays under its
  budget through the result stream lifts, which now stand behind the
  result FIFO entries' clock gates (193 of 212) and stop with them.
* The power figures rest on a workload run without cell delays, so glitch
  power is left out, as in release 2.0.
* Two unloaded buffers on ``scan_en`` in each partition instance were
  found by flat timing and not taken out.
* The equivalence proofs against release 2.0 hold ``scan_en`` and
  ``test_mode`` at 0, and the top's leaves the clock crossings to the
  crossing check. Sign-off's RTL check rests 48 and 404 compare points on
  random cycles.
* The partition's survivors rest on the gated scrub bench, run on one
  seed. Survivors 15, 91 and 102 rest on the arguments of release 2.0.
* The partition's repair and port buffers were traced by net but not
  changed: the large groups are the copies' nets to each other's voters
  and the one buffer a port that sign-off asks for. The smaller causes
  found (a port buffered twice, inverter pairs on paths with slack) were
  left as they are.
* The top's ``--release`` run leaves out the kit's extra DRC rules above
  10,000 cells. The whole runs ran them without a marker.
