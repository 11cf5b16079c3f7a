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

# PARTITION BRANCHES
# A net that reaches partition pins and many top registers, such as a core reset, reaches the pins
# through the fanout tree that placement built for all its loads, which crossed the spine through
# 30 buffers. The partition pins are taken off that tree onto a buffer of their own, beside the
# tree's root driver.
proc tree_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return [list $net $driver] }
        set net [[$driver findITerm A] getNet]
    }
}
proc tree_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            incr loads [tree_loads [[$inst findITerm X] getNet]]
        } else {
            incr loads
        }
    }
    return $loads
}
if {[info exists partition_places]} {
    set buffer_master [[ord::get_db] findMaster $partition_branch_cell]
    set branch_loads {}
    foreach {name column row orientation} $partition_places {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
            lassign [tree_root $net] root driver
            if {$root eq $net || $driver eq "" || [tree_loads $root] <= $partition_branch_fanout} continue
            dict lappend branch_loads [$root getName] $iterm
        }
    }
    set branches 0
    dict for {root_name iterms} $branch_loads {
        set root [$block findNet $root_name]
        lassign [tree_root $root] root driver
        set buffer [odb::dbInst_create $block $buffer_master partition_branch_buffer_$branches]
        set branch [odb::dbNet_create $block partition_branch_$branches]
        [$buffer findITerm A] connect $root
        [$buffer findITerm X] connect $branch
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $branch
        }
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        incr branches
    }
    puts "partition branches: $branches nets reach the partition pins through a buffer of their own"
    if {$branches} {
        puts "regions: [assign_new_cells] branch buffers joined a region"
        detailed_placement
    }
}

# CLOCK GATES OF SEVERAL SETS
# Synthesis gives one clock gate to each enable, so registers of all three sets that share a write
# strobe share a gate in the common region. That gate would be one cell whose upset reaches every
# set, and its tree spans all three bands and came out 0.17 ns later than the rest. Each set's
# registers get a copy of the gate of their own, in their band beside them.
proc gate_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    return $sinks
}
set cloned 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    set by_set {}
    foreach iterm [gate_sinks $output] {
        set group [[$iterm getInst] getGroup]
        set name [expr {$group eq "NULL" ? "common" : [$group getName]}]
        dict lappend by_set $name $iterm
    }
    if {[llength [lsearch -all -regexp [dict keys $by_set] {^set\d+$}]] < 2} continue
    set first 1
    dict for {name iterms} $by_set {
        if {$first} {
            set gate $inst
            set first 0
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$name]
            foreach pin {CLK GATE SCE} { [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet] }
            set net [odb::dbNet_create $block [$output getName]_$name]
            [$gate findITerm GCLK] connect $net
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $net
            }
            incr cloned
        }
        set x 0
        set y 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        $gate setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
        $gate setPlacementStatus PLACED
        set group [$block findGroup $name]
        if {[$gate getGroup] ne "NULL"} { [$gate getGroup] removeInst $gate }
        if {$group ne "NULL"} { $group addInst $gate }
    }
}
puts "clock gates: $cloned copies for the sets' own registers"
if {$cloned} { detailed_placement }

# CLOCK TREE
# Trunk nets get their own rule below, so the builder adds none.
estimate_parasitics -placement
set clock_tree_options {}
tool_hook clock_tree
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -root_buf $clock_root_buffer -apply_ndr none \
    {*}$clock_tree_options
puts "regions: [assign_new_cells] clock cells joined a region"
detailed_placement

# PARTITION CLOCK ENTRIES
# The partitions' registers sit behind their own trees, whose mean arrival the partition's views
# give at the edge that the pin sees. Buffers ahead of each partition clock pin bring that mean to
# the top's own registers. The ECO sets them again on the routed arrivals.
if {[info exists partition_master]} {
    set partitions [lmap {name column row orientation} $partition_places { set name }]
    set added 0
    while {$added < $entry_cell_limit} {
        estimate_parasitics -placement
        set total 0.0
        foreach name $partitions {
            set pin [get_pins $name/core_clk]
            set total [expr {$total + [[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] arrival] * 1e9 + [partition_internal_mean $pin]}]
        }
        set gap [expr {[mean_flop_arrival $main_clock slow] + $entry_lead - $total / [llength $partitions]}]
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

# ROOT DELAY
# The neighbours' trees are balanced to the insertion limit, so the core tree is delayed at its
# root, ahead of the first branch. Every core path shares the delay, and pessimism removal takes
# its derates off again.
if {[info exists main_clock_target]} {
    lassign [delay_clock_root $main_clock $main_clock_target] added gap
    puts "root delay: $added cells behind $main_clock, [format %.3f $gap] ns left to [format %.2f $main_clock_target] ns"
    puts "regions: [assign_new_cells] root delay cells joined a region"
    detailed_placement
}

# RESULT STREAM SINKS
# The result stream's registers face the neighbours' clock at the ports, so they sit at the top of
# the tree. Each branch that reaches only them gets buffers ahead of it, a round at a time, while a
# whole buffer fits below the target.
proc sink_arrivals {pins} {
    assign_new_cells
    detailed_placement
    estimate_parasitics -placement
    set arrivals {}
    foreach pin $pins { dict set arrivals [get_full_name $pin] [expr {[clock_pin_arrival $pin] * 1e9}] }
    return $arrivals
}
# The result stream's lifts stand behind the gates of the registers that they delay. The top's
# own lifts may take a gated branch whole: behind the gates they took three times the cells and
# trunk nets, and the bands' global route overflowed by a third more.
if {[info exists result_clock_target]} {
    set ::lift_behind_gates 1
    set result_pins [result_stream_sinks $main_clock]
    set clock_root [[$block findBTerm $main_clock] getNet]
    for {set round 0} {$round < $result_lift_limit} {incr round} {
        set arrivals [sink_arrivals $result_pins]
        set lifted 0
        foreach branch [own_branches $clock_root $arrivals $result_lift_spread] {
            lassign $branch branch_net loads sinks
            if {$result_clock_target - [mean_arrival $sinks $arrivals] < $result_lift_step} continue
            set pins [lmap load $loads { get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]" }]
            insert_buffer -net [$branch_net getName] -load_pins $pins -buffer_cell $result_lift_cell \
                -buffer_name result_clock_lift -net_name result_clock_lift
            incr lifted
        }
        set times [dict values $arrivals]
        puts [format "result stream sinks: %d from %.3f to %.3f ns, %d branches lifted" [dict size $arrivals] \
                  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $lifted]
        if {!$lifted} break
    }

    # What is left below the target is less than one buffer, and sizing takes it up.
    lassign [size_result_lifts $result_pins $result_clock_target sink_arrivals] sized turns nested
    set arrivals [sink_arrivals $result_pins]
    set times [dict values $arrivals]
    puts [format "result stream sinks: %d from %.3f to %.3f ns after sizing %d lifts in %d turns, %d nested ones kept" \
              [dict size $arrivals] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $sized $turns $nested]
    set lifts [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] result_clock_lift*]]
    puts "result stream lift: $lifts cells"
    unset ::lift_behind_gates
}

# TOP SINK LIFT
# The top's own registers must lie within top_sink_budget of the partitions' mean, and routing
# spreads their arrivals by about 0.1 ns beyond the estimate here, most on the crowded branches. Early
# branches of the top's own registers therefore get a buffer ahead of them, a round at a time, until
# every sink lies within top_lift_window of the latest. SRAM clock pins count, as the budget counts
# them.
if {[info exists top_lift_window]} {
    set result_names {}
    foreach pin [result_stream_sinks $main_clock] { dict set result_names [get_full_name $pin] 1 }
    set top_pins {}
    foreach pin [all_registers -clock $main_clock -rise_clock $main_clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] getName] eq $partition_master || [dict exists $result_names [get_full_name $pin]]} continue
        lappend top_pins $pin
    }
    # The latest sink before any lift is the ceiling, which no lifted sink may pass.
    set clock_root [[$block findBTerm $main_clock] getNet]
    set arrivals [sink_arrivals $top_pins]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    for {set round 0} {$round < $top_lift_limit} {incr round} {
        if {$round} { set arrivals [sink_arrivals $top_pins] }
        set early {}
        dict for {pin time} $arrivals { if {$time < $latest - $top_lift_window} { dict set early $pin $time } }
        set lifts {}
        foreach branch [own_branches $clock_root $early $result_lift_spread] {
            lassign $branch branch_net loads sinks
            if {[tcl::mathfunc::max {*}[lmap sink $sinks { dict get $early $sink }]] + $top_lift_step > $latest} continue
            set pins [lmap load $loads { get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]" }]
            insert_buffer -net [$branch_net getName] -load_pins $pins -buffer_cell [lindex $top_lift_cells 0] \
                -buffer_name top_clock_lift -net_name top_clock_lift
            lappend lifts [list [net_driver [[lindex $loads 0] getNet]] $sinks]
        }

        # A lift that takes a sink past the ceiling is sized up, and taken out where no size keeps
        # its sinks under it.
        set lifted [llength $lifts]
        foreach master [concat [lrange $top_lift_cells 1 end] remove] {
            set measured [sink_arrivals $top_pins]
            set over {}
            foreach lift $lifts {
                lassign $lift inst sinks
                if {[tcl::mathfunc::max {*}[lmap sink $sinks { dict get $measured $sink }]] > $latest} { lappend over $lift }
            }
            if {![llength $over]} break
            foreach lift $over {
                set inst [lindex $lift 0]
                if {$master eq "remove"} {
                    set input [[$inst findITerm A] getNet]
                    set output [[$inst findITerm X] getNet]
                    foreach iterm [$output getITerms] {
                        if {[$iterm getInst] eq $inst} continue
                        $iterm disconnect
                        $iterm connect $input
                    }
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $output
                    incr lifted -1
                } else {
                    $inst swapMaster [[ord::get_db] findMaster $master]
                }
            }
            set lifts $over
        }
        set times [dict values $arrivals]
        puts [format "top sinks: %d from %.3f to %.3f ns, %d early, %d branches lifted" [dict size $arrivals] \
                  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict size $early] $lifted]
        if {!$lifted} break
    }
    set arrivals [sink_arrivals $top_pins]
    set times [dict values $arrivals]
    set lifts [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] top_clock_lift*]]
    puts [format "top sinks: %d from %.3f to %.3f ns after %d lift cells" [dict size $arrivals] \
              [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $lifts]
}

# CLOCK BALANCE
# In shift mode one tester clock drives every clock port, so the smaller trees are delayed at their
# root to the main tree's mean arrival. Their functional paths cross asynchronously and do not care,
# but hold between the domains in shift mode would otherwise cost delay cells on functional paths.
foreach port $balanced_clocks {
    lassign [delay_clock_root $port [mean_flop_arrival $main_clock slow]] added gap
    puts "clock balance: $added cells behind $port, [format %.3f $gap] ns left to $main_clock"
}
if {[llength $balanced_clocks]} {
    puts "regions: [assign_new_cells] balance cells joined a region"
    detailed_placement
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
