=================================
Worst paths by group, release 1.0
=================================

Sign-off gives one setup and one hold slack for a level, the worst over
every path. At the top that figure (+0.252 ns, ``func``, slow corner) is a
scan path from ``scan_in[32]`` to the scan input of ``u_cam_port.data_q[2]``
under the core-to-pixel bound. It carries two hold cells and does not exist
with ``scan_en`` at 0, so it says nothing about the functional logic. We
read the whole sign-off runs of ``make signoff`` on a fresh clone of 7dcc2b8
(``conv_partition`` and ``conv_engine``, both SIGNOFF PASS) and name the
worst path of each group at both levels, both modes and every corner.

``make path_groups`` runs ``scripts/path_groups.py`` on each level's run
folder (``PATH_GROUPS_RUNS``, ``build/signoff`` by default). It reads only
what sign-off left there: the slack rows, clocks, register clock pins, cell
arcs and constraints of each ``timing/MODE/CORNER/sta.tsv``, and the
connections of ``layout/final.def``. Nothing is timed again.

Groups
======

A path falls in the first of these groups that takes it.

scan
    The path ends at a scan input or scan enable of a flop or clock gate, at
    a register whose outputs reach only scan inputs (the lockup latches) or
    at ``scan_out``, or it starts at ``scan_in`` or ``scan_en``.
asynchronous
    A recovery or removal check, or any path from a reset port. A reset port
    is a port from which some recovery or removal check starts.
crossings
    Launch and capture clocks differ and a ``set_max_delay`` of the
    constraints covers the pair.
inputs
    From an input port to a register or macro pin.
outputs
    From a register or macro to an output port.
registers
    Register or macro to register or macro in one clock, or in clocks that
    no bound separates (the shift mode times its three clocks as one tester
    clock).

The clock of a register comes from sign-off's own list of register clock
pins. Macro clock pins (SRAMs, partitions) are not on that list, so their
nets are followed back through the tree's buffers and clock gates to a
clock port. The script fails unless that walk gives sign-off's clock at
every register clock pin on the list.

Each slack row holds the worst path to its endpoint only, so a path of one
group can hide behind a worse path of another group at the same endpoint.
For each group's worst path the script counts the endpoints where that can
happen: endpoints of other groups with a lower slack that lie in the
group's fan-out cone. When there are any, it prints their lowest slack as
the group's floor, and the group's true worst lies between the floor and
the figure shown.

Functional mode
===============

Slacks in ns. A second figure in brackets is the floor where it lies below
the group's worst path.

.. list-table::
   :header-rows: 1

   * - level
     - group
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - ``conv_partition``
     - registers
     - +0.669
     - +5.154 (+3.901)
     - +0.403 (+0.356)
     - +0.087
   * -
     - inputs
     - +1.142
     - +3.901
     - +0.332
     - +0.098
   * -
     - outputs
     - +4.183
     - +5.115
     - +0.527
     - +0.166
   * -
     - asynchronous
     - +1.797
     - +4.028
     - +0.387
     - +0.125
   * -
     - scan
     - +3.078
     - +4.522
     - +0.366
     - +0.104
   * - ``conv_engine``
     - registers
     - +0.456
     - +5.170 (+3.140)
     - +0.387
     - +0.113
   * -
     - inputs
     - +1.500
     - +3.140
     - +0.393
     - +0.124
   * -
     - outputs
     - +0.667
     - +3.184
     - +0.588
     - +0.198
   * -
     - crossings
     - +4.621
     - +6.985
     - not checked
     - not checked
   * -
     - asynchronous
     - +0.270
     - +3.664
     - +0.444
     - +0.123
   * -
     - scan
     - +0.252
     - +3.668
     - +0.372
     - +0.118

The partition has one clock and no crossings. Hold between clocks is a
false path in the constraints, so crossings have no hold check.

The worst path of each group at its binding corner:

.. list-table::
   :header-rows: 1

   * - level
     - group
     - setup, slow
     - hold, fast
   * - ``conv_partition``
     - registers
     - ``u_copy0/multiplier_q[16]`` to ``u_copy1/gen_lane[1].u_lane.product_q[15]``
     - ``u_copy0/cmd_q[7]`` to the SRAM's ``A_ADDR[7]`` in ``u_copy0``
   * -
     - inputs
     - ``part_index[0]`` to the SRAM's ``A_DIN[25]`` in ``u_copy1``
     - ``part_index[1]`` to the SRAM's ``A_DIN[31]`` in ``u_copy0``
   * -
     - outputs
     - ``u_copy1/u_log.count_q[3]`` to ``st_count[11]``
     - ``rd_data[26]`` to its port
   * -
     - asynchronous
     - ``copy_rst_n[2]`` to ``u_copy2/read_q[16]`` (recovery)
     - ``copy_rst_n[0]`` to ``u_copy0/u_log.uncorr_q`` (removal)
   * -
     - scan
     - ``u_copy2/read_q[2]`` to ``scan_out[7]``
     - ``u_copy2/gen_lane[1].u_lane.accumulator_q[5]`` to the scan input of ``u_copy2/read_q[31]``
   * - ``conv_engine``
     - registers
     - ``u_part0/st_flag[0]`` to ``u_reg_file.response_rdata[0]``
     - ``u_reg_file.weight_data[56]`` to ``A_DIN[56]`` of ``u_weight_store.u_data_low``
   * -
     - inputs
     - ``res_ready`` to ``u_result_stream.g_set[2].copy_q[10]``
     - ``haddr[10]`` to ``u_ahb_port.request_address[8]`` (``fab_clk``)
   * -
     - outputs
     - ``u_result_stream.g_set[2].copy_q[15]`` to ``res_data[5]``
     - ``u_ahb_port.hrdata[29]`` to ``hrdata[29]`` (``fab_clk``)
   * -
     - crossings
     - ``u_ahb_port.request_address[2]`` (``fab_clk``) to ``u_register_handshake.access_address[2]`` (``core_clk``)
     - not checked
   * -
     - asynchronous
     - ``core_rst_n`` to ``u_reset_control.u_pix_sync.meta_q`` (recovery, ``pix_clk``)
     - ``hresetn`` to ``u_ahb_port.hrdata[22]`` (removal)
   * -
     - scan
     - ``scan_in[32]`` to the scan input of ``u_cam_port.data_q[2]`` (``pix_clk``)
     - ``u_result_stream.entry_q[14][13]`` to the scan input of ``u_result_stream.entry_q[11][8]``

Shift mode
==========

The shift mode runs every clock at 40 ns. Its scan group has setup
+27.245 ns (slow) and +28.689 ns (fast) at the partition, and +16.383 ns
and +18.554 ns at the top, where the worst is ``scan_lockup_0_0`` to the
scan input of ``u_weight_store.read_q[125]``. Every other group has more
than 20 ns of setup. Hold in the shift mode equals that of the functional
mode in every group at both levels, with the same paths.

What bounds the functional margin
=================================

At the top the functional margin is the core-to-core path from the
partition's status flag ``u_part0/st_flag[0]`` into the register file's
read data, +0.456 ns at the slow corner, and no hidden path can lie below
it. Next come the result stream's outputs (+0.667 ns) and its
``res_ready`` input (+1.500 ns). The asynchronous group follows closely
behind the scan path: the core reset into the pixel reset synchronizer
(``core_rst_n`` to ``u_pix_sync.meta_q``, recovery) has +0.270 ns. The
crossings keep more than 4.6 ns of their one-period bound.

In the partition the functional margin is the voted multiplier input of
copy 0 into the products of copy 1 (+0.669 ns), which is the level's
reported setup slack. The partition's worst path is functional, so its
sign-off figure already gives its margin.

Hold is smallest at the fast corner in the registers group at both levels:
a register into an SRAM's pins, +0.087 ns in the partition and +0.113 ns
at the top. Every other group but the outputs is within 0.04 ns of it.

Lines of the reports
====================

The rows that the top's figures come from (``timing/func/slow_1p08V_125C/sta.tsv``)::

    slack	max	setup	0	0.252093	u_cam_port.data_q[2]$_DFF_PP0_/SCD	scan_in[32]
    slack	max	recovery	0	0.269790	u_reset_control.u_pix_sync.meta_q$_DFF_PN0_/RESET_B	core_rst_n
    slack	max	setup	0	0.455942	u_reg_file.response_rdata[0]$_DFFE_PP0P_/D	u_part0/st_flag[0]
    worst	max	0.252093

and at the fast corner::

    slack	min	hold	0	0.112603	u_weight_store.u_data_low.u_macro/A_DIN[56]	u_reg_file.weight_data[56]$_DFFE_PP0P_/Q
    worst	min	0.112603

``make path_groups`` on the two runs, functional mode, setup at the slow
corner and hold at the fast one::

    mode   corner           check group           slack    floor hidden  clocks             startpoint -> endpoint
    func   slow_1p08V_125C  setup registers      +0.669   +0.669      0  core_clk>core_clk  u_copy0/multiplier_q[16]$_DFF_PN0_/Q -> u_copy1/gen_lane[1].u_lane.product_q[15]$_DFF_PN0_/D
    func   slow_1p08V_125C  setup inputs         +1.142   +1.142      0  core_clk>core_clk  part_index[0] -> u_copy1/u_sram.u_macro/A_DIN[25]
    func   slow_1p08V_125C  setup outputs        +4.183   +4.183      0  core_clk>core_clk  u_copy1/u_log.count_q[3]$_DFFE_PN0P_/Q -> st_count[11]
    func   slow_1p08V_125C  setup asynchronous   +1.797   +1.797      0  core_clk>core_clk  copy_rst_n[2] -> u_copy2/read_q[16]$_DFF_PN0_/RESET_B
    func   slow_1p08V_125C  setup scan           +3.078   +3.078      0  core_clk>core_clk  u_copy2/read_q[2]$_DFF_PN0_/Q -> scan_out[7]
    func   fast_1p32V_m40C  hold  registers      +0.087   +0.087      0  core_clk>core_clk  u_copy0/cmd_q[7]$_DFF_PN0_/Q -> u_copy0/u_sram.u_macro/A_ADDR[7]
    func   fast_1p32V_m40C  hold  inputs         +0.098   +0.098      0  core_clk>core_clk  part_index[1] -> u_copy0/u_sram.u_macro/A_DIN[31]
    func   fast_1p32V_m40C  hold  outputs        +0.166   +0.166      0  core_clk>core_clk  rd_data[26]$_DFF_PN0_/Q -> rd_data[26]
    func   fast_1p32V_m40C  hold  asynchronous   +0.125   +0.125      0  core_clk>core_clk  copy_rst_n[0] -> u_copy0/u_log.uncorr_q$_DFF_PN0_/RESET_B
    func   fast_1p32V_m40C  hold  scan           +0.104   +0.104      0  core_clk>core_clk  u_copy2/gen_lane[1].u_lane.accumulator_q[5]$_DFF_PN0_/Q -> u_copy2/read_q[31]$_DFF_PN0_/SCD
    pass path groups: conv_partition

    func   slow_1p08V_125C  setup registers      +0.456   +0.456      0  core_clk>core_clk  u_part0/st_flag[0] -> u_reg_file.response_rdata[0]$_DFFE_PP0P_/D
    func   slow_1p08V_125C  setup inputs         +1.500   +1.500      0  core_clk>core_clk  res_ready -> u_result_stream.g_set[2].copy_q[10]$_DFF_PP0_/D
    func   slow_1p08V_125C  setup outputs        +0.667   +0.667      0  core_clk>core_clk  u_result_stream.g_set[2].copy_q[15]$_DFF_PP0_/Q -> res_data[5]
    func   slow_1p08V_125C  setup crossings      +4.621   +4.255      9  fab_clk>core_clk   u_ahb_port.request_address[2]$_DFFE_PP_/Q -> u_register_handshake.access_address[2]$_DFFE_PP0P_/D
    func   slow_1p08V_125C  setup asynchronous   +0.270   +0.270      0  core_clk>pix_clk   core_rst_n -> u_reset_control.u_pix_sync.meta_q$_DFF_PN0_/RESET_B
    func   slow_1p08V_125C  setup scan           +0.252   +0.252      0  core_clk>pix_clk   scan_in[32] -> u_cam_port.data_q[2]$_DFF_PP0_/SCD
    func   fast_1p32V_m40C  hold  registers      +0.113   +0.113      0  core_clk>core_clk  u_reg_file.weight_data[56]$_DFFE_PP0P_/Q -> u_weight_store.u_data_low.u_macro/A_DIN[56]
    func   fast_1p32V_m40C  hold  inputs         +0.124   +0.124      0  fab_clk>fab_clk    haddr[10] -> u_ahb_port.request_address[8]$_DFFE_PP_/D
    func   fast_1p32V_m40C  hold  outputs        +0.198   +0.198      0  fab_clk>fab_clk    u_ahb_port.hrdata[29]$_DFFE_PN0P_/Q -> hrdata[29]
    func   fast_1p32V_m40C  hold  asynchronous   +0.123   +0.123      0  fab_clk>fab_clk    hresetn -> u_ahb_port.hrdata[22]$_DFFE_PN0P_/RESET_B
    func   fast_1p32V_m40C  hold  scan           +0.118   +0.118      0  core_clk>core_clk  u_result_stream.entry_q[14][13]$_DFFE_PP0P_/Q -> u_result_stream.entry_q[11][8]$_DFFE_PP0P_/SCD
    pass path groups: conv_engine

The crossing's floor comes from nine endpoints of the line writer
(``u_line_writer.pixel_q[*]`` and ``kind_q[*]``), whose worst path starts at
the pixel FIFO's read pointer ``read_binary_q[2]``, +4.255 ns and up. The
held words that the pointer selects cross there from ``pix_clk``. Sign-off's setup report of the
same corner settles it, because it lists the five worst endpoints of the
bounded paths, and the crossing is the fifth after two reset paths, the
camera reset and the scan path::

    Path Group: path delay | Startpoint: cam_rst_n (input port clocked by pix_clk) | Endpoint: u_reset_control.u_camera_reset_sync.meta_q$_DFF_PP0_ | 4.6055
    Path Group: path delay | Startpoint: u_ahb_port.request_address[2]$_DFFE_PP_ | Endpoint: u_register_handshake.access_address[2]$_DFFE_PP0P_ | 4.6211

(one line a path, from ``timing/func/slow_1p08V_125C/setup.rpt``). No other
bounded path is below +4.621 ns, so that is the crossings' worst. At the
fast corner the same crossing is the fourth of the list, at +6.9848 ns, and
its floor of +6.556 ns falls away in the same way.

Bad inputs
==========

``make path_groups_bad`` (part of ``checks_bad``) runs the script on two
copies of the partition's run folder, and both are rejected::

    FAIL path groups: build/checks/path_groups_bad/cut/timing/func/slow_1p08V_125C/sta.tsv:3878: line cut off
    bad input rejected: rows cut off in the middle
    FAIL path groups: no path in 2 expected groups: func slow_1p08V_125C setup asynchronous; func slow_1p08V_125C hold asynchronous
    bad input rejected: rows without recovery and removal

A run folder without timing also fails (``has no timing of mode func``).

Not settled
===========

* Three figures may hide a lower path of their group: the registers at the
  fast corner's setup (partition +5.154 ns, floor +3.901 ns, top +5.170 ns,
  floor +3.140 ns) and at the partition's slow hold (+0.403 ns, floor
  +0.356 ns, five endpoints). None of them binds, but the exact figure there
  needs a timing run of our own with a group per kind of path.
* The typical corner is printed by the script but not discussed here.
* Groups are decided from names and connections: scan pins are ``SCD`` and
  ``SCE``, scan ports ``scan_en``, ``scan_in`` and ``scan_out``. A new scan
  cell with other pin names would need ``--scan-pins``.
