source [file join [file dirname [info script]] open.tcl]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_place.odb"}]
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set failures 0
proc um {value} { expr {$value / double($::dbu)} }
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc pass {text} { puts "pass $text" }
proc dbu_value {value} { expr {round($value * $::dbu)} }
proc inside {box region} {
    lassign $region x_low y_low x_high y_high
    expr {[$box xMin] >= $x_low && [$box yMin] >= $y_low && [$box xMax] <= $x_high && [$box yMax] <= $y_high}
}
proc overlaps {box region} {
    lassign $region x_low y_low x_high y_high
    expr {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low}
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area [odb::dbDoubleProperty_getValue [odb::dbDoubleProperty_find $block netlist_cell_area]]
set macro_area [odb::dbDoubleProperty_getValue [odb::dbDoubleProperty_find $block netlist_macro_area]]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail "utilization [format %.2f [expr {100 * $utilization}]]% of the netlist, target [expr {100 * $target_utilization}]%"
} else {
    pass "utilization [format %.2f [expr {100 * $utilization}]]% of the netlist"
}

# OUTLINE
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set steps [expr {$height / $height_step}]
if {abs($steps - round($steps)) > 1e-6} { fail "height [format %.2f $height] um is no multiple of $height_step um" }
set pitches [expr {($width - 2 * $strap_offset) / $strap_pitch}]
if {abs($pitches - round($pitches)) > 1e-6} { fail "width [format %.2f $width] um does not mirror the strap grid" }
set aspect [expr {$width / $height}]
if {abs($aspect - $target_aspect) > 0.05} { fail "aspect [format %.3f $aspect], target $target_aspect" }
pass "outline [format %.2f $width] x [format %.2f $height] um, aspect [format %.3f $aspect]"

# REGIONS
set bands {}
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    dict set bands [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$region getRegionType] ne "EXCLUSIVE"} { fail "region [$region getName] is not exclusive" }
}
for {set copy 0} {$copy < $copy_count} {incr copy} {
    if {![dict exists $bands copy$copy]} { fail "no region for copy $copy"; continue }
    if {$copy > 0} {
        set gap [um [expr {[lindex [dict get $bands copy$copy] 1] - [lindex [dict get $bands copy[expr {$copy - 1}]] 3]}]]
        if {$gap < $separation_height} { fail "strip between copy [expr {$copy - 1}] and copy $copy is [format %.2f $gap] um" }
    }
}
if {[lindex [dict get $bands copy0] 1] > [lindex [dict get $bands copy1] 1]} { fail "copy 0 is not nearest the pin edge" }

# CELLS IN THEIR BANDS
# Every cell of a copy's netlist belongs to that copy's region. Buffers and inverters that repair
# adds inside a copy's hierarchy may serve another copy's loads, so they go by their region alone.
# Each region's cells lie inside its band, and a band holds no other cell.
set misplaced 0
set intruders 0
set strays 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set name [$inst getName]
    set group [$inst getGroup]
    set own [expr {$group eq "NULL" ? "" : [$group getName]}]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_copy(\d+)/} $name -> copy] && ![regexp {^sg13g2_(buf|inv|dlygate)} $master] && $own ne "copy$copy"} {
        if {[incr strays] <= 5} { fail "$name of copy $copy is in region '$own'" }
    }
    if {$own ne "" && ![inside $box [dict get $bands $own]]} {
        if {[incr misplaced] <= 5} { fail "$name of region $own lies outside its band" }
    }
    dict for {band region} $bands {
        if {$band ne $own && [overlaps $box $region]} {
            if {[incr intruders] <= 5} { fail "$name (region '$own') lies in band $band" }
        }
    }
}
if {$misplaced + $intruders + $strays == 0} { pass "every copy cell in its own band, no other cell in a band" }

# SRAMS AND KEEP-OUTS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![regexp {^u_copy(\d+)/} $name -> copy]} { fail "macro $name belongs to no copy"; continue }
    if {[$inst getOrient] ne $macro_orientation} { fail "$name is [$inst getOrient], pins must face south ($macro_orientation)" }
    if {[$box xMin] != [$die xMin]} { fail "$name is not at the west edge" }
    if {![inside $box [dict get $bands copy$copy]]} { fail "$name lies outside band $copy" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
    set keep_out [list [expr {[$box xMin] - [dbu_value $macro_halo_side]}] [expr {[$box yMin] - [dbu_value $macro_halo_pins]}] \
                      [expr {[$box xMax] + [dbu_value $macro_halo_side]}] [expr {[$box yMax] + [dbu_value $macro_halo_pins]}]]
    set crowding 0
    foreach other [$block getInsts] {
        if {$other eq $inst || [[$other getMaster] isBlock]} continue
        if {[overlaps [$other getBBox] $keep_out]} { incr crowding }
    }
    if {$crowding} { fail "$crowding cells inside the keep-out of $name" } else { pass "$name at [join [lmap v [$inst getLocation] {format %.2f [um $v]}] {, }] $macro_orientation, keep-out clear" }
}

# PADDING
# Padded cells keep one free site on each side in their row.
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$inst getMaster] getName] [$inst getName]]
}
set crowded 0
set site [dbu_value $site_width]
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 0} {$i < [llength $cells] - 1} {incr i} {
        lassign [lindex $cells $i] left_low left_high left_master left_name
        lassign [lindex $cells [expr {$i + 1}]] right_low right_high right_master right_name
        set padded 0
        foreach pattern $padded_masters {
            if {[string match $pattern $left_master] || [string match $pattern $right_master]} { set padded 1 }
        }
        if {$padded && $right_low - $left_high < $site} {
            if {[incr crowded] <= 5} { fail "$left_name and $right_name stand closer than one site" }
        }
    }
}
if {!$crowded} { pass "padded cells keep a free site on each side" }

# PINS
set pin_count 0
set set_span {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            incr pin_count
            set layer [[$box getTechLayer] getName]
            if {[$box yMin] != [$die yMin]} { fail "pin $name is not on the south edge" }
            if {[$box xMin] < [$die xMin] + [$die dx] / 2} { fail "pin $name lies outside the east half" }
            if {$layer ni [concat $pin_layers $clock_pin_layer]} { fail "pin $name is on $layer" }
            if {[regexp {^(cmd|wgt|cfg)_} $name] && [regexp {\[(\d+)\]$} $name -> bit]} {
                set base [regsub {\[\d+\]$} $name {}]
                set width [llength [lsearch -all -glob [lmap t [$block getBTerms] {$t getName}] "$base\\\[*"]]
                set set [expr {$bit / ($width / $copy_count)}]
                dict lappend set_span $set [$box xMin]
            }
        }
    }
}
for {set set 1} {$set < $copy_count} {incr set} {
    if {[tcl::mathfunc::max {*}[dict get $set_span [expr {$set - 1}]]] > [tcl::mathfunc::min {*}[dict get $set_span $set]]} {
        fail "pins of set [expr {$set - 1}] and set $set interleave"
    }
}
pass "$pin_count signal pins checked on the south edge"

# SCAN CHAINS
# A chain is followed from its scan input through buffer trees to the next scan data pin, through
# lockup latches, and on to its scan output.
proc chain_successors {net} {
    set found {}
    set queue [list $net]
    set seen [dict create $net 1]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach term [$net getBTerms] {
            if {[string match scan_out* [$term getName]]} { lappend found [list port [$term getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} { lappend found [list flop $inst]; continue }
            if {$master eq $::lockup_latch && $pin eq "D"} { lappend found [list latch $inst]; continue }
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                set out [[$inst getFirstOutput] getNet]
                if {$out ne "NULL" && ![dict exists $seen $out]} {
                    dict set seen $out 1
                    lappend queue $out
                }
            }
        }
    }
    return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} { incr scan_flops }
}
set on_chains 0
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ends 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next [chain_successors $net]
        if {[llength $next] != 1} {
            fail "chain $chain forks or stops after [expr {$last eq {} ? {its input} : [$last getName]}]: [llength $next] successors"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set ends [expr {$object eq "scan_out\[$chain\]"}]
            break
        }
        if {$kind eq "flop"} {
            incr length
            set last $object
        }
        set net [[$object findITerm Q] getNet]
    }
    if {!$ends} { fail "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\]" }
    foreach pattern $sync_first_stages {
        if {$last ne "" && [string match $pattern [$last getName]]} { fail "chain $chain ends on [$last getName]" }
    }
    lappend lengths $length
    incr on_chains $length
}
if {$on_chains != $scan_flops} {
    fail "$on_chains flops on chains, $scan_flops scan flops in the design"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths $lengths"
} else {
    pass "$scan_chain_count chains of $lengths flops"
}

# LAYERS
foreach layer $signal_layers {
    if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} { fail "signal layer $layer above Metal5" }
}
lassign [split $route_layers -] low high
if {[[$tech findLayer $high] getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} { fail "routing layers $route_layers reach above Metal5" }
set reserved_bands {}
set half [expr {[[$tech findLayer $reserved_layer] getWidth] / 2}]
set period [dbu_value $reserved_period]
set top_metal 0
set on_reserved 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set boxes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
            foreach shape $boxes {
                set layer [[$shape getTechLayer] getName]
                if {$layer in {TopMetal2 TopVia2}} { incr top_metal }
                if {$layer ne $reserved_layer} continue
                set k [expr {int(ceil(([$shape yMin] - $half) / double($period)))}]
                if {$k * $period - $half < [$shape yMax]} { incr on_reserved }
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] { if {[[$shape getTechLayer] getName] in {TopMetal1 TopMetal2 TopVia1 TopVia2}} { incr top_metal } }
    }
}
if {$top_metal} { fail "$top_metal shapes on TopMetal2 or signal shapes above Metal5" } else { pass "no TopMetal2, no signal above Metal5" }
if {$on_reserved} { fail "$on_reserved supply shapes on reserved Metal5 tracks" } else { pass "reserved Metal5 tracks free of supply shapes" }
set blocked 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $reserved_layer && [$box dx] == [$die dx]} { incr blocked }
}
set expected [expr {[$die dy] / $period + 1}]
if {$blocked != $expected} { fail "$blocked of $expected reserved Metal5 tracks blocked" } else { pass "$blocked reserved Metal5 tracks blocked" }

# SUPPLY
foreach net_name [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net_name} message]} { fail "supply $net_name: $message" } else { pass "supply $net_name connected" }
}
if {[catch {check_placement} message]} { fail "placement: $message" } else { pass "placement legal" }

puts "floorplan check: $failures failures"
exit [expr {$failures ? 1 : 0}]
