source [file join [file dirname [info script]] open.tcl]
open_stage 6_place
set_routing_layers -signal $route_layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set summary [open $build_dir/place_report.rpt w]

# TIMING
estimate_parasitics -placement
set worst $build_dir/place_worst.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $worst
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $worst
puts $summary "worst setup slack      [format %.3f [worst_slack -max]] ns"
puts $summary "total negative slack   [format %.3f [total_negative_slack -max]] ns"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay max -to $clock -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    puts $summary "worst to [format %-13s $name] [format %.3f [get_property $path slack]] ns at [get_full_name [get_property $path endpoint]]"
}
puts $summary "worst hold slack       [format %.3f [worst_slack -min]] ns (ideal clocks)"

# REGION USE
# Standard cell area of each region over the area of the rows inside it.
foreach region [$block getRegions] {
    set area 0.0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        foreach box [$region getBoundaries] {
            set dx [expr {min([$row_box xMax], [$box xMax]) - max([$row_box xMin], [$box xMin])}]
            set dy [expr {min([$row_box yMax], [$box yMax]) - max([$row_box yMin], [$box yMin])}]
            if {$dx > 0 && $dy > 0} { set area [expr {$area + double($dx) * $dy / $dbu / $dbu}] }
        }
    }
    set cells 0.0
    foreach inst [[$block findGroup [$region getName]] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts $summary "region [format %-15s [$region getName]] [format %6.1f [expr {100 * $cells / $area}]]% of [format %.0f $area] um2 of rows"
}

# GLOBAL ROUTE
with_output_to_variable routing { global_route -allow_congestion -verbose }
puts $routing
foreach line [split $routing \n] {
    if {[regexp {^(Metal\d|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) / +(\d+) / +(\d+)} $line -> layer resource demand usage horizontal vertical overflow]} {
        puts $summary "global route [format %-9s $layer] [format %6.2f $usage]% used, overflow $overflow"
    }
}
close $summary
puts [exec cat $build_dir/place_report.rpt]
