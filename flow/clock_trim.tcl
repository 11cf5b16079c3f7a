source $flow_dir/clock_nets.tcl

# RESULT BRANCHES
# The tree builder's estimate misses the routed arrivals of the result stream's branches by a
# different amount on each branch, so the window is met here on the routed and extracted design.
# Every leaf net that reaches result sinks is one branch, behind a clock gate or not.
# A trim works on the result stream's sinks and window, or on another set of sinks where trim_set
# names them, with its window, margins and label.
proc trim_sinks {} {
    if {[info exists ::trim_set]} { return [dict get $::trim_set sinks] }
    result_stream_sinks $::main_clock
}

proc trim_window {} {
    if {[info exists ::trim_set]} { return [dict get $::trim_set window] }
    return $::result_clock_window
}

proc trim_margins {} {
    if {[info exists ::trim_set]} { return [dict get $::trim_set margins] }
    return $::result_trim_margins
}

proc trim_label {} {
    if {[info exists ::trim_set]} { return [dict get $::trim_set label] }
    return "result stream sinks"
}

proc trim_arrivals {pins} {
    set arrivals {}
    foreach pin $pins { dict set arrivals [get_full_name $pin] [expr {[clock_pin_arrival $pin] * 1e9}] }
    return $arrivals
}

proc branch_span {members arrivals} {
    set times [lmap pin $members { dict get $arrivals [get_full_name $pin] }]
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc net_driver_cell {net} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return [get_cells -of_objects $pin]
    }
    return ""
}

proc master_name {cell} {
    [[sta::sta_to_db_inst $cell] getMaster] getName
}

# A buffer, inverter or delay cell whose net reaches nothing but the given number of loads can be
# sized for them alone.
proc own_driver {net loads} {
    set cell [net_driver_cell $net]
    if {$cell eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [master_name $cell]]} { return "" }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != $loads} { return "" }
    return $cell
}

# Drivers of a branch from its leaf upwards, while the sinks below each are result sinks alone,
# each with the names of those sinks.
proc own_chain {net members} {
    set chain {}
    set cell [own_driver $net [llength $members]]
    while {$cell ne "" && [llength $chain] < $::result_trim_levels} {
        set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
        lassign [branch_sinks [sta::sta_to_db_pin $input] $::trim_routed] own sinks
        if {!$own} break
        lappend chain [list $cell $sinks]
        set net [get_nets -quiet -of_objects $input]
        if {$net eq ""} break
        set cell [net_driver_cell $net]
        if {$cell ne "" && ![regexp {^sg13g2_(buf|inv|dlygate)} [master_name $cell]]} break
    }
    return $chain
}

proc result_branches {} {
    set branches {}
    foreach pin [trim_sinks] {
        dict lappend branches [get_full_name [get_nets -of_objects $pin]] $pin
    }
    return $branches
}

proc trim_report {label} {
    set arrivals [trim_arrivals [trim_sinks]]
    set times [lsort -real [dict values $arrivals]]
    lassign [trim_window] low high
    set below 0
    set above 0
    foreach time $times {
        if {$time < $low} { incr below }
        if {$time > $high} { incr above }
    }
    puts [format "eco: %s %s %.3f to %.3f ns (%d sinks, %d below and %d above the window)" [trim_label] \
              $label [lindex $times 0] [lindex $times end] [llength $times] $below $above]
}

# The slowest trim cell that may drive the given number of sinks: the last delay cell where delay
# cells may drive them, else the first cell, the smallest buffer.
proc slowest_trim_cell {sinks} {
    if {$sinks <= $::result_trim_delay_fanout} {
        set delays [lsearch -all -inline $::result_trim_cells *dly*]
        if {[llength $delays]} { return [lindex $delays end] }
    }
    lindex $::result_trim_cells 0
}

# Branches whose sinks leave the window, by the routed arrivals.
proc trim_plan {} {
    lassign [trim_window] low high
    set branches [result_branches]
    set arrivals [trim_arrivals [concat {*}[dict values $branches]]]
    set ::trim_routed $arrivals
    set plan {}
    set stuck 0
    dict for {net members} $branches {
        lassign [branch_span $members $arrivals] first last
        if {$first >= $low && $last <= $high} continue
        set chain [own_chain $net $members]
        # An inverter cannot be sized slow enough, so an early branch behind one gets a trim cell, as
        # does one behind a size that the trim does not try.
        if {[llength $chain]} {
            set master [master_name [lindex $chain 0 0]]
            if {$master ni [concat $::result_trim_cells $::result_trim_inverters]} {
                set chain {}
            } elseif {$first < $low && [string match sg13g2_inv* $master]} {
                set chain {}
            } elseif {$first < $low && $master eq [slowest_trim_cell [llength $members]]} {
                # Already the slowest cell that may drive these sinks: a further trim cell goes in
                # between it and them.
                set chain {}
            }
        }
        if {$last > $high && ![llength $chain]} {
            incr stuck
            continue
        }
        lappend plan [list $net $members $chain]
    }
    set ::trim_stuck $stuck
    return $plan
}

# TRIM
# Each early branch of the plan gets a trim cell ahead of its sinks, unless a cell drives it alone,
# which is sized again instead, as is the cell ahead of a late branch. Every size is tried on all
# branches at once with estimated wires, and each branch keeps the one whose change, added to its
# routed arrivals, sits nearest the middle of the window less its margins. Where that still misses,
# the cell one level up is sized in the next pass, for all the sinks below it. Delay cells only
# drive a few sinks, to keep slow edges off the clock pins.
proc trim_prediction {members estimate} {
    set first Inf
    set last -Inf
    foreach name $members {
        set time [expr {[dict get $::trim_routed $name] + [dict get $estimate $name] - [dict get $::trim_base $name]}]
        set first [expr {min($first, $time)}]
        set last [expr {max($last, $time)}]
    }
    set miss [expr {max($::trim_floor - $first, $last - $::trim_ceiling, 0.0)}]
    list [list $miss [expr {abs(($first + $last) / 2 - ($::trim_floor + $::trim_ceiling) / 2)}]] $first $last
}

proc better {score than} {
    expr {[lindex $score 0] < [lindex $than 0] || ([lindex $score 0] == [lindex $than 0] && [lindex $score 1] < [lindex $than 1])}
}

# Sizes each mover {inst members}, and returns {inst cell score first last} for each.
proc trim_pass {movers} {
    estimate_parasitics -placement
    set estimate [trim_arrivals $::trim_pins]
    set best {}
    foreach mover $movers {
        lassign $mover inst members
        dict set best $inst [list [[$inst getMaster] getName] {*}[trim_prediction $members $estimate]]
    }
    foreach family [list $::result_trim_cells $::result_trim_inverters] {
        set group [lmap mover $movers { expr {[[[lindex $mover 0] getMaster] getName] in $family ? $mover : [continue]} }]
        if {![llength $group]} continue
        foreach cell $family {
            set delay_cell [string match *dly* $cell]
            set tried {}
            foreach mover $group {
                lassign $mover inst members
                if {$delay_cell && [llength $members] > $::result_trim_delay_fanout} continue
                replace_cell [$inst getName] $cell
                lappend tried $mover
            }
            if {![llength $tried]} continue
            estimate_parasitics -placement
            set estimate [trim_arrivals $::trim_pins]
            foreach mover $tried {
                lassign $mover inst members
                set prediction [trim_prediction $members $estimate]
                if {[better [lindex $prediction 0] [lindex [dict get $best $inst] 1]]} { dict set best $inst [list $cell {*}$prediction] }
            }
        }
        foreach mover $group {
            set inst [lindex $mover 0]
            replace_cell [$inst getName] [lindex [dict get $best $inst] 0]
        }
    }
    return $best
}

# A trim cell of the given master ahead of the given sink pins, at their centre. Returns it.
proc trim_insert {members master} {
    set dbu [[ord::get_db_block] getDefUnits]
    set x 0.0
    set y 0.0
    foreach pin $members {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $members]
    insert_buffer -load_pins $members -buffer_cell $master -buffer_name clock_trim -net_name clock_trim \
        -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
    sta::sta_to_db_inst [net_driver_cell [get_nets -of_objects [lindex $members 0]]]
}

# Takes a trim cell out: its loads move onto its input net.
proc trim_bypass {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc trim_result_clock {plan} {
    lassign [trim_window] low high
    lassign [trim_margins] low_margin high_margin
    set ::trim_floor [expr {$low + $low_margin}]
    set ::trim_ceiling [expr {$high - $high_margin}]
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]

    set ::trim_pins [trim_sinks]
    set pin_objects {}
    foreach pin $::trim_pins { dict set pin_objects [get_full_name $pin] $pin }
    estimate_parasitics -placement
    set ::trim_base [trim_arrivals $::trim_pins]

    # LEAF PASS
    set masters {}
    set movers {}
    set added 0
    foreach item $plan {
        lassign $item net members chain
        if {[llength $chain]} {
            set inst [sta::sta_to_db_inst [lindex $chain 0 0]]
            dict set masters $inst [[$inst getMaster] getName]
        } else {
            set chain [list [list [sta::db_inst_to_sta [trim_insert $members [lindex $::result_trim_cells 0]]]]]
            incr added
        }
        set inst [sta::sta_to_db_inst [lindex $chain 0 0]]
        lappend movers [list $inst [lmap pin $members { get_full_name $pin }] [lrange $chain 1 end]]
    }
    set best [trim_pass $movers]

    # UPPER PASSES
    for {set level 0} {$level < $::result_trim_levels - 1} {incr level} {
        set upper {}
        foreach mover $movers {
            lassign $mover inst members chain
            if {[llength $chain] <= $level} continue
            set below [expr {$level ? [sta::sta_to_db_inst [lindex $chain $level-1 0]] : $inst}]
            if {![dict exists $best $below] || [lindex [dict get $best $below] 1 0] == 0} continue
            lassign [lindex $chain $level] cell sinks
            set above [sta::sta_to_db_inst $cell]
            if {[dict exists $masters $above]} continue
            dict set masters $above [[$above getMaster] getName]
            lappend upper [list $above $sinks]
        }
        if {![llength $upper]} break
        set best [dict merge $best [trim_pass $upper]]
    }

    # SECOND PASS
    # A branch that no size brought inside the margins gets one more trim cell ahead of its sinks
    # where it is early; where it is late behind a trim cell of its own, that cell comes out if the
    # branch then misses by less.
    estimate_parasitics -placement
    set estimate [trim_arrivals $::trim_pins]
    set cascade {}
    set removed 0
    foreach mover $movers {
        lassign $mover inst members chain
        lassign [trim_prediction $members $estimate] score first last
        if {[lindex $score 0] == 0} continue
        set pins [lmap name $members { dict get $pin_objects $name }]
        if {$first < $::trim_floor} {
            lappend cascade [list [trim_insert $pins [lindex $::result_trim_cells 0]] $members]
            incr added
        } elseif {[string match clock_trim* [$inst getName]]} {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set location [$inst getLocation]
            trim_bypass $inst
            estimate_parasitics -placement
            set without [trim_prediction $members [trim_arrivals $::trim_pins]]
            set choice [expr {[dict exists $best $inst] ? [dict get $best $inst] : ""}]
            dict unset best $inst
            if {[lindex $without 0 0] < [lindex $score 0]} {
                puts [format "trim: %s taken out, %.3f to %.3f ns expected" $name [lindex $without 1] [lindex $without 2]]
                incr removed
            } else {
                set back [trim_insert $pins $master]
                $back setLocation {*}$location
                if {$choice ne ""} { dict set best $back $choice }
            }
        }
    }
    if {[llength $cascade]} { set best [dict merge $best [trim_pass $cascade]] }

    # RESULT
    set resized 0
    set missed 0
    dict for {inst choice} $best {
        lassign $choice cell score first last
        $inst setPlacementStatus PLACED
        if {[dict exists $masters $inst] && [dict get $masters $inst] ne $cell} { incr resized }
        puts [format "trim: %s %s, %.3f to %.3f ns expected" [$inst getName] $cell $first $last]
    }
    estimate_parasitics -placement
    set estimate [trim_arrivals $::trim_pins]
    foreach mover $movers {
        lassign $mover inst members chain
        if {[lindex [trim_prediction $members $estimate] 0 0] > 0} { incr missed }
    }

    puts "eco: clock trim: $added cells added, $resized resized, $removed taken out, $missed branches expected outside the margins, [rule_new_trunks] new trunk nets"
    return [expr {$added + $resized + $removed}]
}

# Each net that now drives a new clock cell has become a trunk net, and takes the trunk rule and
# layers. Returns their number.
proc rule_new_trunks {} {
    set ::trunks {}
    foreach net [trunk_nets] {
        if {[$net getNonDefaultRule] ne "NULL"} continue
        assign_ndr -ndr $::trunk_rule -net [$net getName]
        lappend ::trunks $net
    }
    tool_hook trunk_layers
    llength $::trunks
}

# Nets kept from the routed design take their extracted values again, and the new ones keep the
# estimate, so that the repairs after the trim see the routed tree.
proc reread_parasitics {} {
    if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
        read_parasitics
        return
    }
    foreach scene [sta::scenes] {
        foreach corner $::timing_corners {
            if {[string match *$corner [$scene name]]} { read_spef -corner [$scene name] $::build_dir/eco_$corner.spef }
        }
    }
}
