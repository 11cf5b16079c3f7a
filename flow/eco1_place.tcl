source [file join [file dirname [info script]] eco1_common.tcl]
open_eco1 place 12_eco1_1_patch
read_released
source $build_dir/eco1_new.tcl
set new_nets {}
set new_cells {}
foreach inst [new_instances] { dict set new_cells [$inst getName] $inst }
set place_class {}
dict for {name class} $class_by_name { dict set place_class [$block findInst $name] $class }
set patches {}
foreach name $patched_names { dict set patches [$block findInst $name] 1 }
set tapped {}
foreach name $tapped_names { dict set tapped $name 1 }
set special {}
foreach entry $special_pins {
    lassign $entry inst_name pin net_name
    set net [expr {$net_name eq "clock" ? "clock" : [$block findNet $net_name]}]
    dict set special [[$block findInst $inst_name] findITerm $pin] [list $pin $net]
}
lock_released LOCKED

# PLACES
# A class of new cells has a box: the band of its set for its patch and compares, the copy's box
# for the result compares, and for the log's registers and the compares that the band has no room
# for, the common column east of the band, level with it. The common patch goes where its nets
# lead. Compares stand at the vote that they read, and a patch gate at the register that it feeds.
# The other cells go to the mean place of the cells that they connect to.
set column_west [lindex [region_box set0] 2]
proc class_place {class} {
    if {$class eq "common"} { return {common {}} }
    regexp {^(\D+)(\d+)$} $class -> kind set
    switch -- $kind {
        set - sequencer { return [list set$set [region_box set$set]] }
        result { return [list result$set [region_box result$set]] }
        core {
            set band [region_box set$set]
            return [list common [list $::column_west [lindex $band 1] [lindex [region_box result$set] 0] [lindex $band 3]]]
        }
    }
    error "eco1: no place for class $class"
}
proc in_column {class} { string match core* $class }
proc mean_point {points} {
    list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
}
set anchors {}
set links {}
dict for {name inst} $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[dict exists $place_class $other_inst]} {
                dict lappend links $inst $other_inst
            } elseif {[$other isOutputSignal] || [dict exists $patches $other_inst]} {
                dict lappend anchors $inst [$other_inst getLocation]
            }
        }
    }
}
set fixed {}
dict for {name place} $fixed_by_name { dict set fixed [$block findInst $name] $place }

# BAND USE
# Each band takes its set's patch and its sequencer compares, which takes it past half full as the
# room report measures it (see the specification, Placement of the logs). The excess is reported.
proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}
set room {}
set input [open $::env(ECO1_ROOM)]
foreach line [split [read $input] \n] {
    if {[regexp {^set (\d+) band .* room to 50% ([0-9.]+) um2} $line -> set area]} { dict set room $set $area }
}
close $input
for {set set 0} {$set < $set_count} {incr set} {
    if {![dict exists $room $set]} { error "eco1: the room report gives no room for set $set" }
    set added 0.0
    dict for {inst class} $place_class {
        if {$class in [list set$set sequencer$set]} { set added [expr {$added + [cell_area $inst]}] }
    }
    note [format "band %d: %.1f um2 added against %.1f um2 of room to half full, %.1f um2 past it" \
        $set $added [dict get $room $set] [expr {$added - [dict get $room $set]}]]
}

# Cells of the column are first placed as if in the band, then held at the column's edge next to
# the band, level with where their nets lead.
set margin [expr {round($band_margin * $dbu)}]
proc clamp {point box {margin ""}} {
    if {![llength $box]} { return $point }
    if {$margin eq ""} { set margin $::margin }
    lassign $point x y
    lassign $box x_low y_low x_high y_high
    list [expr {min(max($x, $x_low + $margin), $x_high - $margin)}] [expr {min(max($y, $y_low + $margin), $y_high - $margin)}]
}
set core_centre [list [expr {[[$block getCoreArea] xMax] / 2}] [expr {[[$block getCoreArea] yMax] / 2}]]
set places {}
dict for {inst class} $place_class {
    if {[dict exists $fixed $inst]} {
        dict set places $inst [dict get $fixed $inst]
    } elseif {[dict exists $anchors $inst]} {
        dict set places $inst [mean_point [dict get $anchors $inst]]
    } else {
        dict set places $inst $core_centre
    }
}
for {set round 0} {$round < 30} {incr round} {
    dict for {inst class} $place_class {
        if {[dict exists $fixed $inst]} continue
        set points {}
        if {[dict exists $anchors $inst]} { lappend points {*}[dict get $anchors $inst] }
        if {[dict exists $links $inst]} { foreach other [dict get $links $inst] { lappend points [dict get $places $other] } }
        if {![llength $points]} continue
        set point [mean_point $points]
        if {![in_column $class]} { set point [clamp $point [lindex [class_place $class] 1]] }
        dict set places $inst $point
    }
}
dict for {inst class} $place_class {
    lassign [class_place $class] group box
    lassign [dict get $places $inst] x y
    # The column is no region of its own, so its cells start well inside it, where legalizing keeps
    # them.
    lassign [clamp [list $x $y] $box [expr {[in_column $class] ? round($column_margin * $dbu) : $margin}]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$block findGroup $group] addInst $inst
}
detailed_placement
dict for {inst class} $place_class {
    lassign [class_place $class] group box
    if {[[$inst getGroup] getName] ne $group} { error "eco1: [$inst getName] left region $group" }
}
note "placed: [dict size $place_class] new cells in their regions, [dict size $fixed] of them at the vote or register that they serve"

# ISOLATION
# A released net whose new loads stand far from all its released pins hands them to a buffer beside
# the driver, so that the released loads keep the wire that they were timed with. A compare beside
# a voter that the net already reaches adds only a stub.
set isolated 0
foreach name [dict keys $tapped] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    lassign [$source getLocation] x y
    set released_pins {}
    foreach iterm [$net getITerms] {
        if {![dict exists $place_class [$iterm getInst]]} { lappend released_pins [[$iterm getInst] getLocation] }
    }
    if {![llength $released_pins]} continue
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![dict exists $place_class [$iterm getInst]]} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        set nearest [tcl::mathfunc::min {*}[lmap point $released_pins {
            expr {abs([lindex $point 0] - $load_x) + abs([lindex $point 1] - $load_y)}
        }]]
        if {$nearest > $isolation_distance * $dbu} { lappend far $iterm }
    }
    if {![llength $far]} continue
    set buffer_name eco1_isolation_[incr isolated]
    set buffer [odb::dbInst_create $block [$db findMaster $isolation_buffer] $buffer_name]
    [$buffer findITerm A] connect $net
    set branch [new_net ${buffer_name}_net]
    [$buffer findITerm X] connect $branch
    foreach iterm $far { $iterm connect $branch }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {[$source getGroup] ne "NULL"} { [$source getGroup] addInst $buffer }
    dict set new_cells $buffer_name $buffer
}
if {$isolated} { detailed_placement }
note "isolation: $isolated released nets hand their far new loads to a buffer beside the driver"

# CLOCK, RESET AND SCAN ENABLE
# A new register's clock pin joins the nearest leaf net of the core tree: a net that reaches only
# register clock pins, and whose drivers lead back to core_clk through buffers and an even number
# of inverters, with a load to spare under the limit. Reset and scan enable pins join the nearest
# net with room of the buffer tree that carries the net named in the binding.
proc core_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_register [$iterm getInst]]} { return 0 }
    }
    set inversions 0
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set term [$net get1stBTerm]
            return [expr {$term ne "NULL" && [$term getName] eq "core_clk" && $inversions % 2 == 0}]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        } elseif {![regexp {^sg13g2_(buf|dlygate\w*)_} $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set sinks 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { incr sinks } }
    if {$sinks && [core_leaf $net]} { lappend leaves $net }
}
if {![llength $leaves]} { error "eco1: no leaf net of core_clk found" }
proc tree_nets {net} {
    # Up to the first driver that is no buffer or inverter pair, then down through every one.
    set net [buffered_root $net]
    set tree {}
    set stack [list $net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        lappend tree $net
        lappend stack {*}[buffered_copies $net]
    }
    return $tree
}
proc net_driver_place {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [net_centre $net] }
    [$driver getInst] getLocation
}
proc nearest_with_room {nets inst reach {from net_centre}} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach net $nets {
        if {[load_count $net] >= $::fanout_limit} continue
        lassign [$from $net] net_x net_y
        set distance [expr {abs($x - $net_x) + abs($y - $net_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "" || $best_distance > $reach * $::dbu} {
        error "eco1: no net with room within [format %.0f $reach] um of [$inst getName]"
    }
    return $best
}
# Where no leaf with room lies within reach, a leaf buffer of the same cell as its neighbour's is
# added on the neighbour's branch, so that its sinks see the same stages of the tree.
proc leaf_with_room {inst} {
    if {![catch {nearest_with_room $::leaves $inst $::leaf_reach} net]} { return $net }
    lassign [$inst getLocation] x y
    set nearest [lsort -real -index 1 [lmap net $::leaves {
        lassign [net_centre $net] net_x net_y
        list $net [expr {abs($x - $net_x) + abs($y - $net_y)}]
    }]]
    foreach entry $nearest {
        lassign $entry net distance
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set branch [[[$driver getInst] findITerm A] getNet]
        if {$branch eq "NULL" || [load_count $branch] >= $::fanout_limit} continue
        set name eco1_clock_leaf_[incr ::leaf_buffers]
        set buffer [odb::dbInst_create $::block [[$driver getInst] getMaster] $name]
        [$buffer findITerm A] connect $branch
        set leaf [new_net ${name}_net]
        $leaf setSigType CLOCK
        [$buffer findITerm X] connect $leaf
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set group [$inst getGroup]
        if {$group ne "NULL"} { $group addInst $buffer }
        dict set ::new_cells $name $buffer
        lappend ::leaves $leaf
        note "clock: leaf buffer $name ([[$buffer getMaster] getName]) on [$branch getName], beside the leaf [$net getName] at [format %.1f [expr {$distance / double($::dbu)}]] um"
        return $leaf
    }
    error "eco1: no branch of the core tree with room near [$inst getName]"
}
# A reset or scan enable pin joins the tree net with room whose driver stands nearest, within reach.
# Where none does, the net with the nearest driver hands its load farthest from the driver to a new
# buffer beside the pin, which then takes the new pins. A net's mean place could lie far from its
# driver: seven scan enable pins across three bands once joined a net driven 600 um away.
proc tree_net_with_room {root inst} {
    set tree [dict get $::trees $root]
    if {![catch {nearest_with_room $tree $inst $::tree_reach net_driver_place} net]} { return $net }
    lassign [$inst getLocation] x y
    set net [lindex [lsort -real -index 1 [lmap net $tree {
        lassign [net_driver_place $net] net_x net_y
        list $net [expr {abs($x - $net_x) + abs($y - $net_y)}]
    }]] 0 0]
    set moved [moved_load $net]
    set name eco1_tree_buffer_[incr ::tree_buffers]
    set buffer [odb::dbInst_create $::block [$::db findMaster $::enable_buffer] $name]
    $moved disconnect
    [$buffer findITerm A] connect $net
    set branch [new_net ${name}_net]
    [$buffer findITerm X] connect $branch
    $moved connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set group [$inst getGroup]
    if {$group ne "NULL"} { $group addInst $buffer }
    dict set ::new_cells $name $buffer
    dict lappend ::trees $root $branch
    note "tree: buffer $name on [$net getName], with its load [[$moved getInst] getName]/[[$moved getMTerm] getName]"
    return $branch
}
set tree_buffers 0
set leaf_buffers 0
set trees {}
set joined {}
dict for {iterm entry} $special {
    lassign $entry pin net
    set inst [$iterm getInst]
    if {$net eq "clock"} {
        set target [leaf_with_room $inst]
    } else {
        if {![dict exists $trees $net]} { dict set trees $net [tree_nets $net] }
        set target [tree_net_with_room $net $inst]
    }
    $iterm connect $target
    dict incr joined $pin
}
note "clock, reset and scan enable: [join [lmap {pin count} $joined { format "%d %s" $count $pin }] {, }] pins joined to nets with room, $leaf_buffers leaf buffers and $tree_buffers reset and scan enable buffers added"
if {$leaf_buffers + $tree_buffers} { detailed_placement }

# ROOM FOR THE ROUTE
# The placement is judged by a global route of the changed nets with every other wire held, as the
# route stage runs it. Each gcell that the route overflows, with a margin around it, is blocked
# while the new cells are legalized again, so that those standing there move to sites under gcells
# with spare tracks, and the route is tried again. The new registers stay at the clock leaves and
# trees that they have joined. The blockages go before the database is saved.
set blockages {}
for {set pass 1} {$pass <= $route_room_passes} {incr pass} {
    lassign [global_route_held [changed_nets $pins_before] trial$pass $pins_before] held over gcells
    release_wires $held
    if {!$over} break
    set margin [expr {round($room_margin * $dbu)}]
    foreach entry $gcells {
        lassign [lmap value [lrange $entry 2 end] { expr {round($value * $dbu)} }] x_low y_low x_high y_high
        lappend blockages [odb::dbBlockage_create $block [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] [expr {$y_high + $margin}]]
    }
    set before [dict create]
    foreach inst [new_instances] { dict set before $inst [$inst getLocation] }
    foreach inst [new_instances] { if {[is_register $inst]} { $inst setPlacementStatus LOCKED } }
    detailed_placement
    foreach inst [new_instances] { if {[is_register $inst]} { $inst setPlacementStatus PLACED } }
    set moved 0
    dict for {inst place} $before { if {[$inst getLocation] ne $place} { incr moved } }
    note "room pass $pass: [llength $gcells] overflowing gcells blocked, $moved new cells moved out of them"
}
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }

# REPAIRS
# The new nets that are too long for their drivers get buffers, and new paths that miss the clock
# get buffers and larger cells. Setup repair clones no gate, removes no buffer and leaves out its
# last steps, which change the clock tree. Every released cell and net is untouchable meanwhile, so a repair
# acts on the new cells and nets only. The placement's estimate of a released net's wire is longer
# than its route, and repair would otherwise buffer some hundred released nets that pass as routed.
# The new nets are timed on a global route around the held wires, since the placement's estimate
# missed their detours by up to 4 ns.
untouchable 1
set before [new_cell_count]
lassign [global_route_held [changed_nets $pins_before] repair $pins_before] held
release_wires $held
estimate_parasitics -global_routing
repair_design -max_wire_length $eco1_max_wire_length
set after_design [new_cell_count]
repair_timing -setup -setup_margin $eco1_setup_margin -skip_last_gasp -skip_gate_cloning -skip_buffer_removal
set after_timing [new_cell_count]
untouchable 0
released_kept
puts "regions: [assign_new_cells] new cells joined a region"
detailed_placement
note "repairs: [expr {$after_design - $before}] buffers for limits and wire length, [expr {$after_timing - $after_design}] cells for setup"

# LEAF BUFFERS FACING THEIR TRUNK
# A new leaf buffer's input joins a trunk net, whose wire the specification keeps on Metal4 and
# Metal5 beyond pin access. Each leaf buffer takes the orientation of its row, or that mirrored about
# the y axis, whichever puts its input pin nearer the trunk's wire on those layers, so that the
# trunk drops to the pin within pin access. Release 1.2 left a buffer with its input on the side
# away from the trunk, and the router joined them by a Metal3 jog of which 1.64 um lay beyond pin
# access. The buffers then keep their places and orientations through the later legalizations.
proc trunk_distance {iterm net} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best 1e18
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal4 Metal5}} continue
            set dx [expr {max(0, [$shape xMin] - $x, $x - [$shape xMax])}]
            set dy [expr {max(0, [$shape yMin] - $y, $y - [$shape yMax])}]
            set best [expr {min($best, $dx + $dy)}]
        }
    }
    if {$best == 1e18} {
        lassign [net_driver_place $net] driver_x driver_y
        set best [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }
    return $best
}
set mirrored {R0 MY MY R0 MX R180 R180 MX}
foreach inst [new_instances] {
    if {![string match eco1_clock_leaf_* [$inst getName]]} continue
    set input [$inst findITerm A]
    set trunk [$input getNet]
    set orientation [$inst getOrient]
    set kept [trunk_distance $input $trunk]
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $inst setOrient [dict get $mirrored $orientation]
    $inst setLocation [lindex $outline 0] [lindex $outline 1]
    set box [$inst getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $outline} { error "eco1: [$inst getName] left its site when turned" }
    set flipped [trunk_distance $input $trunk]
    if {$flipped < $kept} {
        note [format "clock: leaf buffer %s turned to %s, its input %.1f um from the trunk's Metal4 and Metal5 wire against %.1f" \
                  [$inst getName] [$inst getOrient] [expr {$flipped / double($dbu)}] [expr {$kept / double($dbu)}]]
    } else {
        $inst setOrient $orientation
        $inst setLocation [lindex $outline 0] [lindex $outline 1]
        note [format "clock: leaf buffer %s kept at %s, its input %.1f um from the trunk's Metal4 and Metal5 wire" \
                  [$inst getName] $orientation [expr {$kept / double($dbu)}]]
    }
}

# SCAN CHAINS
# A chain is followed from its scan input port through each register's output to the next scan
# data pin, through buffers, delay cells and lockup latches, to the scan output port.
proc scan_successors {net} {
    set found {}
    set stack [list $net]
    set seen {}
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach term [$net getBTerms] {
            if {[string match scan_out* [$term getName]]} { lappend found [list port $term] }
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            set pin [[$load getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[regexp {^sg13g2_(buf|dlygate\w*)_} $master]} {
                lappend stack [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend stack [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
proc scan_chain {port} {
    set net [[$::block findBTerm "scan_in\[$port\]"] getNet]
    set members {}
    set latches 0
    while 1 {
        set next [scan_successors $net]
        if {[llength $next] != 1} { error "eco1: chain $port splits or ends after [llength $members] flops ([llength $next] successors) at [$net getName]" }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} break
        if {$kind eq "latch"} {
            incr latches
        } else {
            lappend members $object
        }
        set net [[$object findITerm Q] getNet]
    }
    list $members $latches
}
proc chain_report {file} {
    set report [open $file w]
    set latches 0
    set chains {}
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        set port [expr {$chain + $::scan_port_offset}]
        lassign [scan_chain $port] members chain_latches
        incr latches $chain_latches
        set regions {}
        foreach inst $members {
            set group [$inst getGroup]
            dict incr regions [expr {$group eq "NULL" ? "common" : [$group getName]}]
        }
        puts $report "chain $port  [llength $members] flops  $regions"
        dict set chains $port $members
    }
    puts $report "lockup latches  $latches"
    close $report
    return $chains
}

# The new registers of each region are spliced, nearest first, into the link of a chain whose two
# registers lie in that region and nearest to them.
set chains [chain_report $build_dir/scan_chains_before.rpt]
set new_flops {}
dict for {name inst} $new_cells {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} { dict lappend new_flops [[$inst getGroup] getName] $inst }
}
set spliced 0
dict for {region flops} $new_flops {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex [$flop getLocation] 0 }]] / [llength $flops]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex [$flop getLocation] 1 }]] / [llength $flops]}]
    set best ""
    set best_distance 1e18
    dict for {port members} $chains {
        foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
            if {[$from getGroup] eq "NULL" || [$to getGroup] eq "NULL"} continue
            if {[[$from getGroup] getName] ne $region || [[$to getGroup] getName] ne $region} continue
            lassign [$to getLocation] to_x to_y
            set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]
            if {$distance < $best_distance} {
                set best [list $port $from $to]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "eco1: no chain link in region $region" }
    lassign $best port from to
    set order {}
    set left $flops
    lassign [$from getLocation] at_x at_y
    while {[llength $left]} {
        set nearest [lindex [lsort -real -index 1 [lmap flop $left {
            lassign [$flop getLocation] flop_x flop_y
            list $flop [expr {abs($flop_x - $at_x) + abs($flop_y - $at_y)}]
        }]] 0 0]
        lappend order $nearest
        set left [lsearch -all -inline -not -exact $left $nearest]
        lassign [$nearest getLocation] at_x at_y
    }
    set data [$to findITerm SCD]
    set previous [$data getNet]
    $data disconnect
    foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set previous [[$flop findITerm Q] getNet]
    }
    $data connect $previous
    note "scan: [llength $order] registers of $region into chain $port between [$from getName] and [$to getName]"
    incr spliced [llength $order]
}
set chains [chain_report $build_dir/scan_chains.rpt]
set chained [tcl::mathop::+ {*}[lmap {port members} $chains { llength $members }]]
set scan_flops 0
foreach inst [$block getInsts] { if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} { incr scan_flops } }
if {$chained != $scan_flops} { error "eco1: $chained flops in the chains against $scan_flops scan flops" }
note "scan: $spliced spliced, $chained flops in [dict size $chains] chains"

lock_released PLACED
save_stage 12_eco1_2_place
close $log
