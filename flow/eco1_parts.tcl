# PART NETLISTS
# The parts of the release 1.1 patch come from synthesis as flat netlists of library cells: one
# module, its ports, and instances with named pin connections. Escaped names lose their backslash
# and trailing space here.
proc part_name {text} {
    string trim [regsub {^\\} [string trim $text] {}]
}

proc read_part {file} {
    set input [open $file]
    set text [read $input]
    close $input
    if {[regexp {\massign\M|\d'b[01]} $text]} { error "eco1: $file holds an assignment or a constant, which the patch cannot place" }
    set ports {}
    foreach {whole direction range name} [regexp -all -inline {\m(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $text] {
        set width 1
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} { set width [expr {$high - $low + 1}] }
        dict set ports $name [list $direction $width]
    }
    set cells {}
    foreach {whole master name body} [regexp -all -inline {\m(sg13g2_\w+)\s+(\\\S+\s|[\w$]+)\s*\(([^;]*)\);} $text] {
        set pins {}
        foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+\s|[^\s)]+)\s*\)} $body] {
            dict set pins $pin [part_name $net]
        }
        dict set cells [part_name $name] [list $master $pins]
    }
    if {![dict size $cells]} { error "eco1: no cells read from $file" }
    list $ports $cells
}

# Database names keep the brackets of a generate block or a register bit escaped.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

# LIBRARY FUNCTIONS
# Output pin functions of the combinational cells, from the slow library, as Tcl expressions over
# pin values of 0 and 1.
proc read_functions {liberty} {
    set input [open $liberty]
    set functions {}
    set cell ""
    set pin ""
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} { set pin "" }
        if {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} continue
        if {$cell ne "" && $pin ne "" && [regexp {^\s*function\s*:\s*"([^"]+)"} $line -> function]} {
            dict set functions $cell $pin $function
        }
    }
    close $input
    return $functions
}

proc evaluate_function {function values} {
    set text [regsub -all {[A-Za-z_]\w*} $function {[dict get $values &]}]
    expr "(($text) != 0)"
}

# PART CELLS BY PLACE
# A compare is a cell whose inputs reach only the copy and vote ports of one group: the sequencer's
# state and busy, or the result FIFO control. Everything else of a log (the reduction's last
# levels, the count and the registers) is its core.
proc part_port_bit {net} {
    if {[regexp {^(\w+)\[(\d+)\]$} $net -> port bit]} { return [list $port $bit] }
    return [list $net 0]
}

proc part_drivers {cells} {
    set drivers {}
    dict for {name cell} $cells {
        lassign $cell master pins
        dict for {pin net} $pins {
            if {$pin in {X Y Q}} { dict set drivers $net $name }
        }
    }
    return $drivers
}

proc is_register_master {master} {
    regexp {^sg13g2_(s?dfrbp|dllrq|dlh|dll)} $master
}

proc log_cell_classes {ports cells result_bits} {
    set drivers [part_drivers $cells]
    set classes {}
    dict for {name cell} $cells {
        lassign $cell master pins
        if {[is_register_master $master]} {
            dict set classes $name core
            continue
        }
        set groups {}
        set stack [lmap {pin net} $pins { expr {$pin in {X Y Q} ? [continue] : $net} }]
        set seen {}
        while {[llength $stack]} {
            set net [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            lassign [part_port_bit $net] port bit
            if {$port in {copy voted}} {
                dict set groups [expr {$bit in $result_bits ? "result" : "sequencer"}] 1
                continue
            }
            if {![dict exists $drivers $net]} {
                dict set groups other 1
                continue
            }
            lassign [dict get $cells [dict get $drivers $net]] driver_master driver_pins
            if {[is_register_master $driver_master]} {
                dict set groups other 1
                continue
            }
            dict for {pin input} $driver_pins { if {$pin ni {X Y Q}} { lappend stack $input } }
        }
        set class core
        if {[dict size $groups] == 1 && [dict keys $groups] ne "other"} { set class [dict keys $groups] }
        dict set classes $name $class
    }
    return $classes
}

# A cell of the register file's patch belongs to a set where everything that it feeds, through
# other cells, is that set's: its registers, or outputs that the settings give to the set.
proc glue_cell_sets {cells output_set} {
    set loads {}
    dict for {name cell} $cells {
        lassign $cell master pins
        dict for {pin net} $pins {
            if {$pin ni {X Y Q}} { dict lappend loads $net $name }
        }
    }
    set owners {}
    dict for {name cell} $cells {
        lassign $cell master pins
        if {[is_register_master $master]} {
            if {![regexp {^g_set\[(\d+)\]\.} $name -> set]} { error "eco1: register $name of the patch has no set" }
            dict set owners $name $set
            continue
        }
        set found {}
        set stack [lmap {pin net} $pins { expr {$pin in {X Y Q} ? $net : [continue]} }]
        set seen {}
        while {[llength $stack]} {
            set net [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            lassign [part_port_bit $net] port bit
            set set [{*}$output_set $port $bit]
            if {$set ne ""} { dict set found $set 1 }
            if {![dict exists $loads $net]} continue
            foreach load [dict get $loads $net] {
                lassign [dict get $cells $load] load_master load_pins
                if {[is_register_master $load_master]} {
                    regexp {^g_set\[(\d+)\]\.} $load -> set
                    dict set found $set 1
                    continue
                }
                dict for {pin output} $load_pins { if {$pin in {X Y Q}} { lappend stack $output } }
            }
        }
        dict set owners $name [expr {[dict size $found] == 1 ? [dict keys $found] : "common"}]
    }
    return $owners
}

# Set of a patch output by its port and bit: 15 state bits of each set, one bit of each set for the
# strobes and busy, and the read data, error and interrupt of the common register file.
proc glue_output_set {port bit} {
    switch -- $port {
        state_next { return [expr {$bit / 15}] }
        top_valid_next - result_valid_next - busy_next { return $bit }
        rdata_next - error_next - irq_next { return common }
    }
    return ""
}

# Synthesized area in um2 of a part's cells, by class.
proc part_area {cells classes} {
    set areas {}
    dict for {name cell} $cells {
        set master [[ord::get_db] findMaster [lindex $cell 0]]
        set class [dict get $classes $name]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) + $area}]
    }
    return $areas
}
