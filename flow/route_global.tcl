source [file join [file dirname [info script]] open.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/regions.tcl
open_scenes 7_cts
set_placement_padding -masters $padded_masters -left 1 -right 1
set_routing_layers -signal $route_layers -clock $trunk_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes routed

# REPAIR
# Slew, load and fanout first, then timing on the routes. New cells are placed and their nets
# routed again in one incremental pass.
tool_hook repair
set_repair_slew
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "regions: [assign_new_cells] repair cells joined a region"
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_scenes repaired

# ANTENNAS
# Diodes go in while the routes are still global, with a margin below the allowed ratios, so the
# detailed router has little left to cure. The kit's list of cells keeps the diode out of synthesis
# and repair only.
unset_dont_use $antenna_diode
global_route -start_incremental
set diodes [repair_antennas $antenna_diode -ratio_margin $antenna_margin]
puts "antennas: $diodes diodes"
puts "regions: [assign_new_cells] diodes joined a region"
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion.rpt
check_placement
save_stage 8_route_global

# REPORTS
estimate_parasitics -global_routing
report_scenes final
set timing $build_dir/route_global_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end > $timing
report_checks -path_delay min -group_path_count 10 -format end >> $timing
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $timing
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/route_global_electrical.rpt
