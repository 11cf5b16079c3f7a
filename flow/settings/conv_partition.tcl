# CONSTRAINTS
set constraints(func) constraints/conv_partition/func.sdc
set constraints(shift) constraints/conv_partition/shift.sdc

# FLOORPLAN
set target_utilization 0.52
set target_aspect 1.5
# The outline stays release 2.0's (52.93% of its netlist); release 2.1's clock gates and enables add
# 0.33 points to it.
set utilization_tolerance 0.015
# The outline is fixed at RTL freeze, from the frozen netlist at 52%
set fixed_outline {1133.76 771.12}
set common_band_height 30.0
set separation_height 20.0
set copy_count 3

# Each copy's SRAM sits at the west end of its band, pins facing south into a channel of rows.
set macro_orientation R0
set macro_halo_side 10.0
set macro_halo_pins 6.0

# PINS
set pin_layers {Metal2 Metal4}
set clock_pin_layer Metal4
set pin_length 0.8
set pin_corner_gap 10.0
set pin_group_gap 2.4
set pin_bar_clearance 0.96
set pin_sets {cmd_ wgt_ cfg_}
set pin_common {scan_out scan_in scan_en test_mode part_index copy_rst_n core_rst_n rd_ st_}

# GLOBAL PLACEMENT
set place_density 0.60

# SCAN
set scan_chain_count 8
set scan_column_width 40.0
set scan_region_order {common copy0 copy1 copy2}
set sync_first_stages {}
set scan_out_buffer sg13g2_buf_2
set lockup_latch sg13g2_dllrq_1
set tie_high sg13g2_tiehi

# CLOCK TREE
# Partition share of the core clock budgets: 2.4 ns of insertion and 0.25 ns of skew. The tree
# builder's bound leaves part of the skew budget for routing.
set clock_insertion_budget 2.4
set clock_skew_budget 0.25
set clock_max_skew 0.14
set clock_ports {core_clk}
# The views give the mean register arrival at these transitions of the clock pin's edge, in ns.
set clock_view_transitions {0.0 0.05 0.1 0.15 0.2 0.3}
set balanced_clocks {}
