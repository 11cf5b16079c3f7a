source [file join [file dirname [info script]] open.tcl]
open_stage 3_pdn

# PADDING
set_placement_padding -masters $padded_masters -left 1 -right 1

# GLOBAL PLACEMENT
# The placer may not resize or buffer here: cells that it adds would belong to no region. Repair
# runs after the chains are stitched, and new cells then join the region of their loads.
set_routing_layers -signal $route_layers
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

estimate_parasitics -placement
report_worst_slack -max
save_stage 4_global_place
