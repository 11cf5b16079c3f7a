proc is_clock_gate {inst} {
    regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]
}
proc is_clock_buffer {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}
proc is_sink {inst} {
    expr {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(s?df|dl[hl])} [[$inst getMaster] getName]]}
}

# Copy k of the partition, or set k of the top with its result copy and its log.
proc unit_of {name} {
    if {![info exists ::partition_places]} {
        return [expr {[regexp {^u_copy(\d+)/} $name -> copy] ? $copy : ""}]
    }
    for {set set 0} {$set < $::set_count} {incr set} {
        foreach pattern [concat $::set_hierarchy [list $::result_copy_pattern $::log_pattern]] {
            if {[regexp [format $pattern $set] $name]} { return $set }
        }
    }
    return ""
}
set unit_kind [expr {[info exists partition_places] ? "set" : "copy"}]

# Registers and macros behind a gate, through the tree's buffers and the gates further down.
proc gate_sinks {gate} {
    set sinks {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_sink $inst]} {
                lappend sinks $inst
            } elseif {[is_clock_buffer $inst] || ([is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
                lappend queue [[expr {[is_clock_gate $inst] ? [$inst findITerm GCLK] : [$inst getFirstOutput]}] getNet]
            }
        }
    }
    lsort -unique $sinks
}

# Gates ahead of a clock pin, nearest first.
proc clock_pin_gates {iterm} {
    set gates {}
    while {$iterm ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[is_clock_gate $inst]} {
            lappend gates $inst
            set iterm [$inst findITerm CLK]
        } elseif {[is_clock_buffer $inst]} {
            set iterm [$inst findITerm A]
        } else {
            break
        }
    }
    return $gates
}

# Cells and registers of the logic that drives a pin, back to registers, macros and ports.
proc logic_cone {iterm} {
    set registers {}
    set cells {}
    set stack [list [$iterm getNet]]
    set seen {}
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lreplace $stack end end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[is_sink $inst]} {
            lappend registers $inst
            continue
        }
        lappend cells $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend stack [$input getNet] }
        }
    }
    list $registers $cells
}

# Copies or sets whose own logic makes a gate's enable, by the names of the cells. The registers
# that it reads are left out, because a set's enable reads all three copies through its vote.
proc enable_units {gate} {
    set units {}
    foreach inst [lindex [logic_cone [$gate findITerm GATE]] 1] {
        set unit [unit_of [$inst getName]]
        if {$unit ne ""} { dict set units $unit 1 }
    }
    lsort [dict keys $units]
}

# The tree builder names its buffers clkbuf_*, so a design without them has no clock tree yet.
proc has_clock_tree {} {
    foreach inst [$::block getInsts] {
        if {[string match clkbuf_* [$inst getName]]} { return 1 }
    }
    return 0
}

# The port behind a pin through buffers and pairs of inverters, or a description of what drives it.
proc scan_source {iterm} {
    set inverted 0
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "nothing" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set term [$net get1stBTerm]
            if {$term eq "NULL"} { return "nothing" }
            return "[expr {$inverted ? {inverted } : {}}]port [$term getName]"
        }
        set inst [$driver getInst]
        if {![is_clock_buffer $inst]} { return "[$inst getName] ([[$inst getMaster] getName])" }
        if {[string match sg13g2_inv* [[$inst getMaster] getName]]} { set inverted [expr {!$inverted}] }
        set iterm [$inst findITerm A]
    }
}
