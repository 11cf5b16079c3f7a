source [file join [file dirname [info script]] eco1_common.tcl]
open_eco1 finish 12_eco1_4_timing
read_released
source $build_dir/eco1_new.tcl

# ANTENNAS
# Nets routed again can break the antenna rules anew. The released cells stay locked while the
# diodes are placed, and the nets that gain a diode are routed again with every other wire held.
set antennas [check_antennas]
if {$antennas > 0} {
    set pins_round [net_records]
    unset_dont_use $antenna_diode
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    lock_released LOCKED
    puts "regions: [assign_new_cells] new cells joined a region"
    detailed_placement
    lock_released PLACED
    route_nets [changed_nets $pins_round] antennas $pins_round
}

# TRUNKS
# A trunk net that the router left off its layers is routed again. Where the routes hold wires, it
# is routed in the same way; with every wire free, the hook routes it ahead of the others with its
# rule.
if {$held_routes} {
    proc reroute_trunks {names} {
        route_nets [lmap name $names { $::block findNet $name }] trunks {}
    }
}
# Trunk nets whose pins the ECO changed (a new leaf buffer) go again ahead of the others with their
# rule: routed with every wire free, one kept 1.64 um on Metal1 to Metal3 that the router's own
# report passed.
set trunk_names [lmap net [trunk_nets] { $net getName }]
set trunks_to_reroute {}
foreach net [changed_nets $pins_before] {
    if {[$net getName] in $trunk_names} { lappend trunks_to_reroute [$net getName] }
}
note "trunks: [llength $trunks_to_reroute] trunk nets whose pins changed: $trunks_to_reroute"
tool_hook trunk_reroute
if {[route_left final]} { error "eco1: violations left at the end; see eco1_final_drc.rpt" }
note "routing: 0 violations left"
set antennas [check_antennas -report_file $build_dir/eco1_antenna.rpt]
puts "antennas: $antennas violations"

# FILL AND VIEWS
filler_placement $fill_cells
global_connect
check_placement
save_stage 12_eco1
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v

# PARASITICS
# final.spef is nominal, and each corner's copy carries its capacitance scale.
extracted_parasitics
report_scenes after

# REPORTS
# Paths into the new registers, into the changed registers and into the spliced scan links, at
# each scene.
set ends {}
foreach inst [new_instances] {
    if {[is_register $inst]} { lappend ends [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "direction == input"] }
}
foreach name $patched_names { lappend ends [get_pins [string map {\\ {}} $name]/D] }
set timing $build_dir/eco1_timing.rpt
set output [open $timing w]
close $output
foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -path_delay max -to [concat {*}$ends] -scenes $name -group_path_count 5 -format end >> $timing
    report_checks -path_delay min -to [concat {*}$ends] -scenes $name -group_path_count 5 -format end >> $timing
    report_checks -path_delay max -to [concat {*}$ends] -scenes $name -fields {slew cap fanout} -digits 3 >> $timing
    report_checks -path_delay min -to [concat {*}$ends] -scenes $name -fields {slew cap fanout} -digits 3 >> $timing
}
foreach scene [sta::scenes] {
    report_checks -path_delay max -scenes [$scene name] -group_path_count 10 -format end >> $timing
    report_checks -path_delay min -scenes [$scene name] -group_path_count 10 -format end >> $timing
}
note "final: worst setup [worst max] ns, worst hold [worst min] ns"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/eco1_electrical.rpt
close $log
