source [file join [file dirname [info script]] open.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/regions.tcl
source $flow_dir/clock_nets.tcl
source $flow_dir/settings/${level}_eco1.tcl
source $flow_dir/eco1_parts.tcl

# STAGES
# Each stage of the ECO opens the database that the stage before saved, and writes its notes to a
# report of its own.
proc open_eco1 {stage from} {
    open_scenes $from
    set_routing_layers -signal $::route_layers -clock $::trunk_layers
    set_placement_padding -masters $::padded_masters -left 1 -right 1
    set ::block [ord::get_db_block]
    set ::db [ord::get_db]
    set ::tech [ord::get_db_tech]
    set ::dbu [$::block getDefUnits]
    set ::stage $stage
    set ::log [open $::build_dir/eco1_$stage.rpt w]
    set ::released_neighbours {}
}
proc note {text} {
    puts "eco1: $text"
    puts $::log $text
}

# RELEASED DESIGN
# The first stage records the pins of every released net and the cell of every released instance.
# A net whose pins differ from its record has changed; the released cells never do.
proc pin_record {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation]]
    }
    return [lsort $pins]
}
proc read_released {} {
    uplevel #0 [list source $::build_dir/eco1_released.tcl]
    set ::standing [lmap name $::standing_names { $::block findInst $name }]
    set ::released_count [llength $::standing]
    set ::standing_set {}
    foreach inst $::standing { dict set ::standing_set $inst 1 }
}
proc new_instances {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::standing_set $inst] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}
proc new_cell_count {} {
    llength [new_instances]
}
proc changed_nets {records} {
    set changed {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $records $name] && [dict get $records $name] eq [pin_record $net]} continue
        lappend changed $net
    }
    return $changed
}
proc net_records {} {
    set records {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} { dict set records [$net getName] [pin_record $net] }
    }
    return $records
}
proc lock_released {status} {
    foreach inst $::standing { $inst setPlacementStatus $status }
}
proc untouchable {on {nets released}} {
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || ($nets eq "released" && [dict exists $::pins_before [$net getName]])} {
            $net setDoNotTouch $on
        }
    }
    foreach inst $::standing { $inst setDoNotTouch $on }
}
proc released_kept {} {
    foreach inst $::standing master $::masters_before {
        if {[[$inst getMaster] getName] ne $master} { error "eco1: repair changed the released cell [$inst getName]" }
    }
}
proc is_register {inst} {
    is_register_master [[$inst getMaster] getName]
}

# NETS
# The net ahead of a chain of buffers and inverter pairs.
proc buffered_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {![string match sg13g2_inv_* $master]} break
        set inner [[$inst findITerm A] getNet]
        set inner_driver [$inner getFirstOutput]
        if {$inner_driver eq "NULL" || ![string match sg13g2_inv_* [[[$inner_driver getInst] getMaster] getName]]} break
        set net [[[$inner_driver getInst] findITerm A] getNet]
    }
    return $net
}
# A net never takes an instance's name, since the netlist could not hold both.
proc new_net {name} {
    if {[$::block findInst $name] ne "NULL"} { error "eco1: net $name would take an instance's name" }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        dict set ::new_nets $name $net
    }
    return $net
}
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    foreach term [$net getBTerms] { if {[$term getIoType] eq "OUTPUT"} { incr count } }
    return $count
}
proc buffered_copies {net} {
    set copies {}
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal]} continue
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { lappend copies $output }
        } elseif {[string match sg13g2_inv_* $master]} {
            set inverted [[$inst findITerm Y] getNet]
            if {$inverted eq "NULL"} continue
            foreach second [$inverted getITerms] {
                if {![$second isInputSignal] || ![string match sg13g2_inv_* [[[$second getInst] getMaster] getName]]} continue
                set output [[[$second getInst] findITerm Y] getNet]
                if {$output ne "NULL"} { lappend copies $output }
            }
        }
    }
    return $copies
}
proc net_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
proc moved_load {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        lassign [net_centre $net] driver_x driver_y
    } else {
        lassign [[$driver getInst] getLocation] driver_x driver_y
    }
    set farthest ""
    set farthest_distance -1
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || [string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} continue
        if {[[$load getMTerm] getName] eq "SCD"} { return $load }
        lassign [[$load getInst] getLocation] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $farthest_distance} {
            set farthest $load
            set farthest_distance $distance
        }
    }
    return $farthest
}

# HELD WIRES
# Every route of the ECO routes only the nets that it is given, and holds all other wires: each
# such net is made special for the route and an ordinary net again afterwards. The router loads a
# special net's own wire as it lies and moves none of it, so no copy of its shapes is needed; a
# copy as special wires doubled every cut (a cut short at each via).
proc hold_wires {routed} {
    set skip {}
    foreach net $routed { dict set skip $net 1 }
    set held {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $skip $net] || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        $net setSpecial
        lappend held $net
    }
    return $held
}
proc release_wires {held} {
    foreach net $held { $net clearSpecial }
}

# Overflow of a global route by place: each band, the result copies' boxes, the common column east
# of the bands, and the rest of the die.
proc overflow_by_place {report} {
    set places {}
    foreach name {set0 set1 set2 result0 result1 result2} { dict set places $name [region_box $name] }
    set column [list [lindex [region_box set0] 2] [lindex [region_box set2] 1] [lindex [region_box result0] 0] [lindex [region_box set0] 3]]
    set tally {}
    set input [open $report]
    set text [read $input]
    close $input
    foreach {whole over x_low y_low x_high y_high} [regexp -all -inline {congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
        set x [expr {($x_low + $x_high) / 2 * $::dbu}]
        set y [expr {($y_low + $y_high) / 2 * $::dbu}]
        set place elsewhere
        dict for {name box} $places {
            lassign $box left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { set place $name }
        }
        lassign $column left bottom right top
        if {$place eq "elsewhere" && $x > $left && $x < $right && $y > $bottom && $y < $top} { set place column }
        dict incr tally $place $over
    }
    return $tally
}
proc region_box {name} {
    set box [lindex [[$::block findRegion $name] getBoundaries] 0]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Violations of the routed layout that the route left, by kind, layer and net. The supply grid's
# Via4 arrays count as minimum cut violations in every route of the released top too, and
# sign-off's rule deck passes them, so they are not counted.
proc route_left {label} {
    set report $::build_dir/eco1_${label}_drc.rpt
    detailed_route -check_only -output_drc $report -verbose 0
    set left 0
    set kinds {}
    set nets {}
    set kind ""
    set current {}
    foreach line [split [exec cat $report] \n] {
        regexp {^violation type: (.*)$} $line -> kind
        if {[regexp {srcs: (.*)$} $line -> sources]} { set current $sources }
        if {[regexp {on Layer (\S+)} $line -> layer] && !($kind eq "Minimum Cut" && $layer eq "Via4")} {
            incr left
            dict incr kinds "$kind on $layer"
            foreach source $current { dict incr nets $source }
        }
    }
    if {$left} {
        note "routing $label: $left violations left: [join [lmap {key count} $kinds { format "%d %s" $count $key }] {, }]"
        note "routing $label: nets in them: [lrange [lsort -stride 2 -index 1 -integer -decreasing $nets] 0 19]"
    }
    return $left
}

# Nets in the violations of a router's report, but for the supply grid's Via4 arrays.
proc violation_nets {report} {
    set nets {}
    set kind ""
    set sources {}
    foreach line [split [exec cat $report] \n] {
        regexp {^violation type: (.*)$} $line -> kind
        if {[regexp {srcs: (.*)$} $line -> sources]} continue
        if {[regexp {on Layer (\S+)} $line -> layer] && !($kind eq "Minimum Cut" && $layer eq "Via4")} {
            foreach source $sources {
                if {[regexp {^net:(.*)$} $source -> name]} { dict set nets $name 1 }
            }
        }
    }
    dict keys $nets
}

# Global route of the given nets with every other wire held. The given nets lose their wires first.
# It returns the held nets, the overflow by place, and the overflowing gcells in um.
proc global_route_held {nets label} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set held [hold_wires $nets]
    foreach {layer adjustment} $::layer_adjustments { set_global_routing_layer_adjustment $layer $::held_layer_adjustment }
    set congestion $::build_dir/eco1_${label}_congestion.rpt
    file delete $congestion
    set failed [catch {global_route -verbose -congestion_report_file $congestion} message]
    set tally {}
    set gcells {}
    if {[file exists $congestion]} {
        set tally [overflow_by_place $congestion]
        set input [open $congestion]
        set gcells [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [read $input]]
        close $input
    } elseif {$failed} {
        release_wires $held
        error "eco1: the global route of $label stopped without a congestion report: $message"
    }
    set over [tcl::mathop::+ 0 {*}[dict values $tally]]
    note "routing $label: [llength $nets] nets routed, [llength $held] held, global overflow $over tracks ([join [lmap {place count} $tally { format "%s %d" $place $count }] {, }])"
    list $held $over [lmap {whole x_low y_low x_high y_high} $gcells { list $x_low $y_low $x_high $y_high }]
}

# One route of the ECO: the given nets lose their wires, all others are held, and the given nets
# are routed globally, then in detail. A global route that leaves overflow stops the stage before
# detailed routing, with its congestion report.
proc route_nets {nets label} {
    lassign [global_route_held $nets $label] held over
    if {$over} {
        release_wires $held
        save_stage 12_eco1_${label}_global
        error "eco1: the global route of $label left $over tracks of overflow; see eco1_${label}_congestion.rpt"
    }
    if {[info exists ::env(ECO1_STOP)] && $::env(ECO1_STOP) eq "global_route"} {
        release_wires $held
        save_stage 12_eco1_${label}_global
        exit
    }
    detailed_route -output_drc $::build_dir/eco1_${label}_drc.rpt -verbose 1

    # Where the route rests with violations against held wires, those held nets are released by
    # name and the route goes on, so that the router can move them; they count as routed again.
    set released {}
    for {set pass 1} {$pass <= $::neighbour_passes} {incr pass} {
        set neighbours {}
        foreach name [violation_nets $::build_dir/eco1_${label}_drc.rpt] {
            set net [$::block findNet $name]
            if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { lappend neighbours $net }
        }
        if {![llength $neighbours]} break
        release_wires $neighbours
        lappend released {*}[lmap net $neighbours { $net getName }]
        note "routing $label: pass $pass releases [llength $neighbours] held nets in the violations left: [lmap net [lrange $neighbours 0 9] { $net getName }]"
        detailed_route -output_drc $::build_dir/eco1_${label}_drc.rpt -verbose 1
    }
    lappend ::released_neighbours {*}$released
    release_wires $held
    set unrouted {}
    foreach net $nets {
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
    }
    if {[llength $unrouted]} { note "routing $label: [llength $unrouted] nets left without wire: [lrange $unrouted 0 9]" }
    if {[route_left $label] || [llength $unrouted]} { error "eco1: the detailed route of $label left violations; see eco1_$::stage.rpt" }
    note "routing $label: 0 violations left"
}

# TIMING
# The routed layout is extracted and read as sign-off reads it: the kit's via resistance and each
# corner's capacitance scale.
proc extracted_parasitics {} {
    foreach {layer ohms} $::cut_resistance { [$::tech findLayer $layer] setResistance $ohms }
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::build_dir/final.spef
    set input [open $::build_dir/final.spef]
    set nominal [read $input]
    close $input
    foreach corner $::timing_corners {
        set output [open $::build_dir/eco1_$corner.spef w]
        puts -nonewline $output [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT [dict get $::capacitance_scale $corner] PF"]
        close $output
    }
    foreach scene [sta::scenes] {
        foreach corner $::timing_corners {
            if {[string match *$corner [$scene name]]} { read_spef -corner [$scene name] $::build_dir/eco1_$corner.spef }
        }
    }
}
proc electrical_misses {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s.*VIOLATED} $line -> pin]} continue
        set net [[get_pins $pin] net]
        if {$net ne "" && [get_full_name $net] ni $nets} { lappend nets [get_full_name $net] }
    }
    return $nets
}
proc worst {delay} {
    with_output_to_variable text { report_worst_slack -$delay -digits 3 }
    if {![regexp {worst slack \S+ (\S+)} $text -> slack]} { error "eco1: no worst slack in '$text'" }
    return $slack
}
