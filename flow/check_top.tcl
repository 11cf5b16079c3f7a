# OUTLINE
set die [$block getDieArea]
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [$partition getWidth]
set partition_height [$partition getHeight]
set spine_bottom $partition_height
set spine_top [expr {$partition_height + [dbu_value $spine_height]}]
set period [dbu_value $reserved_period]
if {[$die dy] != 2 * $partition_height + [dbu_value $spine_height]} { fail "die height [format %.2f [um [$die dy]]] um does not hold two partitions and the spine" }
if {[$die dy] % [dbu_value $height_step]} { fail "die height [format %.2f [um [$die dy]]] um is no multiple of $height_step um" }
pass "outline [format %.2f [um [$die dx]]] x [format %.2f [um [$die dy]]] um, spine [format %.2f [um $spine_bottom]] to [format %.2f [um $spine_top]] um"

# UTILIZATION
# No target at the top: the figure is the spine's, with the netlist's cells and SRAMs.
set cell_area [odb::dbDoubleProperty_getValue [odb::dbDoubleProperty_find $block netlist_cell_area]]
set macro_area [odb::dbDoubleProperty_getValue [odb::dbDoubleProperty_find $block netlist_macro_area]]
pass "spine utilization [format %.2f [expr {100 * ($cell_area + $macro_area) / ([um [$die dx]] * $spine_height)}]]% of the netlist"

# PARTITIONS
# Each partition sits at its corner in its own orientation, with its origin on the reserved-track
# grid and every signal pin on the spine edge, in the half nearest the die centre.
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set columns {}
foreach {name column row orientation} $partition_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "no partition $name"; continue }
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} { fail "$name is [$inst getOrient], expected $orientation" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
    if {$column eq "west" && [$box xMin] != [$die xMin]} { fail "$name is not at the west edge" }
    if {$column eq "east" && [$box xMax] != [$die xMax]} { fail "$name is not at the east edge" }
    if {$row eq "south" && [$box yMax] != $spine_bottom} { fail "$name does not end at the spine" }
    if {$row eq "north" && [$box yMin] != $spine_top} { fail "$name does not start at the spine" }
    if {[$box xMin] % $period || [$box yMin] % $period} { fail "$name lies off the $reserved_period um grid" }
    dict lappend columns $row [list [$box xMin] [$box xMax]]
    set edge [expr {$row eq "south" ? [$box yMax] : [$box yMin]}]
    set outside 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {([$pin yMin] != $edge && [$pin yMax] != $edge) || abs(([$pin xMin] + [$pin xMax]) / 2 - $centre) > $partition_width / 2} { incr outside }
    }
    if {$outside} { fail "$outside pins of $name lie off the spine edge or away from the die centre" } else { pass "$name at [format %.2f [um [$box xMin]]], [format %.2f [um [$box yMin]]] $orientation, pins face the spine" }
}
dict for {row spans} $columns {
    set spans [lsort -integer -index 0 $spans]
    set channel [um [expr {[lindex $spans 1 0] - [lindex $spans 0 1]}]]
    if {$channel > $channel_limit} { fail "$row channel [format %.2f $channel] um, limit $channel_limit um" } else { pass "$row channel [format %.2f $channel] um" }
}

# PARTITION STRAPS
# Every TopMetal1 supply pin of a partition lies under a top strap of its own net.
set straps {}
foreach net_name [list $power_net $ground_net] {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer} { dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
    }
}
set unjoined 0
set joined 0
foreach {name column row orientation} $partition_places {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] ne $strap_layer} continue
            set covered 0
            foreach strap [dict get $straps [$net getName]] {
                if {[inside $rect $strap]} { set covered 1 }
            }
            if {$covered} { incr joined } elseif {[incr unjoined] <= 5} { fail "$name [$net getName] strap at [format %.2f [um [$rect xMin]]] um has no top strap over it" }
        }
    }
}
if {!$unjoined} { pass "$joined partition straps under top straps of their net" }

# SPINE SRAMS
# The stacked pairs face their strips: a macro at the spine's south edge is mirrored, one at its
# north edge is not.
proc spine_macros {pattern master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    return $found
}
set line_buffers [spine_macros $line_buffer_pattern $line_buffer_master]
set weight_data [spine_macros $weight_data_pattern $weight_data_master]
set weight_check [spine_macros $weight_check_pattern $weight_check_master]
if {[llength $line_buffers] != 2} { fail "[llength $line_buffers] line buffers found" }
if {[llength $weight_data] != 2} { fail "[llength $weight_data] weight data macros found" }
if {[llength $weight_check] != 1} { fail "[llength $weight_check] check macros found" }
# The weight data macros stand their gap in from the spine edges, the others on them.
set data_gap [dbu_value $weight_data_gap]
foreach inst [concat $line_buffers $weight_data $weight_check] {
    set name [$inst getName]
    set box [$inst getBBox]
    set gap [expr {$inst in $weight_data ? $data_gap : 0}]
    set south [expr {$spine_bottom + $gap}]
    set north [expr {$spine_top - $gap}]
    if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} { fail "$name lies outside the spine"; continue }
    if {[$box yMin] == $south && [$inst getOrient] ne "MX"} { fail "$name at the south edge is [$inst getOrient], its pins must face north (MX)" }
    if {[$box yMax] == $north && [$inst getOrient] ne "R0"} { fail "$name at the north edge is [$inst getOrient], its pins must face south (R0)" }
    if {[$box yMin] != $south && [$box yMax] != $north} { fail "$name stands neither at the south nor the north edge of the spine, less its gap" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
    if {$inst in $line_buffers && [$box xMin] != [$die xMin]} { fail "line buffer $name is not at the west edge" }
    if {$inst in $weight_data && [$box xMax] != [$die xMax]} { fail "weight macro $name is not at the east edge" }
    set keep_out [list [expr {[$box xMin] - [dbu_value $macro_halo_side]}] [expr {[$box yMin] - [dbu_value $macro_halo_pins]}] \
                      [expr {[$box xMax] + [dbu_value $macro_halo_side]}] [expr {[$box yMax] + [dbu_value $macro_halo_pins]}]]
    set crowding 0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        if {[overlaps [$other getBBox] $keep_out]} { incr crowding }
    }
    if {$crowding} { fail "$crowding cells inside the keep-out of $name" } else { pass "$name at [join [lmap v [$inst getLocation] {format %.2f [um $v]}] {, }] [$inst getOrient], keep-out clear" }
}
foreach check $weight_check {
    foreach buffer $line_buffers {
        set box [$buffer getBBox]
        if {[$box yMin] == [[$check getBBox] yMin] && [$box xMax] != [[$check getBBox] xMin]} { fail "[$check getName] does not abut [$buffer getName]" }
    }
}
foreach pair [list $line_buffers $weight_data] {
    if {[llength $pair] == 2 && [[[lindex $pair 0] getBBox] xMin] != [[[lindex $pair 1] getBBox] xMin]} { fail "[[lindex $pair 0] getName] and [[lindex $pair 1] getName] are not stacked" }
}

# PINS
# West and east ports lie on their edge, within the spine's strips, on the pin layers. Metal5 pins
# keep off the reserved tracks.
proc port_side {name} {
    set base [regsub {\[\d+\]$} $name {}]
    if {$base eq "core_clk" || $base in [concat {*}$::west_pins_below {*}$::west_pins_above]} { return west }
    if {$base in [concat {*}$::east_pins]} { return east }
    return ""
}
set pin_count 0
set pin_faults 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set side [port_side $name]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            incr pin_count
            set layer [[$box getTechLayer] getName]
            set fault ""
            if {$side eq ""} { set fault "belongs to no edge" }
            if {$side eq "west" && [$box xMin] != [$die xMin]} { set fault "is not on the west edge" }
            if {$side eq "east" && [$box xMax] != [$die xMax]} { set fault "is not on the east edge" }
            if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} { set fault "lies outside the spine" }
            if {$layer ni [concat $pin_layers $clock_pin_layer]} { set fault "is on $layer" }
            if {$layer eq $reserved_layer} {
                set track [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $period) * $period}]
                if {[$box yMin] < $track + [dbu_value 0.31] && [$box yMax] > $track - [dbu_value 0.31]} { set fault "lies on a reserved track" }
            }
            if {$fault ne "" && [incr pin_faults] <= 5} { fail "pin $name $fault" }
        }
    }
}
if {!$pin_faults} { pass "$pin_count signal pins on the west and east edges of the spine" }

# SET REGIONS
# Each set has three exclusive regions: its band, the box of its copy of the result FIFO's control
# state and the box of its log's core. Regions of different sets stand at least the separation
# apart, so no cell of one set comes nearer than that to a cell of another. Every region's cells lie
# inside it, and no other cell lies in a set region.
proc box_gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
    expr {hypot($dx, $dy)}
}
set region_boxes {}
foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} { fail "region [$region getName] is not exclusive" }
    foreach box [$region getBoundaries] { dict lappend region_boxes [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
set set_regions {}
for {set set 0} {$set < $set_count} {incr set} {
    foreach kind {set result log} {
        if {[dict exists $region_boxes $kind$set]} { dict lappend set_regions $set $kind$set } else { fail "no region $kind$set" }
    }
}
for {set set 0} {$set < $set_count} {incr set} {
    for {set other 0} {$other < $set} {incr other} {
        if {![dict exists $set_regions $set] || ![dict exists $set_regions $other]} continue
        set gap 1e12
        foreach name [dict get $set_regions $set] {
            foreach other_name [dict get $set_regions $other] {
                foreach a [dict get $region_boxes $name] {
                    foreach b [dict get $region_boxes $other_name] {
                        set distance [box_gap $a $b]
                        if {$distance < $gap} {
                            set gap $distance
                            set nearest "$other_name and $name"
                        }
                    }
                }
            }
        }
        set text "sets $other and $set are [format %.2f [um $gap]] um apart, nearest $nearest"
        if {$gap < [dbu_value $separation_height]} { fail $text } else { pass $text }
    }
}

# MEMBERSHIP
# As at the floorplan, registers and named cells go by name, and registers outside the sets are
# common. The log of set k goes by name too: its sequencer compares to band k, its result FIFO
# control compares to result copy k and the rest to its own box. An unnamed gate goes by the
# registers and pins that it feeds through other gates: those of one set or result copy alone put
# it in that region, and any other mix in the common one. Buffers, inverters and delay cells that
# repair adds may serve loads in several regions, and diodes stand beside the pin they protect, so
# these go by their region alone.
proc cell_kind {master} {
    if {[$master isBlock]} { return block }
    if {[is_filler $master]} { return filler }
    set name [$master getName]
    if {[regexp {^sg13g2_(s?df|dl[hl])} $name]} { return register }
    if {[regexp {^sg13g2_s?lgcp} $name]} { return gate }
    return logic
}
proc region_by_name {name} {
    for {set set 0} {$set < $::set_count} {incr set} {
        if {[regexp [format $::result_copy_pattern $set] $name]} { return result$set }
        if {[regexp [format $::log_compare_pattern $set] $name]} { return result$set }
        foreach pattern $::set_hierarchy {
            if {[regexp [format $pattern $set] $name]} { return set$set }
        }
        if {[regexp [format $::log_pattern $set] $name]} { return log$set }
    }
    return ""
}

set bus_width {}
foreach term [$partition getMTerms] { dict incr bus_width [regsub {\[\d+\]$} [$term getName] {}] }
proc partition_pin_region {name} {
    set base [regsub {\[\d+\]$} $name {}]
    if {![regexp {\[(\d+)\]$} $name -> bit]} { return common }
    foreach prefix $::set_pins {
        if {[string match $prefix* $name]} { return set[expr {$bit / ([dict get $::bus_width $base] / $::set_count)}] }
    }
    return common
}
set stack {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    if {$kind eq "register"} {
        set owner [region_by_name [$inst getName]]
        if {$owner eq ""} { set owner common }

        # A log reads its set's copies and votes but owns none of the gates that make them.
        if {[string match log* $owner]} continue
    } elseif {$kind eq "block"} {
        set owner [expr {[$master getName] eq $partition_master ? "partition" : "common"}]
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin_owner [expr {$owner eq "partition" ? [partition_pin_region [[$iterm getMTerm] getName]] : $owner}]
        lappend stack [list [$iterm getNet] $pin_owner]
    }
}
foreach term [$block getBTerms] {
    if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} { lappend stack [list [$term getNet] common] }
}
set seen {}
set loads {}
while {[llength $stack]} {
    lassign [lindex $stack end] net owner
    set stack [lreplace $stack end end]
    if {[dict exists $seen "$net $owner"]} continue
    dict set seen "$net $owner" 1
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[cell_kind [$inst getMaster]] ni {logic gate}} continue
    dict set loads $inst $owner 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend stack [list [$iterm getNet] $owner] }
    }
}

set strays 0
set misplaced 0
set intruders 0
set members {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    if {$kind in {block filler}} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set own [expr {$group eq "NULL" ? "" : [$group getName]}]
    dict incr members [expr {$own eq "" ? "none" : $own}]
    set expected [region_by_name $name]
    set reason "by name"
    if {$expected eq "" && $kind eq "register"} {
        set expected common
    } elseif {$expected eq ""} {
        set found [expr {[dict exists $loads $inst] ? [dict keys [dict get $loads $inst]] : {}}]
        set expected [expr {[llength $found] == 1 ? [lindex $found 0] : "common"}]
        set reason "by its loads"
    }
    set box [$inst getBBox]
    if {$own ne $expected && ![regexp {^sg13g2_(buf|inv|dlygate|antenna)} [$master getName]]} {
        if {[incr strays] <= 5} { fail "$name of region $expected ($reason) is in region '$own'" }
    }
    if {$own ne ""} {
        set within 0
        foreach region [dict get $region_boxes $own] { if {[inside $box $region]} { set within 1 } }
        if {!$within && [incr misplaced] <= 5} { fail "$name of region $own lies outside it" }
    }
    dict for {name_of_region boxes} $region_boxes {
        if {$name_of_region eq $own || ![regexp {^(set|result|log)\d+$} $name_of_region]} continue
        foreach region $boxes {
            if {[overlaps $box $region] && [incr intruders] <= 5} { fail "$name (region '$own') lies in region $name_of_region" }
        }
    }
}
if {$strays + $misplaced + $intruders == 0} { pass "set cells in their regions, no other cell in a set region ([join [lmap {key value} $members {list $key $value}] {, }])" }

# CELLS NEAR ANOTHER SET
# The regions keep their distance, but a cell can still be placed outside its own. No cell of a
# set's regions may come within the separation of another set's band.
set bands {}
for {set set 0} {$set < $set_count} {incr set} {
    if {[dict exists $region_boxes set$set]} { dict set bands $set [dict get $region_boxes set$set] }
}
set near 0
set nearest 1e12
foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || ![regexp {^(set|result|log)(\d+)$} [$group getName] -> kind set]} continue
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict for {other boxes} $bands {
        if {$other == $set} continue
        foreach band $boxes {
            set gap [box_gap $cell $band]
            if {$gap < $nearest} {
                set nearest $gap
                set nearest_text "[$inst getName] of region [$group getName], [format %.2f [um $gap]] um from band set$other"
            }
            if {$gap < [dbu_value $separation_height] && [incr near] <= 5} {
                fail "[$inst getName] of region [$group getName] lies [format %.2f [um $gap]] um from band set$other, under the separation of $separation_height um"
            }
        }
    }
}
if {!$near && [info exists nearest_text]} { pass "no set cell within $separation_height um of another set's band, nearest $nearest_text" }

# DISAGREEMENT LOGS
# Every cell of log k in the region that its name gives.
proc log_set {name} {
    for {set set 0} {$set < $::set_count} {incr set} {
        if {[regexp [format $::log_pattern $set] $name]} { return $set }
    }
    return ""
}
set log_cells {}
set log_off 0
foreach inst [$block getInsts] {
    set set [log_set [$inst getName]]
    if {$set eq "" || [cell_kind [$inst getMaster]] in {block filler}} continue
    set expected [region_by_name [$inst getName]]
    set group [$inst getGroup]
    set own [expr {$group eq "NULL" ? "" : [$group getName]}]
    set within 0
    if {[dict exists $region_boxes $expected]} {
        foreach region [dict get $region_boxes $expected] { if {[inside [$inst getBBox] $region]} { set within 1 } }
    }
    dict incr log_cells "$set $expected"
    if {$own ne $expected || !$within} {
        set where [expr {$own ne $expected ? "is in region '$own'" : "lies outside its box"}]
        if {[incr log_off] <= 5} { fail "log of set $set: [$inst getName] of region $expected $where" }
    }
}
for {set set 0} {$set < $set_count} {incr set} {
    set counts {}
    foreach region [list set$set result$set log$set] {
        set count [expr {[dict exists $log_cells "$set $region"] ? [dict get $log_cells "$set $region"] : 0}]
        if {!$count} { fail "log of set $set has no cell for region $region" }
        lappend counts "$count in $region"
    }
    if {!$log_off} { pass "log of set $set: [join $counts {, }]" }
}

# Each log box lies at the east edge of its band, level with it, and ends before the weight data
# macros.
set column_east [tcl::mathfunc::min {*}[lmap inst $weight_data {[$inst getBBox] xMin}]]
for {set set 0} {$set < $set_count} {incr set} {
    if {![dict exists $region_boxes log$set] || ![dict exists $region_boxes set$set]} continue
    lassign [lindex [dict get $region_boxes set$set] 0] band_west band_low band_east band_high
    foreach box [dict get $region_boxes log$set] {
        lassign $box x_low y_low x_high y_high
        set text [format "log box %d x %.2f to %.2f, y %.2f to %.2f um, band %d y %.2f to %.2f um, east edge %.2f um, column to %.2f um" \
            $set [um $x_low] [um $x_high] [um $y_low] [um $y_high] $set [um $band_low] [um $band_high] [um $band_east] [um $column_east]]
        if {$y_low < $band_low || $y_high > $band_high} {
            fail "$text: not level with its band"
        } elseif {$x_low != $band_east || $x_high > $column_east} {
            fail "$text: not in the common column at the band's east edge"
        } else {
            pass $text
        }
    }
}

# Each sequencer compare reads a copy register and a vote of its set's sequencer, and stands at the
# vote (compare_bound). The distance from the copy register is reported only, since a copy can stand
# 300 um from its vote.
proc read_driver {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {[string match sg13g2_inv_* $master]} {
            set inner [[$inst findITerm A] getNet]
            set inner_driver [$inner getFirstOutput]
            if {$inner_driver ne "NULL" && [string match sg13g2_inv_* [[[$inner_driver getInst] getMaster] getName]]} {
                set net [[[$inner_driver getInst] findITerm A] getNet]
                continue
            }
        }
        return $inst
    }
}
proc centre_distance {a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    um [expr {abs(([$box_a xMin] + [$box_a xMax]) / 2 - ([$box_b xMin] + [$box_b xMax]) / 2) \
            + abs(([$box_a yMin] + [$box_a yMax]) / 2 - ([$box_b yMin] + [$box_b yMax]) / 2)}]
}
set reads {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set set [log_set $name]
    if {$set eq "" || [region_by_name $name] ne "set$set" || [cell_kind [$inst getMaster]] ne "logic"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set source [read_driver [$iterm getNet]]
        if {$source eq "" || [log_set [$source getName]] ne ""} continue
        set kind [expr {[cell_kind [$source getMaster]] eq "register" ? "copy" : "vote"}]
        dict lappend reads "$set $kind" [list [centre_distance $inst $source] $name [$source getName]]
    }
}
set compare_report [open $build_dir/log_compares.rpt w]
puts $compare_report [format "%-4s %-5s %9s  %-40s %s" set read um compare source]
dict for {key entries} $reads {
    lassign $key set kind
    foreach entry [lsort -real -decreasing -index 0 $entries] {
        lassign $entry distance compare source
        puts $compare_report [format "%-4d %-5s %9.1f  %-40s %s" $set $kind $distance $compare $source]
    }
}
close $compare_report
puts "sequencer compare distances in $build_dir/log_compares.rpt"
for {set set 0} {$set < $set_count} {incr set} {
    foreach kind {copy vote} {
        if {![dict exists $reads "$set $kind"]} {
            fail "log of set $set: no sequencer compare reads a $kind"
            continue
        }
        set distances [lsort -real -decreasing -index 0 [dict get $reads "$set $kind"]]
        lassign [lindex $distances 0] worst compare source
        set far 0
        foreach entry $distances { if {[lindex $entry 0] > $compare_bound} { incr far } }
        set text [format "log of set %d: %d sequencer compare inputs from a %s, farthest %.1f um (%s from %s), %s beyond %.1f um" \
            $set [llength $distances] $kind $worst $compare $source [expr {$far ? $far : "none"}] $compare_bound]
        if {$kind eq "copy"} {
            puts $text
        } elseif {$far} {
            fail $text
        } else {
            pass $text
        }
    }
}
