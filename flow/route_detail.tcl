source [file join [file dirname [info script]] open.tcl]
source $flow_dir/scenes.tcl
open_scenes 8_route_global
set_routing_layers -signal $route_layers -clock $trunk_layers

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer [lindex [split $route_layers -] 0] \
    -top_routing_layer [lindex [split $route_layers -] 1] -verbose 1
save_stage 9_route_detail

# REPORTS
set markers 0
foreach line [split [exec cat $build_dir/route_drc.rpt] \n] {
    if {[string match "violation type:*" $line]} { incr markers }
}
puts "route: $markers markers left, fixed supply wires included"
