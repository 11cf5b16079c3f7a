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
# Fill, decap and tap cells of a finished layout only occupy rows, in any region.
set filler_masters {sg13g2_fill_* sg13g2_decap_* *tap*}
proc is_filler {master} {
    foreach pattern $::filler_masters { if {[string match $pattern [$master getName]]} { return 1 } }
    return 0
}
proc inside {box region} {
    lassign $region x_low y_low x_high y_high
    expr {[$box xMin] >= $x_low && [$box yMin] >= $y_low && [$box xMax] <= $x_high && [$box yMax] <= $y_high}
}
proc overlaps {box region} {
    lassign $region x_low y_low x_high y_high
    expr {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low}
}

# LEVEL CHECKS
source $flow_dir/[expr {[info exists partition_places] ? "check_top.tcl" : "check_partition.tcl"}]

# CLOCK GATES
# A gate stands in the region of the registers that it clocks, through the tree's buffers and the
# gates behind it, and a gate of the common part stands outside the copy and set regions. Before the
# clock tree, a top gate whose enable belongs to no set stands in the common part even where it
# clocks several sets, because the clock tree step gives each set a copy of it in its band.
source $flow_dir/clock_gates.tcl
proc sink_region {inst} {
    if {[info exists ::partition_places]} { return [region_by_name [$inst getName]] }
    set copy [unit_of [$inst getName]]
    expr {$copy eq "" ? "" : "copy$copy"}
}
set unit_boxes {}
foreach region [$block getRegions] {
    if {![regexp {^(copy|set|result|log)\d+$} [$region getName]]} continue
    foreach box [$region getBoundaries] { dict lappend unit_boxes [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
set tree [has_clock_tree]
set gate_count 0
set gate_faults 0
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    incr gate_count
    set name [$inst getName]
    set group [$inst getGroup]
    set own [expr {$group eq "NULL" ? "" : [$group getName]}]
    set box [$inst getBBox]
    set regions {}
    foreach sink [gate_sinks $inst] {
        set region [sink_region $sink]
        if {$region ne ""} { dict incr regions $region }
    }
    set units [lsort -unique [lmap region [dict keys $regions] {regsub {^[a-z]+} $region {}}]]
    set listed [join [lmap region [lsort [dict keys $regions]] {format "%d in %s" [dict get $regions $region] $region}] {, }]
    if {[llength $units] > 1 && [info exists partition_places] && !$tree && ![llength [enable_units $inst]]} { set units {} }
    if {[llength $units] > 1} {
        set text "clock gate $name clocks registers of two or more [expr {[info exists partition_places] ? {sets} : {copies}}] ($listed)"
    } elseif {[llength $units] == 1} {
        set within 0
        if {[dict exists $unit_boxes $own]} {
            foreach region [dict get $unit_boxes $own] { if {[inside $box $region]} { set within 1 } }
        }
        if {![dict exists $regions $own]} {
            set text "clock gate $name of region [join [dict keys $regions] { or }] is in region '$own'"
        } elseif {!$within} {
            set text "clock gate $name of region $own lies outside it"
        } else {
            continue
        }
    } else {
        set intruded ""
        dict for {region boxes} $unit_boxes {
            foreach area $boxes { if {[overlaps $box $area]} { set intruded $region } }
        }
        if {[dict exists $unit_boxes $own]} {
            set text "clock gate $name of the common part is in region $own"
        } elseif {$intruded ne ""} {
            set text "clock gate $name of the common part lies in region $intruded"
        } else {
            continue
        }
    }
    if {[incr gate_faults] <= 10} { fail $text }
}
if {$gate_count && !$gate_faults} { pass "$gate_count clock gates in the regions of the registers that they clock" }

# PADDING
# Padded cells keep one free site on each side in their row.
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_filler [$inst getMaster]] || ![$inst isPlaced]} continue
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
# The domain of a flop is the clock port behind its clock pin, through gates, buffers and inverters.
proc clock_root {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set term [$net get1stBTerm]
            return [expr {$term eq "NULL" ? "" : [$term getName]}]
        }
        set input ""
        foreach candidate [[$driver getInst] getITerms] {
            if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {CLK A}} { set input $candidate }
        }
        if {$input eq ""} { return "" }
        set iterm $input
    }
}
set unlatched 0
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} { incr scan_flops }
}
set on_chains 0
set lengths {}
set port_offset [expr {[info exists scan_port_offset] ? $scan_port_offset : 0}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [expr {$chain + $port_offset}]
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set length 0
    set last ""
    set last_domain ""
    set latched 0
    set ends 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next [chain_successors $net]
        if {[llength $next] != 1} {
            fail "chain $port forks or stops after [expr {$last eq {} ? {its input} : [$last getName]}]: [llength $next] successors"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set ends [expr {$object eq "scan_out\[$port\]"}]
            break
        }
        if {$kind eq "latch"} { set latched 1 }
        if {$kind eq "flop"} {
            set domain [clock_root [$object findITerm CLK]]
            if {$last ne "" && $domain ne $last_domain && !$latched} {
                if {[incr unlatched] <= 5} { fail "chain $port enters $domain at [$object getName] without a lockup latch" }
            }
            incr length
            set last $object
            set last_domain $domain
            set latched 0
        }
        set net [[$object findITerm Q] getNet]
    }
    if {!$ends} { fail "chain $port from scan_in\[$port\] does not reach scan_out\[$port\]" }
    foreach pattern $sync_first_stages {
        if {$last ne "" && [string match $pattern [$last getName]]} { fail "chain $port ends on [$last getName]" }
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
set iterator [odb::dbWireShapeItr]
set wire_shape [odb::dbShape]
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
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $wire_shape]} {
        if {[$wire_shape isVia]} {
            set via [$wire_shape getTechVia]
            if {$via eq "NULL"} { set via [$wire_shape getVia] }
            set layer [[$via getTopLayer] getName]
        } else {
            set layer [[$wire_shape getTechLayer] getName]
        }
        if {$layer in {TopMetal1 TopMetal2}} { incr top_metal }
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
