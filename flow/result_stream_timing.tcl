set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/kit.tcl
source $flow_dir/settings/conv_engine.tcl
source $flow_dir/pessimism.tcl
source $flow_dir/clock_nets.tcl
set_thread_count $thread_count

proc fail {message} {
    puts "FAIL result stream timing: $message"
    exit 1
}

# INPUTS
# The routed netlists and parasitics of both levels, as for the flat timing, the functional
# constraints and the port budgets of the locked limits.
set inputs {}
foreach {name variable default} {
    top_netlist TOP_NETLIST build/flow/conv_engine/final.v
    top_parasitics TOP_SPEF build/flow/conv_engine/final.spef
    partition_netlist PARTITION_NETLIST build/flow/conv_partition/final.v
    partition_parasitics PARTITION_SPEF build/flow/conv_partition/final.spef
    constraints CONSTRAINTS constraints/conv_engine/func.sdc
    limits LIMITS signoff/conv_engine.limits.toml
} {
    dict set inputs $name [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}
set missing {}
dict for {name file} $inputs {
    if {![file readable $file]} { lappend missing "$name ($file)" }
}
if {[llength $missing]} { fail "not run, missing [join $missing {, }]" }
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/checks/result_stream/result_stream.rpt"}]
file mkdir [file dirname $report_file]

# PORT BUDGETS AND CLOCK MARGINS
# The first [[timing.port]] entry that names res_* and the core clock's entry give the numbers.
set input [open [dict get $inputs limits]]
set limits [read $input]
close $input
proc limit_pair {limits entry name key} {
    set found 0
    foreach line [split $limits \n] {
        if {[regexp {^\s*\[\[(\S+)\]\]} $line -> header]} {
            if {$found} break
            set current $header
            continue
        }
        if {[info exists current] && $current eq $entry && [regexp {^\s*name\s*=\s*\[(.*)\]} $line -> names]} {
            set found [expr {[lsearch -exact [regsub -all {[",]} $names " "] $name] >= 0}]
            continue
        }
        if {$found && [regexp [format {^\s*%s\s*=\s*\[\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $key] $line -> low high]} {
            return [list $low $high]
        }
    }
    fail "no $key in a \[\[$entry\]\] entry for $name in the limits"
}
lassign [limit_pair $limits timing.port res_* input_ns] input_min input_max
lassign [limit_pair $limits timing.port res_* output_ns] output_min output_max
lassign [limit_pair $limits timing.clock core_clk uncertainty_ns] hold_uncertainty setup_uncertainty

# LIBRARIES AND NETLISTS
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
    set flat_libs($corner) [lsearch -all -inline -not -glob $corner_libs($corner) *$partition_master*]
    foreach lib $flat_libs($corner) { read_liberty -corner $corner $lib }
}
read_verilog [dict get $inputs partition_netlist]
read_verilog [dict get $inputs top_netlist]
link_design -hier conv_engine
set partitions [get_cells -filter "ref_name == $partition_master" *]
if {[llength $partitions] != 4} { fail "found [llength $partitions] partition instances, 4 expected" }

# CONSTRAINTS
# The functional constraints are read three times: the func mode holds both corners' scenes, and its
# slow scene takes the neighbours' slow latency. Each fast latency goes into a mode of its own whose
# scene sees the fast libraries: the one from the tree's own ratio, and release 1.0's. The port
# budgets are read without a reference pin here, because they count from the neighbours' clock
# instead.
set fast_modes {neighbours_fast neighbours_release}
set clock_tree_built 0
enable_pessimism_removal
foreach mode [concat func $fast_modes] {
    with_output_to_variable messages { read_sdc -mode $mode [dict get $inputs constraints] }
    if {[regexp {not found} $messages]} { fail "the constraints name objects that the netlists lack" }
    if {![pessimism_removal_on]} { fail "common-path pessimism removal is off after the constraints" }
}
foreach mode $fast_modes { define_scene $mode -mode $mode -liberty $flat_libs(fast) }
foreach mode [concat func $fast_modes] {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# PARASITICS
# Scaled for each corner as in the flat timing.
proc scaled_copy {file label corner} {
    set input [open $file]
    set nominal [read $input]
    close $input
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT [dict get $::capacitance_scale $corner] PF" scaled]} {
        fail "$file has no nominal capacitance unit to scale"
    }
    set copy [file join [file dirname $::report_file] ${label}_$corner.spef]
    set output [open $copy w]
    puts -nonewline $output $scaled
    close $output
    return $copy
}
set scene_corners {slow slow fast fast neighbours_fast fast neighbours_release fast}
foreach corner $corners {
    set top_copy($corner) [scaled_copy [dict get $inputs top_parasitics] top $corner]
    set partition_copy($corner) [scaled_copy [dict get $inputs partition_parasitics] partition $corner]
}
foreach {scene corner} $scene_corners {
    read_spef -corner $scene $top_copy($corner)
    foreach partition $partitions { read_spef -corner $scene -path [get_full_name $partition] $partition_copy($corner) }
}

# A driver without parasitics is allowed only where its net has no load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { fail "unparsed line of the annotation report: $name" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        fail "driver of a loaded net without parasitics: $name"
    }
}

# TREE RATIO
# Mean late arrival over every core register and SRAM clock pin, flat, at each corner.
proc scene_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        fail "no clock arrival read at [get_full_name $pin] in scene $scene"
    }
    return $late
}
set sinks [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins]
if {![llength $sinks]} { fail "no core clock sink found" }
foreach scene {slow fast} {
    set total 0.0
    foreach pin $sinks { set total [expr {$total + [scene_arrival $pin $scene]}] }
    set mean($scene) [expr {$total / [llength $sinks]}]
}
set ratio [expr {$mean(fast) / $mean(slow)}]
set latency(func) $neighbour_latency
set latency(neighbours_fast) [expr {$neighbour_latency * $ratio}]

# Release 1.0 took the fast latency as 2.213 ns, from its own tree's ratio of 0.434. The integration
# notes (Clocks and resets) ask the chip team to confirm that figure, so the block keeps meeting it
# until the chip gives another.
set latency(neighbours_release) 2.213

# NEIGHBOURS' CLOCK
# A virtual clock with the core period and the neighbours' latency at the corner. No part of the
# block's tree is shared with it, so the derates stand on the whole tree and no credit comes back.
set result_inputs [get_ports -quiet $result_ports -filter "direction == input"]
set result_outputs [get_ports -quiet $result_ports -filter "direction == output"]
if {![llength $result_inputs] || ![llength $result_outputs]} { fail "no result stream ports match $result_ports" }
foreach mode [concat func $fast_modes] {
    set_mode $mode
    set period [get_property [get_clocks core_clk] period]
    create_clock -name neighbour_clk -period $period
    set_clock_latency $latency($mode) [get_clocks neighbour_clk]
    set_clock_uncertainty -setup $setup_uncertainty [get_clocks neighbour_clk]
    set_clock_uncertainty -hold $hold_uncertainty [get_clocks neighbour_clk]
    set_timing_derate -early -clock -cell_delay 0.95
    set_timing_derate -late -clock -cell_delay 1.05
    set_timing_derate -early -clock -net_delay 0.95
    set_timing_derate -late -clock -net_delay 1.05
    unset_input_delay -clock core_clk $result_inputs
    unset_output_delay -clock core_clk $result_outputs
    set_input_delay -clock neighbour_clk -max $input_max $result_inputs
    set_input_delay -clock neighbour_clk -min $input_min $result_inputs
    set_output_delay -clock neighbour_clk -max $output_max $result_outputs
    set_output_delay -clock neighbour_clk -min $output_min $result_outputs
}
set_mode func

# SLACK BY PORT GROUP
# Each group is the ports of one name, its bits together.
set groups {}
foreach port [concat $result_inputs $result_outputs] {
    dict lappend groups [regsub {\[\d+\]$} [get_full_name $port] {}] $port
}
set report [open $report_file w]
puts $report "result stream timing of conv_engine against the neighbours' clock, flat with [llength $partitions] partition netlists"
dict for {name file} $inputs { puts $report [format "  %-20s %s" $name $file] }
puts $report [format "tree mean arrival %.3f ns slow, %.3f ns fast, ratio %.4f" $mean(slow) $mean(fast) $ratio]
puts $report [format "neighbours at %.3f ns slow, %.3f ns fast from the tree's ratio, %.3f ns fast as in release 1.0" \
    $latency(func) $latency(neighbours_fast) $latency(neighbours_release)]
puts $report [format "budgets input %.2f to %.2f ns, output %.2f to %.2f ns" $input_min $input_max $output_min $output_max]
puts $report ""
puts $report [format "%-12s %-6s %9s %9s %9s" group corner latency setup hold]
set failures 0
set worst_slacks {}
set paths [open [file rootname $report_file]_paths.rpt w]
foreach {scene corner mode} {slow slow func neighbours_fast fast neighbours_fast neighbours_release fast neighbours_release} {
    dict for {group ports} $groups {
        set direction [get_property [lindex $ports 0] direction]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set slacks {}
        foreach delay {max min} {
            set ends [find_timing_paths $side $ports -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
            if {![llength $ends]} { fail "no $delay path $side $group in scene $scene" }
            set worst [lindex $ends 0]
            lappend slacks [expr {[$worst slack] * 1e9}]
            puts $paths "SCENE $scene GROUP $group [expr {$delay eq "max" ? "setup" : "hold"}]"
            with_output_to_variable text { report_checks $side $ports -path_delay $delay -scenes $scene -fields {slew cap} -digits 3 }
            puts $paths $text
        }
        lassign $slacks setup hold
        puts $report [format "%-12s %-6s %9.3f %9.3f %9.3f" $group $corner $latency($mode) $setup $hold]
        dict set worst_slacks $group $scene [list $setup $hold]
        if {$setup < 0 || $hold < 0} { incr failures }
    }
}

# PESSIMISM REMOVAL
# One core path, from register to register, shows the credit that removal takes back.
set core_ends [find_timing_paths -from [all_registers -clock core_clk -clock_pins] -to [all_registers -clock core_clk -data_pins] \
                   -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
if {![llength $core_ends]} { fail "no core register path found" }
set credit [expr {[[lindex $core_ends 0] crpr] * 1e9}]
puts $paths "SCENE slow CORE PATH"
with_output_to_variable text { report_checks -from [all_registers -clock core_clk -clock_pins] -to [all_registers -clock core_clk -data_pins] \
                                   -path_delay max -scenes slow -format full_clock_expanded -digits 3 }
puts $paths $text
close $paths
puts $report ""
foreach {group check index} {res_data hold 1 res_ready setup 0} {
    if {![dict exists $worst_slacks $group]} { fail "no $group paths timed" }
    set figures [lmap scene {slow neighbours_fast neighbours_release} {lindex [dict get $worst_slacks $group $scene] $index}]
    puts $report [format "worst %s %s: %+.3f ns slow, %+.3f ns fast at %.3f ns (tree ratio), %+.3f ns fast at %.3f ns (release 1.0)" \
        $group $check {*}[lrange $figures 0 1] $latency(neighbours_fast) [lindex $figures 2] $latency(neighbours_release)]
}
puts $report [format "worst core setup path at slow: pessimism removal credit %.3f ns" $credit]
close $report

puts [exec cat $report_file]
if {$credit <= 0} { fail "pessimism removal gave no credit on the worst core path" }
if {$failures} { fail "negative slack in $failures port group and scene pairs" }
puts "pass result stream timing"
