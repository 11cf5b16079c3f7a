set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/kit.tcl
source $flow_dir/settings/conv_engine.tcl
source $flow_dir/pessimism.tcl
set_thread_count $thread_count

# INPUTS
# The routed netlists and parasitics of the top and of the partition. Every partition instance
# takes the same partition files.
set flat_files {}
foreach {name variable default} {
    top_netlist TOP_NETLIST build/flow/conv_engine/final.v
    top_parasitics TOP_SPEF build/flow/conv_engine/final.spef
    partition_netlist PARTITION_NETLIST build/flow/conv_partition/final.v
    partition_parasitics PARTITION_SPEF build/flow/conv_partition/final.spef
} {
    dict set flat_files $name [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}
set missing {}
dict for {name file} $flat_files {
    if {![file readable $file]} { lappend missing "$name ($file)" }
}
if {[llength $missing]} {
    puts "FAIL flat timing not run, missing [join $missing {, }]"
    exit 1
}
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/checks/flat_timing.rpt"}]
file mkdir [file dirname $report_file]

# LIBRARIES
# The partition is read as its netlist, so its abstract timing views stay out.
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
    set flat_libs($corner) [lsearch -all -inline -not -glob $corner_libs($corner) *$partition_master*]
    foreach lib $flat_libs($corner) { read_liberty -corner $corner $lib }
}

# NETLISTS
read_verilog [dict get $flat_files partition_netlist]
read_verilog [dict get $flat_files top_netlist]
link_design -hier conv_engine
set partitions [get_cells -filter "ref_name == $partition_master" *]
if {[llength $partitions] != 4} {
    puts "FAIL flat timing found [llength $partitions] partition instances, 4 expected"
    exit 1
}

# CONSTRAINTS
# Port budgets count from the mean arrival of the built tree, as in the flow after the clock tree.
set clock_tree_built 1
set modes {func shift}
enable_pessimism_removal
foreach mode $modes {
    with_output_to_variable messages { read_sdc -mode $mode $constraints($mode) }
    puts -nonewline $messages
    if {[regexp {not found} $messages]} {
        puts "FAIL flat timing: the $mode constraints name objects that the netlists lack"
        exit 1
    }
    if {![pessimism_removal_on]} {
        puts "FAIL flat timing: common-path pessimism removal is off after the $mode constraints"
        exit 1
    }
}
foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty $flat_libs($corner)
}
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

# PARASITICS
# The extraction is nominal. Each corner reads a copy whose capacitance unit carries the corner's
# scale, as sign-off's extraction does, in both modes.
proc scaled_copy {file label corner} {
    set input [open $file]
    set nominal [read $input]
    close $input
    set scale [dict get $::capacitance_scale $corner]
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
        puts "FAIL flat timing: $file has no nominal capacitance unit to scale"
        exit 1
    }
    set copy [file join [file dirname $::report_file] ${label}_$corner.spef]
    set output [open $copy w]
    puts -nonewline $output $scaled
    close $output
    return $copy
}
foreach corner $corners {
    set top_copy [scaled_copy [dict get $flat_files top_parasitics] top $corner]
    set partition_copy [scaled_copy [dict get $flat_files partition_parasitics] partition $corner]
    foreach scene [list $corner shift_$corner] {
        read_spef -corner $scene $top_copy
        foreach partition $partitions {
            read_spef -corner $scene -path [get_full_name $partition] $partition_copy
        }
    }
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }

# A driver without parasitics is allowed only where its net has no load, as on the line buffers'
# two unused data outputs.
set loaded_drivers {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} {
        puts "FAIL flat timing: unparsed line of the annotation report: $name"
        exit 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend loaded_drivers $name }
}
if {[llength $loaded_drivers]} {
    puts "FAIL flat timing: drivers of loaded nets without parasitics: [join $loaded_drivers {, }]"
    exit 1
}

# SLACK BY MODE AND CORNER
# The functional scenes carry the corner names and the shift scenes their own.
set report [open $report_file w]
puts $report "flat timing of conv_engine with [llength $partitions] partition netlists"
dict for {name file} $flat_files { puts $report [format "  %-20s %s" $name $file] }
puts $report [string trim $annotation]
puts $report ""
puts $report [format "%-6s %-6s %9s %10s %9s %10s" mode corner setup_wns setup_tns hold_wns hold_tns]
set failures 0
set scenes {}
foreach mode $modes {
    foreach corner $corners {
        set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
        lappend scenes $scene
        set setup [worst_slack -max -scene $scene]
        set setup_total [total_negative_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        set hold_total [total_negative_slack -min -scene $scene]
        puts $report [format "%-6s %-6s %9.3f %10.3f %9.3f %10.3f" $mode $corner $setup $setup_total $hold $hold_total]
        if {$setup < 0 || $hold < 0} { incr failures }
    }
}
close $report

# WORST PATHS
set paths [open [file rootname $report_file]_paths.rpt w]
foreach scene $scenes {
    puts $paths "SCENE $scene"
    foreach delay {max min} {
        with_output_to_variable ends { report_checks -scenes $scene -path_delay $delay -group_path_count 5 -format end }
        with_output_to_variable worst { report_checks -scenes $scene -path_delay $delay -fields {slew cap fanout} -digits 3 }
        puts $paths $ends$worst
    }
}
close $paths

puts [exec cat $report_file]
if {$failures} {
    puts "FAIL flat timing: negative slack in $failures of [expr {[llength $modes] * [llength $corners]}] mode and corner pairs"
    exit 1
}
puts "pass flat timing"
