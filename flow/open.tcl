set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/kit.tcl
source $flow_dir/settings/$level.tcl
set_thread_count $thread_count

proc read_corner_libs {corner} {
    foreach lib $::corner_libs($corner) { read_liberty $lib }
}

# A constraint that matches nothing stops the flow.
proc read_constraints {} {
    with_output_to_variable messages { read_sdc $::constraints(func) }
    puts -nonewline $messages
    if {[regexp {not found} $messages]} { error "the constraints name objects that the design lacks" }
}

proc open_stage {stage} {
    read_corner_libs slow
    read_db $::build_dir/$stage.odb
    read_constraints
    source $::rc_script
    set_dont_use $::dont_use_cells
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
}
