# TRUNK NETS
# A trunk net is a clock net that drives a buffer, an inverter or a clock gate of the tree, from the
# clock pin down to the inputs of the last buffer level. Nets that reach only register and SRAM
# clock pins are leaf nets.
proc clock_tree_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    regexp {^sg13g2_(buf|inv|dlygate\w*|slgcp|lgcp)_} [$master getName]
}

proc trunk_nets {} {
    set block [ord::get_db_block]
    set trunks {}
    set waiting {}
    set seen {}
    foreach port $::clock_ports {
        set start [[$block findBTerm $port] getNet]
        lappend waiting $start
        dict set seen [$start getName] 1
    }
    while {[llength $waiting]} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        set trunk 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![clock_tree_cell $inst]} continue
            # A clock gate passes the clock only from its clock input.
            if {[string match *gcp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
            set trunk 1
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                lappend waiting $next
            }
        }
        if {$trunk} { lappend trunks $net }
    }
    return $trunks
}

# Mean late arrival of a clock at its own flops in one scene, SRAMs and blocks left out.
proc mean_flop_arrival {clock scene} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} continue
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} continue
        set total [expr {$total + [$path arrival]}]
        incr count
    }
    expr {$count ? $total / $count * 1e9 : 0.0}
}

# Name of the clock that a port defines.
proc port_clock {port} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $port} { return [get_name $clock] }
        }
    }
    error "no clock is defined on port $port"
}

# Clock pins of the result stream's registers: every register of its hierarchy and every register
# on a path from or to its ports.
proc result_stream_sinks {clock} {
    set inputs [get_ports -quiet $::result_ports -filter "direction == input"]
    set outputs [get_ports -quiet $::result_ports -filter "direction == output"]
    if {![llength $inputs] || ![llength $outputs]} { error "no result stream ports match $::result_ports" }
    set members {}
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]] {
        dict set members [get_full_name $cell] 1
    }
    set sinks {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $members $cell] || [regexp $::result_stream_pattern $cell]} { lappend sinks $pin }
    }
    return $sinks
}

# Late arrival of a clock pin in seconds, at the worst scene.
proc clock_pin_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { error "[get_full_name $pin] has no clock arrival" }
    $path arrival
}

# Sinks below a load pin of a clock net, and whether every sink there is one of the given ones.
# Arrivals are keyed by pin name as the timer prints it, without the database's escapes.
proc branch_sinks {iterm arrivals} {
    set inst [$iterm getInst]
    set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    if {[dict exists $arrivals $name]} { return [list 1 [list $name]] }
    if {![clock_tree_cell $inst]} { return {0 {}} }
    if {[string match *gcp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} { return {0 {}} }
    # Where ::lift_behind_gates is set, a clock gate's branch is never taken whole, so that a cell
    # that moves its sinks goes behind the gate and stops with it.
    set own [expr {!([info exists ::lift_behind_gates] && [string match *gcp* [[$inst getMaster] getName]])}]
    set sinks {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[llength [[$output getNet] getBTerms]]} { set own 0 }
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} continue
            lassign [branch_sinks $load $arrivals] load_own load_sinks
            if {!$load_own} { set own 0 }
            lappend sinks {*}$load_sinks
        }
    }
    list [expr {$own && [llength $sinks]}] $sinks
}

# Branches of a clock tree that reach only the given sinks, each taken as high in the tree as its
# sinks' arrivals lie within the spread, so that one cell ahead of it moves them all alike. Returns
# {net load_pins sinks} for each, with the branches of one net joined where they fit together.
proc own_branches {net arrivals spread} {
    set found {}
    set branches {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        lassign [branch_sinks $load $arrivals] own sinks
        if {![llength $sinks]} continue
        set times [lmap sink $sinks { dict get $arrivals $sink }]
        if {$own && [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] <= $spread} {
            dict set found $load $sinks
            continue
        }
        foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend branches {*}[own_branches [$output getNet] $arrivals $spread]
            }
        }
    }
    if {![dict size $found]} { return $branches }
    set all [concat {*}[dict values $found]]
    set times [lmap sink $all { dict get $arrivals $sink }]
    if {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] <= $spread} {
        lappend branches [list $net [dict keys $found] $all]
    } else {
        dict for {load sinks} $found { lappend branches [list $net [list $load] $sinks] }
    }
    return $branches
}

# Cells go in between a clock port and its tree, each beside the cell that it drives, until the
# clock's mean register arrival nears the target: delay cells while a whole one fits, then buffers
# to within half of one. Returns the number of cells added and the gap left.
proc delay_clock_root {port target} {
    set block [ord::get_db_block]
    set clock [port_clock $port]
    set added 0
    foreach {cell step last} [list $::root_delay_cell $::root_delay_step 0 $::root_trim_cell $::root_trim_step 1] {
        while {$added < $::root_delay_limit} {
            estimate_parasitics -placement
            set gap [expr {$target - [mean_flop_arrival $clock slow]}]
            if {$gap < ($last ? $step / 2 : $step)} break
            set net [[$block findBTerm $port] getNet]
            set first [[lindex [$net getITerms] 0] getInst]
            insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name ${port}_delay -net_name ${port}_delay
            set inst [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
            $inst setLocation {*}[$first getLocation]
            $inst setPlacementStatus PLACED
            incr added
        }
    }
    list $added $gap
}

proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    error "net [$net getName] has no driver"
}

proc mean_arrival {sinks arrivals} {
    expr {[tcl::mathop::+ {*}[lmap sink $sinks { dict get $arrivals $sink }]] / [llength $sinks]}
}

# Each lift cell ahead of the result stream's branches takes the size that brings its sinks' mean
# arrival nearest the target, or becomes a delay cell where it drives one sink at most, which keeps
# slow edges off the registers' clock pins. A lift that covers more sinks than another one further
# down keeps its size. The cells nearest the sinks go first, since their load gives the sizes the
# widest spread, then those ahead of them. Lifts on different nets try each size at once, and those
# that share a net take turns, since each one's input load moves the others. The measure proc gives
# the sinks' arrivals in ns by pin name. Returns the number of lifts sized, the turns taken, the
# nested lifts kept and the cells that changed their master.
proc size_result_lifts {pins target measure} {
    set block [ord::get_db_block]
    set arrivals [$measure $pins]
    set lifts {}
    set below {}
    foreach inst [$block getInsts] {
        if {![string match result_clock_lift* [$inst getName]]} continue
        set sink_loads 0
        set height 0
        set next $inst
        while {$next ne ""} {
            set load_cells [lmap load [[[$next findITerm X] getNet] getITerms] { expr {[$load isInputSignal] ? [$load getInst] : [continue]} }]
            set next ""
            foreach cell $load_cells {
                if {[string match result_clock_lift* [$cell getName]]} {
                    set next $cell
                    incr height
                } elseif {$height == 0 && ![clock_tree_cell $cell]} {
                    incr sink_loads
                }
            }
        }
        set sinks [lindex [branch_sinks [$inst findITerm A] $arrivals] 1]
        lappend lifts [list $inst [expr {$sink_loads <= 1}] $sinks [[[$inst findITerm A] getNet] getName] $height]
        foreach sink $sinks { dict lappend below $sink [list $inst [llength $sinks]] }
    }
    set nested {}
    dict for {sink covering} $below {
        set smallest [tcl::mathfunc::min {*}[lmap lift $covering { lindex $lift 1 }]]
        foreach lift $covering { if {[lindex $lift 1] > $smallest} { dict set nested [lindex $lift 0] 1 } }
    }
    set masters {}
    set passes {}
    foreach lift $lifts {
        lassign $lift inst light sinks net height
        if {[dict exists $nested $inst]} continue
        dict set masters $inst [[$inst getMaster] getName]
        dict set passes $height $net [concat [expr {[dict exists $passes $height $net] ? [dict get $passes $height $net] : {}}] [list $lift]]
    }
    set rounds 0
    foreach height [lsort -integer [dict keys $passes]] {
        set turns [dict get $passes $height]
        set count [tcl::mathfunc::max {*}[lmap {net group} $turns { llength $group }]]
        for {set turn 0} {$turn < $count} {incr turn} {
            incr rounds
            set trying {}
            dict for {net group} $turns { if {$turn < [llength $group]} { lappend trying [lindex $group $turn] } }
            set best {}
            foreach cell [concat $::result_lift_sizes $::result_lift_delays] {
                set delay_cell [expr {$cell in $::result_lift_delays}]
                set tried {}
                foreach lift $trying {
                    lassign $lift inst light
                    if {$delay_cell && !$light} continue
                    replace_cell [$inst getName] $cell
                    lappend tried $lift
                }
                set arrivals [$measure $pins]
                foreach lift $tried {
                    lassign $lift inst light sinks
                    set miss [expr {abs($target - [mean_arrival $sinks $arrivals])}]
                    if {![dict exists $best $inst] || $miss < [lindex [dict get $best $inst] 1]} { dict set best $inst [list $cell $miss] }
                }
            }
            dict for {inst choice} $best { replace_cell [$inst getName] [lindex $choice 0] }
        }
    }
    set changed {}
    dict for {inst master} $masters { if {[[$inst getMaster] getName] ne $master} { lappend changed $inst } }
    list [dict size $masters] $rounds [dict size $nested] $changed
}

# Mean register arrival inside a partition behind its clock pin, at the slow corner, in ns: its
# slow view's figure at the pin's present edge, between the transitions that the view gives.
proc partition_internal_mean {pin} {
    set name $::abstract_dir/${::partition_master}_slow.clock
    set file [open $name]
    set table {}
    foreach line [split [read $file] \n] {
        if {[regexp {^mean_arrival_ns_at_transition\s+(\S+)\s+(\S+)$} $line -> transition mean]} { lappend table [list $transition $mean] }
    }
    close $file
    if {[llength $table] < 2} { error "$name has no table of the mean arrival against the clock pin's transition" }
    set slew [get_property $pin slew_max]
    set table [lsort -real -index 0 $table]
    if {$slew < [lindex $table 0 0] || $slew > [lindex $table end 0]} {
        error [format "%s: transition %.3f ns at %s lies outside the view's table" $name $slew [get_full_name $pin]]
    }
    foreach low [lrange $table 0 end-1] high [lrange $table 1 end] {
        lassign $low t0 m0
        lassign $high t1 m1
        if {$slew <= $t1} { return [expr {$m0 + ($m1 - $m0) * ($slew - $t0) / ($t1 - $t0)}] }
    }
}
