set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/kit.tcl
source $flow_dir/settings/$level.tcl
source $flow_dir/clock_nets.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# PIN ACCESS
# Wire on Metal1 to Metal3 counts as pin access while it lies within this distance of a pin of its
# own net, which covers a via stack and the short jog that the router makes to land on the pin.
set low_layers {Metal1 Metal2 Metal3}
set low_cuts {Via1 Via2 Via3}
set access [expr {round($trunk_pin_access * $dbu)}]

proc access_boxes {net} {
    set boxes {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend boxes [list [expr {[$box xMin] - $::access}] [expr {[$box yMin] - $::access}] \
                           [expr {[$box xMax] + $::access}] [expr {[$box yMax] + $::access}]]
    }
    return $boxes
}

# Length of a segment's centre line that lies outside every access box.
proc outside_length {shape boxes} {
    lassign $shape x_low y_low x_high y_high
    if {$x_high - $x_low >= $y_high - $y_low} {
        set across [expr {($y_low + $y_high) / 2}]
        set from $x_low
        set to $x_high
        set axis 0
    } else {
        set across [expr {($x_low + $x_high) / 2}]
        set from $y_low
        set to $y_high
        set axis 1
    }
    set covered {}
    foreach box $boxes {
        lassign $box bx_low by_low bx_high by_high
        if {$axis == 0 && $across >= $by_low && $across <= $by_high} { lappend covered [list $bx_low $bx_high] }
        if {$axis == 1 && $across >= $bx_low && $across <= $bx_high} { lappend covered [list $by_low $by_high] }
    }
    set length 0
    set position $from
    foreach interval [lsort -integer -index 0 $covered] {
        lassign $interval start end
        if {$start > $position} { incr length [expr {min($start, $to) - $position}] }
        set position [expr {max($position, $end)}]
        if {$position >= $to} break
    }
    if {$position < $to} { incr length [expr {$to - $position}] }
    return $length
}

proc inside_any {x y boxes} {
    foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} { return 1 }
    }
    return 0
}

# TRUNK WIRES
set trunks [trunk_nets]
set total_length 0
set low_length 0
set stray_vias 0
set offenders {}
set bare {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "FAIL trunk net [$net getName] is not routed"
        exit 1
    }
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $trunk_rule} { lappend bare [$net getName] }
    set boxes [access_boxes $net]
    set net_length 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set cut ""
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getType] eq "CUT"} { set cut [[$box getTechLayer] getName] }
            }
            lassign [$shape getViaXY] x y
            if {$cut in $low_cuts && ![inside_any $x $y $boxes]} { incr stray_vias }
            continue
        }
        set layer [[$shape getTechLayer] getName]
        set extent [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        incr total_length [expr {max([$shape getDX], [$shape getDY])}]
        if {$layer ni $low_layers} continue
        incr net_length [outside_length $extent $boxes]
    }
    if {$net_length > 0} { lappend offenders [list $net_length [$net getName]] }
    incr low_length $net_length
}

# RESULT
puts "trunk nets [llength $trunks], wire [format %.1f [expr {double($total_length) / $dbu}]] um, pin access within $trunk_pin_access um of a pin"
foreach offender [lrange [lsort -integer -decreasing -index 0 $offenders] 0 9] {
    puts [format "  %8.2f um on Metal1 to Metal3 in %s" [expr {double([lindex $offender 0]) / $dbu}] [lindex $offender 1]]
}
set failed [expr {$low_length > 0 || $stray_vias > 0}]
puts [format "%s trunk wire on Metal1 to Metal3 beyond pin access %.2f um in %d nets, %d low vias away from pins, limit 0" \
          [expr {$failed ? "FAIL" : "pass"}] [expr {double($low_length) / $dbu}] [llength $offenders] $stray_vias]

# The global router drops the rule from nets in crowded places, with a warning only.
foreach name [lrange $bare 0 9] { puts "  $name has no $trunk_rule rule" }
puts [format "%s trunk nets without the %s rule: %d, limit 0" [expr {[llength $bare] ? "FAIL" : "pass"}] $trunk_rule [llength $bare]]
exit [expr {$failed || [llength $bare] > 0}]
