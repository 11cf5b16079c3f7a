# CONSTRAINTS
set constraints(func) constraints/conv_engine/func.sdc
set constraints(shift) constraints/conv_engine/shift.sdc

# VIEWS
# The partition comes in as its abstract, timed at the corner of the session.
set abstract_dir build/flow/conv_partition/abstract
set partition_master conv_partition
set sram_masters {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef]
foreach master $sram_masters { lappend cell_lefs $sram_dir/lef/$master.lef }
lappend cell_lefs $abstract_dir/$partition_master.lef
foreach {corner sram_corner library_corner} {slow slow_1p08V_125C slow_1p08V_125C typ typ_1p20V_25C typ_1p20V_25C fast fast_1p32V_m55C fast_1p32V_m40C} {
    set corner_libs($corner) [list $platform_dir/lib/sg13g2_stdcell_$library_corner.lib]
    foreach master $sram_masters { lappend corner_libs($corner) $sram_dir/lib/${master}_$sram_corner.lib }
    lappend corner_libs($corner) $abstract_dir/${partition_master}_$corner.lib
}

# FLOORPLAN
# Partitions by instance: column, row and orientation. Every pin cluster then faces the spine
# next to the die centre.
set partition_places {
    u_part0 west north R0
    u_part1 east north MY
    u_part2 west south MX
    u_part3 east south R180
}
set channel_min 20.0
set channel_limit 30.0
# The set bands must stay under half full for detailed routing to close. With three-lane partitions
# the die is about 100 um narrower than the first plan's, so the spine takes 48 height steps.
set spine_height 725.76
# The east partitions' pin clusters reach about 30 um under the weight data macros, whose corners
# at the spine edges then overflowed in global route. The macros stand eight rows in from the edges,
# so those pins route north into the spine first.
set weight_data_gap 30.24

set macro_halo_side 10.0
set macro_halo_pins 6.0

# The sequencers' vote nets and the check macro's nets turn round its north-east corner, which
# global route loaded to 150% of what the detailed router fills, and routing stopped there with
# shorts. A soft blockage keeps global placement out of it and leaves the tracks to those nets: its
# reach east and north of the corner, and its kind.
set corner_blockage {120.0 120.0 soft}

# Spine SRAMs by master and hierarchy. Stacked pairs go south to north in name order.
set line_buffer_pattern {u_line_buffers.*}
set line_buffer_master RM_IHPSG13_1P_512x32_c2_bm_bist
set weight_data_pattern {u_weight_store.u_data_*}
set weight_data_master RM_IHPSG13_1P_512x64_c2_bm_bist
set weight_check_pattern {u_weight_store.u_check*}
set weight_check_master RM_IHPSG13_1P_512x16_c2_bm_bist

# Common logic between the set bands and the weight store: the read registers' fan-out to the
# three decoders, the drain path and the logs' cores. The logs' sequencer compares take about
# 3,300 um2 of each band, so the column gives the bands 34 um of width, which keeps them under half
# full (about 48.3% where 240 um gave 50.3 to 50.6% with the logs).
set common_column_width 206.0

# SET REGIONS
# Set k is its sequencer, its broadcast registers, and the per-set blocks of the configuration,
# the decoders and the core reset synchronizers. Unnamed gates join the set whose registers alone
# they feed. The database keeps the escaped brackets of flattened generate blocks.
set set_count 3
set separation_height 20.0
set set_hierarchy {
    {^u_seq%d/}
    {^u_vote_log%d/u_state/}
    {^u_broadcast%d/}
    {^u_reg_file\.g_set\\?\[%d\\?\]\.}
    {^u_weight_store\.g_set\\?\[%d\\?\]\.}
    {^u_tile_loader\.g_set\\?\[%d\\?\]\.}
    {^u_reset_control\.g_core\\?\[%d\\?\]\.}
}
set set_pins {cmd_ wgt_ cfg_ copy_rst_n}

# RESULT COPY REGIONS
# Copy k of the result FIFO's control state belongs to set k, but stays beside the FIFO in a small
# region of its own, because the 3.3 ns output budget leaves no time for the way from the bands.
# Each region holds its copy's registers and the gates that only its next state reads.
set result_copy_pattern {^u_result_stream\.g_set\\?\[%d\\?\]\.}
set result_copy_utilization 0.5

# DISAGREEMENT LOGS
# The log of set k compares its sequencer copy in the band, at the votes that it reads, and its
# result FIFO control copy in the copy's box. Its registers, count and the OR that joins the groups
# stand in a box of their own in the common column, at the band's east edge and level with its
# middle. The box is sized like the result copies' boxes.
set log_compare_pattern {^u_vote_log%d/u_control/}
set log_state_pattern {^u_vote_log%d/u_state/}
# Each sequencer compare stands at the vote that it reads, which the copy net already reaches. The
# votes settle late in the cycle and also steer every copy's next state, so a compare far from its
# vote adds a long branch to a critical net. We keep release 1.1's bound of 100 um, beyond which its
# ECO put a new load of such a net behind a buffer.
set compare_bound 100.0
set log_pattern {^u_vote_log%d/}
set log_utilization 0.5
set log_box_height 60.0

# PINS
# Edge groups by port name, listed from south to north. The core clock sits alone between the two
# west lists, at the spine's centre line.
set pin_layers {Metal3 Metal5}
set clock_pin_layer Metal5
set pin_length 0.8
set pin_group_gap 2.52
set west_pins_below {
    {cam_pclk cam_rst_n cam_vsync cam_href cam_data}
}
set west_pins_above {
    {core_rst_n}
    {scan_en test_mode scan_in}
    {hclk hresetn hsel haddr htrans hwrite hsize hburst hprot hwdata hready hreadyout hresp hrdata irq}
}
set result_pins {res_ready res_valid res_last res_data res_parity}
set east_pins [list $result_pins {scan_out}]

# GLOBAL PLACEMENT
# With the logs in the bands, a placer that judged congestion against the global route's reduced
# capacity halved the tracks over that capacity after the route's repairs (5,033 to 2,839).
set place_density 0.60
set place_routability 1

# REPAIR
# Buffers whose loads lie in several regions join the common one, which takes the strips.
set free_cell_region common

# SCAN
# Chains 32 to 35 are the top's own. Synchronizer first stages are all named meta_q.
set scan_chain_count 4
set scan_port_offset 32
set scan_column_width 40.0
set scan_region_order {common result0 result1 result2 log0 log1 log2 set0 set1 set2}
set sync_first_stages {*meta_q*}
set scan_out_buffer sg13g2_buf_2
set lockup_latch sg13g2_dllrq_1
set tie_high sg13g2_tiehi

# CLOCK TREE
# The neighbours are balanced to 5.1 ns, and the core tree sits just under them. Every core register
# and SRAM clock pin, flat across the partitions, at most 5.1 ns at the slow corner, their mean at
# least 4.6 ns. Inside that, the trunk reaches the four partition pins within 0.10 ns of each other
# and the top's own sinks lie within 0.15 ns of the partitions' mean.
set clock_insertion_budget 5.1
set clock_mean_floor 4.6
set clock_skew_budget 0.7
set clock_budget_corner slow
set trunk_spread_budget 0.10
set top_sink_budget 0.15
set clock_max_skew 0.10
set clock_ports {core_clk cam_pclk hclk}

# ROOT DELAY
# Estimated at the clock tree, the top's mean register arrival comes out about 0.15 ns under the
# routed and extracted one, and the slow corner's capacitance scale adds about 0.09 ns more, so the
# target keeps that much and half the skew below the limit. Leaves sized to their load spread the
# sinks later at the top end: with 4.43 the latest result stream sinks ended 26 ps past the window.
set main_clock core_clk
set main_clock_target 4.39
set root_delay_cell sg13g2_dlygate4sd3_1
set root_delay_step 0.59
set root_trim_cell sg13g2_buf_2
set root_trim_step 0.10
set root_delay_limit 12

# RESULT STREAM SINKS
# The result stream's registers, its FIFO control copies included, sit in a window at the top of
# the tree, so that neither res_ready setup nor res_* hold is lost against the neighbours' clock.
# Their branches came out 0.10 to 0.22 ns later routed than estimated, one branch from another,
# which is wider than the window allows. The target is held low enough to keep every sink under
# the insertion limit.
set result_ports {res_*}
set neighbour_latency 5.1
set result_stream_pattern {^u_result_stream[./]}
set result_clock_window {4.95 5.1}
set result_clock_target 4.68
set result_lift_cell sg13g2_buf_2
set result_lift_step 0.115
set result_lift_spread 0.03
set result_lift_limit 4
set result_lift_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set result_lift_delays {sg13g2_buf_1 sg13g2_dlygate4sd1_1}
# After routing, the ECO trims each branch into the window with a margin on each side, which
# covers what the estimated wires of a new trim cell miss: routed, trimmed branches came out up to
# 0.055 ns later than predicted, and the window's top is also the insertion limit, so the upper
# margin is the wider. The first cell is the one inserted.
# Delay cells drive two sinks at most. A branch's own inverters keep to inverters, and sizing
# reaches four cells up from its sinks.
set result_trim_margins {0.03 0.05}
# A leaf buffer sized down to sg13g2_buf_1 drove nine register clock pins at 154 ps of slew at the
# typical corner, over sign-off's 150 ps, so the trim does not take it.
# An early branch whose leaf is already the slowest cell that may drive its sinks gets a further
# trim cell ahead of them; the sizes reach the tree's largest buffer, which the cells above a branch
# often are.
set result_trim_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set result_trim_inverters {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}
set result_trim_delay_fanout 2

# Routed, the top's own sinks still spread over 0.19 to 0.29 ns, since routing delays each by 0.28
# to 0.44 ns against the estimate, and the partitions' mean must sit within 0.15 ns of all of them
# at every corner. The ECO trims the branches outside 0.22 ns around their middle on the routed
# arrivals, which leaves the entries 0.04 ns to centre the mean. A window that followed the latest
# sink drew 2,045 sinks up behind one late branch in one round.
set top_trim_span 0.22
set top_trim_margins {0.01 0.01}
set result_trim_levels 4

# TOP SINK LIFT
# Estimated after the tree, the top's own sinks spread over 0.2 ns, and routed their spread grew to
# 0.32 to 0.36 ns, past the 0.3 ns that the budget allows around the partitions' mean. Routing
# delayed each sink by 0.28 to 0.44 ns against the estimate, so early branches, SRAM clock pins
# included, are lifted to within 0.08 ns of the latest, which leaves routing 0.22 ns.
# A branch is tried where the fastest lift, about 0.07 ns, keeps its sinks under the latest. A
# lift is sized up where it takes a sink past the latest, and taken out where no size keeps it under.
set top_lift_window 0.08
set top_lift_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set top_lift_step 0.07
set top_lift_limit 3

# The pixel and fabric trees are delayed to the core tree's mean for shift mode, where one tester
# clock drives all three ports.
set balanced_clocks {cam_pclk hclk}
# Buffers ahead of each partition's clock pin hold the partitions' mean register arrival to the top's
set entry_cell sg13g2_buf_8
set entry_cell_delay 0.10
set entry_cell_limit 3
# Routed, the top's own sinks came out 0.1 ns later than the partitions' mean on one netlist and
# 0.1 ns earlier on the next, against the estimate here, so the tree step aims at the estimate and
# the ECO sets the entries again on the routed arrivals.
set entry_lead 0.0
# The ECO changes the entries where a top sink lies within this margin of the limit or beyond it:
# entry cells of another size (none slower, which would slow the edge at the partition pin), a cell
# ahead of each entry cell, or one entry cell fewer.
set entry_trim_margin 0.03
set entry_trim_sizes {sg13g2_buf_8 sg13g2_buf_16}
set entry_trim_ahead {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1}

# PARTITION BRANCHES
set partition_branch_fanout 16
set partition_branch_cell sg13g2_buf_8

# The chip may build the neighbours to release 1.0's fast latency of 2.213 ns, while this tree's
# mean arrival at the fast corner came out 2.087 ns (ratio 0.423 against 0.434), and res_data
# missed hold there by 7 ps. The ECO holds the result outputs 0.20 ns later than the constraints,
# which count from the mean arrival of the top's own sinks (2.046 ns, 0.167 ns before 2.213 ns, with
# the ECO's hold margin of 0.08 ns on top; a lead of 0.15 ns left +0.009 ns).
set result_hold_lead 0.20
set result_hold_ports {res_data[*] res_parity[*] res_last res_valid}

# TIMING REPAIR
# Die area is fixed and the cell ceiling counts synthesis alone, so repairs may spend area on slack
# more freely than by default (1% of the period against 10% of area).
set repair_area_per_period 10
# The weight macros' data inputs missed hold at the fast corner by 0.01 ns after the ECO's repair at
# the kit's margin of 0.05 ns, so the top's ECO keeps more.
set eco_hold_margin 0.08
# The broadcast and drain nets cross the spine, and a tight slew limit buffers them into more wire
# than the spine's horizontal tracks hold. The top keeps to a looser one.
set repair_max_slew 1.5
