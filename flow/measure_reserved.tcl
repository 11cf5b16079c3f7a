set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/kit.tcl
source $flow_dir/settings/$level.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# RESERVED TRACKS
# A reserved track is the wire of minimum width on every multiple of the period. A block shape on
# the reserved layer counts when it overlaps that wire anywhere.
set layer [$tech findLayer $reserved_layer]
set period [expr {round($reserved_period * $dbu)}]
set half_wire [expr {[$layer getWidth] / 2}]
proc on_track {y_low y_high} {
    set first [expr {int(floor(double($y_low - $::half_wire) / $::period)) + 1}]
    expr {$first * $::period - $::half_wire < $y_high}
}

set hits {}
proc note {kind name box} {
    lassign $box x_low y_low x_high y_high
    if {$y_high <= $y_low || ![on_track $y_low $y_high]} return
    dict incr ::hits $kind
    if {[dict get $::hits $kind] <= 5} {
        puts [format "  %s %s at (%.2f %.2f) (%.2f %.2f)" $kind $name \
                  {*}[lmap value $box { expr {double($value) / $::dbu} }]]
    }
}

proc via_boxes {via x y} {
    set found {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $::layer} {
            lappend found [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    }
    return $found
}

# SIGNAL WIRES
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach box [via_boxes $via {*}[$shape getViaXY]] { note via [$net getName] $box }
        } elseif {[$shape getTechLayer] eq $layer} {
            note wire [$net getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}

# SUPPLY WIRES
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                foreach part [via_boxes $via {*}[$box getViaXY]] { note "supply via" [$net getName] $part }
            } elseif {[$box getTechLayer] eq $layer} {
                note "supply wire" [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# PINS AND CELLS
# Port pins, and the pins and obstructions of every placed cell or macro on the reserved layer. A
# partition's abstract blocks the whole layer, and its own shapes are measured at its level.
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $layer} { note pin [$term getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
    }
}
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists partition_master] && [$master getName] eq $partition_master} continue
    if {![dict exists $masters [$master getName]]} {
        set shapes {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] { if {[$box getTechLayer] eq $layer} { lappend shapes $box } }
            }
        }
        foreach box [$master getObstructions] { if {[$box getTechLayer] eq $layer} { lappend shapes $box } }
        dict set masters [$master getName] $shapes
    }
    set shapes [dict get $masters [$master getName]]
    if {![llength $shapes]} continue
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    foreach box $shapes {
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        note cell [$inst getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
}

# RESULT
set total 0
dict for {kind count} $hits { incr total $count }
set tracks [expr {[[$block getDieArea] dy] / $period + 1}]
puts "$reserved_layer tracks every $reserved_period um reserved, $tracks tracks over the outline"
dict for {kind count} $hits { puts "  $count ${kind}s on reserved tracks" }
puts "[expr {$total ? "FAIL" : "pass"}] block shapes on reserved $reserved_layer tracks: $total, limit 0"
exit [expr {$total > 0}]
