source [file join [file dirname [info script]] open.tcl]
source $flow_dir/regions.tcl
open_stage 5_scan_stitch
set_placement_padding -masters $padded_masters -left 1 -right 1
set_routing_layers -signal $route_layers

# LOG COMPARES
# Each sequencer compare of a log reads one state bit's copy and its vote. Global placement leaves it
# between the two, and a copy register can stand 300 um from its vote, so the compare is moved onto
# the voter, which the copy net already reaches, before the repairs buffer the nets. A driver is
# traced through buffers and inverters, as the floorplan check traces it, so that the copy is told
# from the vote by the register behind it.
proc traced_driver {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
}
if {[info exists log_state_pattern]} {
    set block [ord::get_db_block]
    set compares {}
    set votes {}
    for {set set 0} {$set < $set_count} {incr set} {
        set pattern [format $log_state_pattern $set]
        foreach inst [$block getInsts] {
            if {![regexp $pattern [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set source [traced_driver [$iterm getNet]]
                if {$source eq "" || [regexp $pattern [$source getName]] || [regexp {^sg13g2_(s?df|dl[hl])} [[$source getMaster] getName]]} continue
                $inst setLocation {*}[$source getLocation]
                lappend compares $inst
                lappend votes $source
                break
            }
        }
    }
    puts "log compares: [llength $compares] moved onto the votes that they read"
}

# REPAIR
# scan_en and test_mode are held by case analysis in this mode, and still need their buffer trees.
estimate_parasitics -placement
repair_design -case_ports
puts "regions: [assign_new_cells] new cells joined a region"

# DETAILED PLACEMENT
# The compares keep their places while the placement is improved for wire length, which would pull
# them back towards the copy registers.
detailed_placement
if {[info exists compares]} { foreach inst $compares { $inst setPlacementStatus FIRM } }
improve_placement
if {[info exists compares]} { foreach inst $compares { $inst setPlacementStatus PLACED } }

# The improvement can still move a vote with many loads away from its compare. A compare left beyond
# the floorplan's bound goes back onto its vote and is legalized with every other cell held.
if {[info exists compares]} {
    proc centre {inst} {
        set box [$inst getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set far {}
    foreach inst $compares vote $votes {
        lassign [centre $inst] x y
        lassign [centre $vote] vote_x vote_y
        if {abs($x - $vote_x) + abs($y - $vote_y) > [ord::microns_to_dbu $compare_bound]} {
            $inst setLocation {*}[$vote getLocation]
            lappend far $inst
        }
    }
    if {[llength $far]} {
        set held {}
        foreach inst [$block getInsts] {
            if {$inst ni $far && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus FIRM
                lappend held $inst
            }
        }
        detailed_placement
        foreach inst $held { $inst setPlacementStatus PLACED }
    }
    puts "log compares: [llength $far] beyond $compare_bound um of their vote placed again"
}
check_placement
save_stage 6_place
write_def $build_dir/6_place.def

# REPORTS
estimate_parasitics -placement
set timing $build_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end > $timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place_electrical.rpt
set routable [check_routability -report_file $build_dir/place_congestion.rpt]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double([$block getDefUnits])**2}]
# At the top only the spine holds rows, and the partitions are not counted.
if {[info exists spine_height]} { set core_area [expr {[$core dx] / double([$block getDefUnits]) * $spine_height}] }
set cell_area 0.0
set members {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists partition_master] && [$master getName] eq $partition_master} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double([$block getDefUnits])**2}]
    set group [$inst getGroup]
    dict incr members [expr {$group eq "NULL" ? "free" : [$group getName]}]
}
set summary [open $build_dir/place.rpt w]
puts $summary "worst setup slack      [format %.3f [worst_slack -max]] ns"
puts $summary "total negative slack   [format %.3f [total_negative_slack -max]] ns"
puts $summary "worst hold slack       [format %.3f [worst_slack -min]] ns (ideal clocks)"
puts $summary "utilization            [format %.1f [expr {100 * $cell_area / $core_area}]]% of the core, cells and macros as placed"
puts $summary "routing estimate       [expr {$routable ? {no overflow} : {overflow, see place_congestion.rpt}}]"
dict for {name count} $members { puts $summary "cells in [format %-14s $name] $count" }
close $summary
puts [exec cat $build_dir/place.rpt]
