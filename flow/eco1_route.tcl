source [file join [file dirname [info script]] eco1_common.tcl]
open_eco1 route 12_eco1_2_place
read_released

# FIRST ROUTE
# Nets whose pins changed lose their wires and are routed again; every other wire is held.
set changed [changed_nets $pins_before]
set new 0
foreach net $changed { if {![dict exists $pins_before [$net getName]]} { incr new } }
note "routing: [llength $changed] nets whose pins changed, $new of them new"
route_nets $changed first $pins_before

save_stage 12_eco1_3_route
close $log
