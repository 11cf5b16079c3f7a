source [file join [file dirname [info script]] open.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/clock_nets.tcl
open_scenes 9_route_detail
set_placement_padding -masters $padded_masters -left 1 -right 1
set_routing_layers -signal $route_layers -clock $trunk_layers

# TRUNK LAYERS
tool_hook trunk_reroute

# ANTENNAS
# The router cures what it can at the end of its run. What is left gets diodes and a second route.
# The trunks are held, since a cure that moves a trunk net takes it off its layers; a trunk net with
# a violation gets a diode instead.
set trunks [lmap net [trunk_nets] { get_nets [$net getName] }]
set_dont_touch $trunks
set antennas [check_antennas -report_file $build_dir/finish_antenna.rpt]
if {$antennas > 0} {
    unset_dont_use $antenna_diode
    repair_antennas $antenna_diode -ratio_margin $antenna_margin -diode_only
    detailed_placement
    detailed_route -output_drc $build_dir/finish_drc.rpt -verbose 0
    set antennas [check_antennas -report_file $build_dir/finish_antenna.rpt]
}
unset_dont_touch $trunks
puts "antennas: $antennas violations"

# FILL
filler_placement $fill_cells
global_connect
check_placement
save_stage 10_finish
write_def $build_dir/10_finish.def

# REPORTS
foreach {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/10_finish.spef
read_spef $build_dir/10_finish.spef
report_scenes extracted
set timing $build_dir/finish_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end > $timing
report_checks -path_delay min -group_path_count 10 -format end >> $timing
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $timing
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/finish_electrical.rpt
