set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set stage $::env(STAGE)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/kit.tcl
source $flow_dir/settings/$level.tcl
set_thread_count $thread_count

# One corner a session: with several loaded, a fast view takes the slow corner's clock-to-output.
foreach lib $corner_libs($corner) { read_liberty $lib }
read_db $build_dir/$stage.odb

# The view is written without port drivers, whose delay would enter every arc.
set ::abstract_view 1
read_sdc $constraints(func)
source $rc_script
if {[string match *route* $stage]} {
    extract_parasitics -for_timing -ext_model_file $extraction_rules
} else {
    estimate_parasitics -placement
}

file mkdir $build_dir/abstract
write_timing_model -library_name ${level}_$corner $build_dir/abstract/${level}_$corner.lib
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$level.lef
}
