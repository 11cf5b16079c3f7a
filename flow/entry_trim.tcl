# PARTITION CLOCK ENTRIES
# The top's own core sinks are held within top_sink_budget of the partitions' mean arrival: the
# arrival at each partition's clock pin plus the mean behind it, which the partition's slow view
# gives at the pin's edge. The clock tree step sets the entry cells on estimated wires, and routed, the top's own
# sinks moved by about 0.1 ns against the partitions between two netlists of the same RTL, one way
# on one and the other way on the next. Here the entries are set again on the routed arrivals: all
# four alike, so that the trunk keeps its spread, with the change whose estimated effect, added to
# the routed arrivals, brings the partitions' mean nearest the middle of the top's own sinks.
# Later partitions take a larger entry cell or lose one; earlier ones take a smaller one or one
# more cell ahead of it. Arrivals are at the worst scene, the slow corner.

# The top's own core sinks, by name: every register and SRAM clock pin of core_clk outside the
# partitions, the result stream's sinks left out, which keep to their own window.
proc entry_top_sinks {} {
    set result {}
    if {[info exists ::result_clock_window]} {
        foreach pin [result_stream_sinks $::main_clock] { dict set result [get_full_name $pin] 1 }
    }
    set sinks {}
    foreach pin [all_registers -clock $::main_clock -rise_clock $::main_clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[[[sta::sta_to_db_inst $cell] getMaster] getName] eq $::partition_master} continue
        if {[dict exists $result [get_full_name $pin]]} continue
        lappend sinks $pin
    }
    if {![llength $sinks]} { error "eco: no top sink of $::main_clock found" }
    return $sinks
}

proc entry_pins {} {
    lmap {name column row orientation} $::partition_places { get_pins $name/core_clk }
}

# The partitions' mean register arrival, in ns: each one's clock pin arrival plus the mean behind
# it at the pin's edge.
proc entry_mean {} {
    set total 0.0
    set pins [entry_pins]
    foreach pin $pins { set total [expr {$total + [clock_pin_arrival $pin] * 1e9 + [partition_internal_mean $pin]}] }
    expr {$total / [llength $pins]}
}

# The entry cell of each partition: the cell that drives its clock pin, if it is one of the tree's
# buffers that drives that pin alone.
proc entry_cells {} {
    set cells {}
    foreach pin [entry_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver [net_driver $net]
        if {[llength [$net getITerms]] != 2 || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} { return {} }
        lappend cells $driver
    }
    return $cells
}

# Where the partitions' mean stands against the middle of the top's own sinks, in ns (positive:
# the partitions are late), and the worst distance of a top sink from that mean.
proc entry_offset {} {
    set times [lmap pin [entry_top_sinks] { expr {[clock_pin_arrival $pin] * 1e9} }]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [entry_mean]
    list [expr {$mean - ($low + $high) / 2}] [expr {max($mean - $low, $high - $mean)}] $low $high $mean
}

# Takes a cell out of the tree: its loads move onto its input net.
proc entry_bypass {inst} {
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

# A cell of the given master between each entry cell and the net that drives it, placed beside it.
proc entry_insert_ahead {entries master} {
    set added {}
    foreach inst $entries pin [entry_pins] {
        set name [lindex [split [get_full_name $pin] /] 0]
        set net [[$inst findITerm A] getNet]
        insert_buffer -net [$net getName] -load_pins [list [$inst getName]/A] -buffer_cell $master \
            -buffer_name ${name}_clock_lead -net_name ${name}_clock_lead
        set new [net_driver [[$inst findITerm A] getNet]]
        $new setLocation {*}[$inst getLocation]
        $new setPlacementStatus PLACED
        lappend added $new
    }
    return $added
}

# A new entry cell of the given master ahead of each partition clock pin, beside the cell that
# drives the pin, so that the branch keeps its wire.
proc entry_insert_cells {master} {
    set added {}
    foreach pin [entry_pins] {
        set name [lindex [split [get_full_name $pin] /] 0]
        set net [[sta::sta_to_db_pin $pin] getNet]
        set feeder [net_driver $net]
        insert_buffer -net [$net getName] -load_pins [list [get_full_name $pin]] -buffer_cell $master \
            -buffer_name ${name}_clock_entry -net_name ${name}_clock_entry
        set inst [net_driver [[sta::sta_to_db_pin $pin] getNet]]
        $inst setLocation {*}[$feeder getLocation]
        $inst setPlacementStatus PLACED
        lappend added $inst
    }
    return $added
}

# Sizes cells again; they may move when legalized.
proc entry_set_master {insts master} {
    foreach inst $insts {
        replace_cell [$inst getName] $master
        $inst setPlacementStatus PLACED
    }
}

# A candidate whose edge at a partition pin lies outside the view's table cannot be judged, so it
# is not taken.
proc entry_shift {base label} {
    estimate_parasitics -placement
    if {[catch {entry_mean} mean]} {
        puts "eco: $label: not judged, $mean"
        return ""
    }
    set shift [expr {$mean - $base}]
    puts [format "eco: %s: %+.3f ns" $label $shift]
    return $shift
}

proc entry_better {shift than offset} {
    if {$shift eq ""} { return 0 }
    expr {abs($offset + $shift) < abs($offset + [lindex $than 1])}
}

# Whether the entries need a change, by the routed arrivals; the offset is kept for the change.
proc entry_plan {} {
    lassign [entry_offset] offset worst low high mean
    puts [format "eco: top sinks %.3f to %.3f ns, partitions' mean %.3f ns, %+.3f ns off their middle, worst %.3f ns, limit %.2f ns" \
              $low $high $mean $offset $worst $::top_sink_budget]
    set ::entry_routed_offset $offset
    expr {$worst > $::top_sink_budget - $::entry_trim_margin}
}

# Cells that an earlier round put ahead of the entry cells, one a partition, or none.
proc entry_lead_cells {entries} {
    set cells {}
    foreach inst $entries {
        set driver [net_driver [[$inst findITerm A] getNet]]
        if {![string match *_clock_lead* [$driver getName]]} { return {} }
        lappend cells $driver
    }
    return $cells
}

# Makes the change that the plan asked for. Returns 1 if the entries changed.
proc trim_entries {} {
    set offset $::entry_routed_offset
    set entries [entry_cells]
    if {![llength $entries] && $offset >= 0} {
        puts "eco: the partitions' clock pins have no entry cells of their own to take out, left as they are"
        return 0
    }
    estimate_parasitics -placement
    set base [entry_mean]
    # Early partitions without entry cells get them here, as the clock tree step would have.
    set new_entries [expr {![llength $entries]}]
    if {$new_entries} { set entries [entry_insert_cells [lindex $::entry_trim_sizes 0]] }
    set original [[[lindex $entries 0] getMaster] getName]
    # {change shift}: no change, other sizes, cells ahead of the entries, or one entry cell fewer.
    set best [list "no change" 0.0]
    if {$new_entries} {
        set shift [entry_shift $base "new entry cells as $original"]
        if {[entry_better $shift $best $offset]} { set best [list "size $original" $shift] }
    }
    foreach master $::entry_trim_sizes {
        if {$master eq $original} continue
        entry_set_master $entries $master
        set shift [entry_shift $base "entry cells as $master"]
        if {[entry_better $shift $best $offset]} { set best [list "size $master" $shift] }
    }
    entry_set_master $entries $original

    # Cells ahead of the entries from an earlier round take another size, or are taken out.
    set leads [entry_lead_cells $entries]
    if {[llength $leads]} {
        set lead_master [[[lindex $leads 0] getMaster] getName]
        foreach master $::entry_trim_ahead {
            if {$master eq $lead_master} continue
            entry_set_master $leads $master
            set shift [entry_shift $base "cells ahead of the entry cells as $master"]
            if {[entry_better $shift $best $offset]} { set best [list "lead $master" $shift] }
        }
        entry_set_master $leads $lead_master
        foreach inst $leads { entry_bypass $inst }
        set shift [entry_shift $base "no cells ahead of the entry cells"]
        if {[entry_better $shift $best $offset]} { set best [list "lead none" $shift] }
        set leads [entry_insert_ahead $entries $lead_master]
    }
    if {$offset < 0} {
        set ahead [entry_insert_ahead $entries [lindex $::entry_trim_ahead 0]]
        foreach master $::entry_trim_ahead {
            entry_set_master $ahead $master
            set shift [entry_shift $base "$master ahead of the entry cells"]
            if {[entry_better $shift $best $offset]} { set best [list "ahead $master" $shift] }
        }
        if {[lindex $best 0 0] eq "ahead"} {
            entry_set_master $ahead [lindex $best 0 1]
        } else {
            foreach inst $ahead { entry_bypass $inst }
        }
        if {$new_entries && [lindex $best 0] eq "no change"} {
            foreach inst $entries { entry_bypass $inst }
        }
    } else {
        # One entry cell fewer, judged with it taken out, and put back if another change is better.
        set locations [lmap inst $entries { $inst getLocation }]
        foreach inst $entries { entry_bypass $inst }
        set shift [entry_shift $base "one entry cell fewer"]
        if {[entry_better $shift $best $offset]} {
            set best [list "fewer" $shift]
        } else {
            foreach inst [entry_insert_cells $original] location $locations { $inst setLocation {*}$location }
        }
    }
    lassign $best label shift
    if {[lindex $label 0] eq "size"} { entry_set_master [entry_cells] [lindex $label 1] }
    if {$label eq "lead none"} {
        foreach inst $leads { entry_bypass $inst }
    } elseif {[lindex $label 0] eq "lead"} {
        entry_set_master $leads [lindex $label 1]
    }
    puts [format "eco: partition clock entries: %s, %+.3f ns expected, the partitions' mean then %+.3f ns off the middle" \
              $label $shift [expr {$offset + $shift}]]
    expr {$label ne "no change"}
}
