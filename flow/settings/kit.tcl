# KIT FILES
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram_master.lef]
set corner_libs(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                           $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set corner_libs(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                          $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]
set corner_libs(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                           $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set rc_script $platform_dir/setRC.tcl
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
# Ohms per cut, as the technology LEF gives them. The RC script sets a tenth of these for its
# estimates, so extraction puts them back.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# ROWS AND TRACKS
set site_name CoreSite
set site_width 0.48
set row_height 3.78
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set route_layers Metal2-Metal5

# One Metal5 track in four belongs to chip routing, at every multiple of this period.
set reserved_layer Metal5
set reserved_period 1.68

# Outline heights step by whole rows and whole reserved periods at once.
set height_step 15.12

# POWER GRID
# VDD straps stand at the offset plus whole pitches and VSS straps half a pitch further. A width of
# twice the offset plus whole pitches maps the straps of each net onto themselves under mirroring.
set power_net VDD
set ground_net VSS
set rail_width 0.44
set strap_layer TopMetal1
set strap_pitch 50.4
set strap_offset 12.48
set strap_width 3.0
set bar_layer Metal4
set bar_width 0.8

# Stacks and SRAM straps sit on the middle track of every third reserved period.
set stack_period 3
set sram_strap_width 0.8
set sram_strap_period 3

# PLACEMENT
# One free site on each side of these cells. The kit has no full-adder cell, so that part of the
# rule names no master.
set padded_masters {sg13g2_sdfrbp* sg13g2_slgcp* sg13g2_lgcp* sg13g2_mux4*}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*}
set thread_count 8

# CLOCK TREE
# The library's fanout limit of 8 binds clock nets too, so leaf clusters hold at most 8 sinks.
set clock_cluster_size 8
set clock_root_buffer sg13g2_buf_16
# Leaves sized to their load: a 150 ps aim at the slow corner gives two- and four-drive leaves where
# the libraries' pace (84 ps) took eight-drive ones for eight sinks, and stays under the 150 ps of
# clock pin slew that the typical corner allows.
set clock_leaf_slew 0.15
set trunk_layers Metal4-Metal5
set trunk_rule clock_trunk
set trunk_rule_width {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}
set trunk_rule_spacing {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}

# TIMING REPAIR
# Hold into the SRAMs (0.74 ns of hold time at the slow corner) needs 0.1 ns of margin to survive
# extraction. The same margin everywhere costs about 170 buffers in a partition.
set setup_margin 0.05
set hold_margin 0.10
set repair_max_slew 0.6

# GLOBAL ROUTE
# Capacity cuts by layer. Metal2 carries most pin access, so it keeps the most room free.
set layer_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1}

# FINISH
set antenna_diode sg13g2_antennanp
set antenna_margin 10
# Decap cells break rule M1.b of the kit's deck, so the rows are filled with plain fill cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# Slack that an ECO round on the routed database must leave in every scene. The extraction rules
# are nominal, and sign-off reads their capacitance 1.12 times at the slow corner and 0.88 times at
# the fast one, so the ECO does the same. Its slack still read 0.03 ns above sign-off's hold and up
# to 0.47 ns above its setup on the first routed top, hence the margins.
set eco_setup_margin 0.10
set eco_hold_margin 0.05
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# MEASUREMENTS
# Trunk wire below Metal4 counts as pin access within this distance of a pin of its net. It covers
# the via stack and the jog of up to ten Metal4 tracks that the router makes to land beside a pin.
set trunk_pin_access 5.0
