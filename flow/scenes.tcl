# SCENES
# From the clock tree on, every stage times both modes at the slow and the fast corner. The
# functional mode keeps the corner names as its scenes, and the shift mode gets its own two.
set timing_corners {slow fast}
set timing_modes {func shift}
source [file join [file dirname [info script]] pessimism.tcl]

proc read_mode_constraints {mode} {
    with_output_to_variable messages { read_sdc -mode $mode $::constraints($mode) }
    puts -nonewline $messages
    if {[regexp {not found} $messages]} { error "the $mode constraints name objects that the design lacks" }
    if {![pessimism_removal_on]} { error "common-path pessimism removal is off after the $mode constraints" }
}

proc open_scenes {stage {tree_built 1}} {
    define_corners {*}$::timing_corners
    foreach corner $::timing_corners {
        foreach lib $::corner_libs($corner) { read_liberty -corner $corner $lib }
    }
    read_db $::build_dir/$stage.odb
    enable_pessimism_removal

    # Port budgets count from the mean arrival of the built tree.
    set ::clock_tree_built $tree_built
    foreach mode $::timing_modes { read_mode_constraints $mode }
    foreach corner $::timing_corners {
        define_scene shift_$corner -mode shift -liberty $::corner_libs($corner)
    }
    set_mode func
    source $::rc_script
    set_dont_use $::dont_use_cells
}

# Repairs hold data nets to a tighter slew than the library's, in every mode. Long nets between
# the copy bands otherwise keep weak drivers whose delay grows fastest once the wires are extracted.
proc set_repair_slew {} {
    foreach mode $::timing_modes {
        set_mode $mode
        set_max_transition $::repair_max_slew [current_design]
    }
    set_mode func
}

# Worst setup and hold slack of each scene, one line each.
proc report_scenes {{label ""}} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts [format "%-14s %-11s setup %7.3f  tns %8.3f  hold %7.3f" $label $name \
                  [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] [worst_slack -min -scene $name]]
    }
}

# Steps that only the installed layout tool offers come from its hook files, which the tool's make
# include names. Without them the flow keeps to the common commands.
proc tool_hook {name} {
    if {![info exists ::env(LAYOUT_HOOKS)]} return
    set file $::env(LAYOUT_HOOKS)/$name.tcl
    if {[file exists $file]} { uplevel #0 [list source $file] }
}
