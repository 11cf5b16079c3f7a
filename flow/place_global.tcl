source [file join [file dirname [info script]] open.tcl]
open_stage 3_pdn

# PADDING
set_placement_padding -masters $padded_masters -left 1 -right 1

# GLOBAL PLACEMENT
# The placer may not resize or buffer here: cells that it adds would belong to no region. Repair
# runs after the chains are stitched, and new cells then join the region of their loads.
# Where the settings ask for it, the placer judges congestion against the same reduced capacity as
# the global route, so that it makes room where the route would overflow.
set_routing_layers -signal $route_layers
set routability {}
if {[info exists place_routability] && $place_routability} {
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set routability -routability_driven
}
global_placement -timing_driven {*}$routability -density $place_density -keep_resize_below_overflow 0

estimate_parasitics -placement
report_worst_slack -max
save_stage 4_global_place
