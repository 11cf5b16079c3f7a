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
# Released cells that the release left placed are locked while new cells are legalized, and placed
# again afterwards; macros and partitions keep their own status. The new clock leaf buffers, turned
# to face their trunks, are held with them.
proc lock_released {status} {
    foreach inst $::standing before $::status_before {
        if {$before eq "PLACED"} { $inst setPlacementStatus $status }
    }
    foreach inst [$::block getInsts] {
        if {[string match eco1_clock_leaf_* [$inst getName]]} { $inst setPlacementStatus $status }
    }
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

# Global route of the given nets with every other wire held. A given net that only gained pins since
# the record keeps its wire, and the detailed route adds the branches to its new pins; the others lose
# their wires. The global route then routes the nets without wire. It returns the held nets, the
# overflow and the overflowing gcells.
proc global_route_held {nets label records} {
    set kept 0
    foreach net $nets {
        if {[$net getWire] eq "NULL"} continue
        if {[gained_pins_only $net $records]} {
            incr kept
        } else {
            odb::dbWire_destroy [$net getWire]
        }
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
        set text [read $input]
        close $input
        foreach {whole direction over x_low y_low x_high y_high} [regexp -all -inline {violation type: (\w+) congestion\s+srcs:[^\n]*\s+comment: [^\n]*congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
            lappend gcells [list $direction $over $x_low $y_low $x_high $y_high]
        }
    } elseif {$failed} {
        release_wires $held
        error "eco1: the global route of $label stopped without a congestion report: $message"
    }
    set over [tcl::mathop::+ 0 {*}[dict values $tally]]
    note "routing $label: [llength $nets] nets routed, $kept of them keep their wires, [llength $held] held, global overflow $over tracks ([join [lmap {place count} $tally { format "%s %d" $place $count }] {, }])"
    list $held $over $gcells
}

# Areas of the violations in a router's report, but for the supply grid's Via4 arrays, in dbu.
proc violation_areas {report} {
    set areas {}
    set kind ""
    foreach line [split [exec cat $report] \n] {
        regexp {^violation type: (.*)$} $line -> kind
        if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $line -> x_low y_low x_high y_high layer]
            && !($kind eq "Minimum Cut" && $layer eq "Via4")} {
            lappend areas [lmap value [list $x_low $y_low $x_high $y_high] { expr {round($value * $::dbu)} }]
        }
    }
    return $areas
}

# Held nets with wire on any routing layer within a margin in um of the given areas.
proc near_held {held areas margin} {
    set margin [expr {round($margin * $::dbu)}]
    set grown [lmap area $areas {
        lassign $area x_low y_low x_high y_high
        list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] [expr {$y_high + $margin}]
    }]
    nets_over $held $grown {}
}

# Held nets with wire on the pin layers over a pin of a new cell, which would shut it in: they are
# released by name before a detailed route, so that the router can move them where it must.
proc pin_neighbours {held cells} {
    set margin [expr {round($::pin_margin * $::dbu)}]
    set areas {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set box [$iterm getBBox]
            lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    nets_over $held $areas $::pin_layers
}

# Held nets with a shape that overlaps one of the areas, on the given layers (a via by its bottom
# layer), or on any layer where none are given.
proc nets_over {held areas layers} {
    set grid [expr {round($::held_gcell * $::dbu)}]
    set boxes {}
    foreach area $areas {
        lassign $area x_low y_low x_high y_high
        for {set column [expr {$x_low / $grid}]} {$column <= $x_high / $grid} {incr column} {
            for {set row [expr {$y_low / $grid}]} {$row <= $y_high / $grid} {incr row} { dict lappend boxes [list $column $row] $area }
        }
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set found {}
    foreach net $held {
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {[llength $layers] && $layer ni $layers} continue
            set x_low [$shape xMin]
            set y_low [$shape yMin]
            set x_high [$shape xMax]
            set y_high [$shape yMax]
            set hit 0
            for {set column [expr {$x_low / $grid}]} {!$hit && $column <= $x_high / $grid} {incr column} {
                for {set row [expr {$y_low / $grid}]} {!$hit && $row <= $y_high / $grid} {incr row} {
                    if {![dict exists $boxes [list $column $row]]} continue
                    foreach area [dict get $boxes [list $column $row]] {
                        lassign $area left bottom right top
                        if {$x_low < $right && $x_high > $left && $y_low < $top && $y_high > $bottom} {
                            set hit 1
                            break
                        }
                    }
                }
            }
            if {$hit} {
                lappend found $net
                break
            }
        }
    }
    return $found
}

# Whether every pin that a net had in the record is still on it. A new cell that a repair resized
# keeps its place, and the detailed route mends the branch to its pin.
proc gained_pins_only {net records} {
    set name [$net getName]
    if {![dict exists $records $name]} { return 0 }
    set now {}
    foreach pin [pin_record $net] { dict set now [lindex $pin 0]/[lindex $pin 2] [lindex $pin 3] }
    foreach pin [dict get $records $name] {
        set key [lindex $pin 0]/[lindex $pin 2]
        if {![dict exists $now $key] || [dict get $now $key] ne [lindex $pin 3]} { return 0 }
    }
    return 1
}

# The shapes of each released net's wire, to count the nets whose wires a route changed.
proc wire_signatures {} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set signatures {}
    foreach net [$::block getNets] {
        if {![dict exists $::pins_before [$net getName]] || [$net getWire] eq "NULL"} continue
        set boxes {}
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} { lappend boxes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] }
        dict set signatures $net $boxes
    }
    return $signatures
}

# One route of the ECO: the given nets lose their wires, all others are held, and the given nets
# are routed globally, then in detail. A global route that leaves overflow stops the stage before
# detailed routing, with its congestion report.
proc route_nets {nets label records} {
    if {!$::held_routes} {
        route_free $nets $label
        return
    }
    set signatures [wire_signatures]
    lassign [global_route_held $nets $label $records] held over
    if {$over && !$::route_on_overflow} {
        release_wires $held
        save_stage 12_eco1_${label}_global
        error "eco1: the global route of $label left $over tracks of overflow; see eco1_${label}_congestion.rpt"
    }
    if {[info exists ::env(ECO1_STOP)] && $::env(ECO1_STOP) eq "global_route"} {
        release_wires $held
        save_stage 12_eco1_${label}_global
        exit
    }
    if {$over} { note "routing $label: detailed routing starts with $over tracks of global overflow" }
    set cells {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![dict exists $::standing_set [$iterm getInst]]} { dict set cells [$iterm getInst] 1 }
        }
    }
    set neighbours [pin_neighbours $held [dict keys $cells]]
    release_wires $neighbours
    lappend ::released_neighbours {*}[lmap net $neighbours { $net getName }]
    note "routing $label: [llength $neighbours] held nets over the pins of new cells released by name"
    detailed_route -output_drc $::build_dir/eco1_${label}_drc.rpt -verbose 1

    # Where the route rests with violations, the held nets with wire near them are released by name
    # and the route goes on, so that the router can move them; they count as routed again if it does.
    # The route goes on while the violations fall.
    # Where no held net lies within the margin, the margin doubles; where none lies within the
    # largest, the route goes on as it is while that removes violations.
    set released {}
    set margin $::neighbour_margin
    set left [llength [violation_areas $::build_dir/eco1_${label}_drc.rpt]]
    for {set pass 1} {$left && $pass <= $::neighbour_passes} {incr pass} {
        set still {}
        foreach net $held { if {[$net isSpecial]} { lappend still $net } }
        set neighbours {}
        while {![llength $neighbours] && $margin <= $::neighbour_margin_limit} {
            set neighbours [near_held $still [violation_areas $::build_dir/eco1_${label}_drc.rpt] $margin]
            if {![llength $neighbours]} { set margin [expr {$margin * 2}] }
        }
        if {![llength $neighbours]} { set margin $::neighbour_margin_limit }
        release_wires $neighbours
        lappend released {*}[lmap net $neighbours { $net getName }]
        note "routing $label: pass $pass, $left violations, releases [llength $neighbours] held nets within $margin um of them"
        detailed_route -output_drc $::build_dir/eco1_${label}_drc.rpt -verbose 1
        set before $left
        set left [llength [violation_areas $::build_dir/eco1_${label}_drc.rpt]]
        if {![llength $neighbours] && $left >= $before} break
    }
    lappend ::released_neighbours {*}$released
    release_wires $held
    set unrouted {}
    foreach net $nets {
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
    }
    if {[llength $unrouted]} { note "routing $label: [llength $unrouted] nets left without wire: [lrange $unrouted 0 9]" }
    set changed 0
    set moved 0
    dict for {net boxes} $signatures {
        if {[$net getWire] eq "NULL"} continue
        set now {}
        set shape [odb::dbShape]
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} { lappend now [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] }
        if {$now ne $boxes} {
            incr changed
            if {$net ni $nets} { incr moved }
        }
    }
    note "routing $label: $changed released nets have new wires, $moved of them released neighbours"
    if {[route_left $label] || [llength $unrouted]} {
        save_stage 12_eco1_${label}_failed
        error "eco1: the detailed route of $label left violations; see eco1_$::stage.rpt"
    }
    note "routing $label: 0 violations left"
}

# A route in which the routers may move any wire: the given nets lose their wires, the global
# route updates them and the nets around its congestion, and the detailed route goes on while it
# removes violations. Each detailed route is bounded by its iterations, not by time, so that the
# layout repeats exactly at a fixed thread count.
proc route_free {nets label} {
    set signatures [wire_signatures]
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    foreach {layer adjustment} $::layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
    global_route -end_incremental -verbose -congestion_report_file $::build_dir/eco1_${label}_congestion.rpt
    set left -1
    for {set pass 1} {$pass <= $::neighbour_passes} {incr pass} {
        detailed_route -output_drc $::build_dir/eco1_${label}_drc.rpt -verbose 1 -droute_end_iter $::route_iterations
        set before $left
        set left [llength [violation_areas $::build_dir/eco1_${label}_drc.rpt]]
        note "routing $label: [llength $nets] nets routed with every wire free, pass $pass, $left violations left"
        if {!$left || ($before >= 0 && $left >= $before)} break
    }
    set changed 0
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    dict for {net boxes} $signatures {
        if {[$net getWire] eq "NULL"} { incr changed; continue }
        set now {}
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} { lappend now [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] }
        if {$now ne $boxes} { incr changed }
    }
    note "routing $label: $changed released nets have new wires"
    if {[route_left $label]} {
        save_stage 12_eco1_${label}_failed
        error "eco1: the detailed route of $label left violations; see eco1_$::stage.rpt"
    }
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
