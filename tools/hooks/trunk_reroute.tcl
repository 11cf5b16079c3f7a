# laypnr's detailed router can drop a trunk net whose non-default rule it cannot keep beside crowded
# pins onto Metal2 and Metal3 (DRT-9860). Such a net is routed again ahead of the others, with its
# rule, which keeps it on Metal4 and Metal5. The router's own antenna cure is skipped in that
# route, since its jumpers moved a trunk net off its layers again; the flow's diode repair follows.
with_output_to_variable routing { report_net_routing -violators }
set missed {}
foreach line [split $routing \n] {
    if {[regexp {^(\S+) \S+-\S+ ([\d.]+) } $line -> name off] && $off > 0} { lappend missed $name }
}
# A flow may also name trunk nets to route again this way, such as those whose pins it changed.
if {[info exists ::trunks_to_reroute]} {
    foreach name $::trunks_to_reroute { if {$name ni $missed} { lappend missed $name } }
}
# A flow that holds the other wires in its routes defines reroute_trunks, which routes them its way.
if {[llength $missed] && [info commands ::reroute_trunks] ne ""} {
    puts "trunks: [llength $missed] off their layers, routed again with the other wires held: $missed"
    ::reroute_trunks $missed
    report_net_routing -violators
} elseif {[llength $missed]} {
    puts "trunks: [llength $missed] off their layers, routed again first with their rule: $missed"
    global_route -start_incremental
    foreach name $missed {
        odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1 -first_nets $missed -skip_antennas
    report_net_routing -violators
}
