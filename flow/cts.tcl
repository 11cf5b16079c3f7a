source [file join [file dirname [info script]] open.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/regions.tcl
source $flow_dir/clock_nets.tcl
open_scenes 6_place 0
set_placement_padding -masters $padded_masters -left 1 -right 1
set_routing_layers -signal $route_layers

# PORT BUFFERS
# Every port that switches gets a buffer of its own, in the common region beside the pins.
set block [ord::get_db_block]
set existing {}
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
buffer_ports
set port_buffers 0
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} continue
    [$block findGroup common] addInst $inst
    incr port_buffers
}
puts "port buffers: $port_buffers in the common region"
detailed_placement

# CLOCK TREE
# Trunk nets get their own rule below, so the builder adds none.
estimate_parasitics -placement
set clock_tree_options {}
tool_hook clock_tree
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -root_buf $clock_root_buffer -apply_ndr none \
    {*}$clock_tree_options
puts "regions: [assign_new_cells] clock cells joined a region"
detailed_placement

# CLOCK BALANCE
# In shift mode one tester clock drives every clock port, so the smaller trees are delayed at their
# root to the main tree's mean arrival. Their functional paths cross asynchronously and do not care,
# but hold between the domains in shift mode would otherwise cost delay cells on functional paths.
foreach port $balanced_clocks {
    set clock [port_clock $port]
    set added 0
    while {$added < $balance_cell_limit} {
        estimate_parasitics -placement
        set gap [expr {[mean_flop_arrival $main_clock slow] - [mean_flop_arrival $clock slow]}]
        if {$gap < $balance_cell_delay / 2} break
        set root [get_name [get_nets -of_objects [get_ports $port]]]
        insert_buffer -net $root -buffer_cell $balance_cell -buffer_name ${port}_balance -net_name ${port}_balance
        incr added
    }
    puts "clock balance: $added $balance_cell behind $port, [format %.3f $gap] ns left to $main_clock"
}
if {[llength $balanced_clocks]} {
    puts "regions: [assign_new_cells] balance cells joined a region"
    detailed_placement
}

# PARTITION CLOCK ENTRIES
# The partitions' registers sit behind their own trees, whose mean arrival the partition's views
# give. Buffers ahead of each partition clock pin bring that mean to the top's own registers.
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    error "cts: net [$net getName] has no driver"
}
if {[info exists partition_master]} {
    set clock_file [open $abstract_dir/${partition_master}_slow.clock]
    regexp {mean_arrival_ns\s+(\S+)} [read $clock_file] -> internal
    close $clock_file
    set partitions [lmap {name column row orientation} $partition_places { set name }]
    set added 0
    while {$added < $entry_cell_limit} {
        estimate_parasitics -placement
        set total 0.0
        foreach name $partitions {
            set pin [get_pins $name/core_clk]
            set total [expr {$total + [[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] arrival] * 1e9}]
        }
        set gap [expr {[mean_flop_arrival $main_clock slow] - $total / [llength $partitions] - $internal}]
        if {$gap < $entry_cell_delay / 2} break
        # Each buffer stands beside the one that drives it, so that the four branches keep their wires.
        foreach name $partitions {
            set net [get_name [get_nets -of_objects [get_pins $name/core_clk]]]
            insert_buffer -net $net -load_pins [list $name/core_clk] -buffer_cell $entry_cell \
                -buffer_name ${name}_clock_entry -net_name ${name}_clock_entry
            set entry [net_driver [[[$block findInst $name] findITerm core_clk] getNet]]
            set feeder [net_driver [[$entry findITerm A] getNet]]
            $entry setLocation {*}[$feeder getLocation]
            $entry setPlacementStatus PLACED
        }
        incr added
    }
    puts "partition clock entries: $added $entry_cell ahead of each pin, [format %.3f $gap] ns left"
    if {$added} {
        puts "regions: [assign_new_cells] entry cells joined a region"
        detailed_placement
    }
}

# TRUNK NETS
create_ndr -name $trunk_rule -width $trunk_rule_width -spacing $trunk_rule_spacing
set trunks [trunk_nets]
foreach net $trunks { assign_ndr -ndr $trunk_rule -net [$net getName] }
tool_hook trunk_layers
puts "trunk nets: [llength $trunks] on $trunk_layers with rule $trunk_rule"

# PORT BUDGETS
# The budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
foreach mode $timing_modes { read_mode_constraints $mode }
set_mode func
estimate_parasitics -placement
report_scenes tree

# REPAIR
tool_hook repair
set_repair_slew
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "regions: [assign_new_cells] repair cells joined a region"
detailed_placement
check_placement
save_stage 7_cts
write_def $build_dir/7_cts.def

# REPORTS
estimate_parasitics -placement
report_scenes repaired
set timing $build_dir/cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end > $timing
report_checks -path_delay min -group_path_count 10 -format end >> $timing
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $timing
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $timing
report_clock_latency > $build_dir/cts_clock.rpt
report_clock_skew >> $build_dir/cts_clock.rpt
