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
