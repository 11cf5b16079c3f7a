set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/kit.tcl
source $flow_dir/settings/$level.tcl
source $flow_dir/clock_nets.tcl
set_thread_count $thread_count
set corner $::env(CORNER)

# A partition is read from its DEF and extracted. The top is timed flat from the netlists and SPEF
# files of both levels, so that every register inside the partitions counts too. Every extraction is
# nominal, and each is read as a copy whose capacitance unit carries the corner's scale, as sign-off
# and the flat timing read it.
set ::clock_tree_built 1
proc read_scaled {file label {path ""}} {
    set input [open $file]
    set nominal [read $input]
    close $input
    set scale [dict get $::capacitance_scale $::corner]
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
        puts "FAIL clock: $file has no nominal capacitance unit to scale"
        exit 1
    }
    set copy $::env(BUILD_DIR)/measure_clock_${label}_$::corner.spef
    set output [open $copy w]
    puts -nonewline $output $scaled
    close $output
    if {$path eq ""} { read_spef $copy } else { read_spef -path $path $copy }
}
if {[info exists partition_master]} {
    read_lef $tech_lef
    foreach lef $cell_lefs { if {[file rootname [file tail $lef]] ne $partition_master} { read_lef $lef } }
    foreach lib $corner_libs($corner) { if {![string match ${partition_master}_* [file tail $lib]]} { read_liberty $lib } }
    read_verilog $::env(PARTITION_NETLIST)
    read_verilog $::env(NETLIST)
    link_design -hier $level
    read_sdc $constraints(func)
    set_propagated_clock [all_clocks]
    read_scaled $::env(SPEF) top
    foreach {instance column row orientation} $partition_places { read_scaled $::env(PARTITION_SPEF) partition $instance }
    set parasitics "flat, extracted, capacitance scaled for the corner"
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach lib $corner_libs($corner) { read_liberty $lib }
    read_def $::env(DEF)
    read_sdc $constraints(func)
    set_propagated_clock [all_clocks]
    set clock_net [[[ord::get_db_block] findBTerm core_clk] getNet]
    if {[$clock_net getWire] ne "NULL"} {
        foreach {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
        extract_parasitics -ext_model_file $extraction_rules
        write_spef $::env(BUILD_DIR)/measure_clock_nominal_$corner.spef
        read_scaled $::env(BUILD_DIR)/measure_clock_nominal_$corner.spef level
        set parasitics "extracted, capacitance scaled for the corner"
    } else {
        source $rc_script
        estimate_parasitics -placement
        set parasitics estimated
    }
}
report_worst_slack -max

# SINKS
# Every flop and SRAM clock pin on core_clk. Clock gates and lockup latches are no sinks.
set sinks {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        puts "FAIL [get_full_name $pin] has no clock arrival"
        exit 1
    }
    lappend sinks [list [expr {[$path arrival] * 1e9}] [get_full_name $pin]]
}
if {![llength $sinks]} {
    puts "FAIL no clock sink found"
    exit 1
}
set sinks [lsort -real -index 0 $sinks]
lassign [lindex $sinks 0] earliest earliest_pin
lassign [lindex $sinks end] latest latest_pin
set skew [expr {$latest - $earliest}]
set macros 0
foreach sink $sinks { if {[string match *A_CLK [lindex $sink 1]]} { incr macros } }

# RESULT
# Late arrivals at this corner, with the constraints' derates, so insertion and skew are both read
# on the pessimistic side.
puts "clock core_clk, corner $corner, $parasitics parasitics, [llength $sinks] sinks ($macros SRAM clock pins)"
puts [format "earliest %.3f ns at %s" $earliest $earliest_pin]
puts [format "latest   %.3f ns at %s" $latest $latest_pin]
set failures 0
proc verdict {failed text} {
    if {$failed} { incr ::failures }
    puts "[expr {$failed ? "FAIL" : "pass"}] $text"
}
verdict [expr {$latest > $clock_insertion_budget}] [format "insertion %.3f ns, limit %.2f ns" $latest $clock_insertion_budget]
verdict [expr {$skew > $clock_skew_budget}] [format "skew %.3f ns, limit %.2f ns" $skew $clock_skew_budget]

# The floor of the mean and the result stream's window hold at the slow corner, where the
# neighbours' balance is given.
set total 0.0
foreach sink $sinks { set total [expr {$total + [lindex $sink 0]}] }
set mean [expr {$total / [llength $sinks]}]
set judged [expr {[info exists clock_budget_corner] && $corner eq $clock_budget_corner}]
if {[info exists clock_mean_floor]} {
    set limit [format "floor %.2f ns at the %s corner" $clock_mean_floor $clock_budget_corner]
    if {$judged} {
        verdict [expr {$mean < $clock_mean_floor}] [format "mean insertion %.3f ns, %s" $mean $limit]
    } else {
        puts [format "mean insertion %.3f ns (%s)" $mean $limit]
    }
}
if {[info exists result_clock_window]} {
    set result_sinks [result_stream_sinks core_clk]
    if {![llength $result_sinks]} {
        puts "FAIL no result stream sink found"
        exit 1
    }
    set times [lsort -real [lmap pin $result_sinks { expr {[clock_pin_arrival $pin] * 1e9} }]]
    lassign $result_clock_window low high
    set text [format "result stream sinks %.3f to %.3f ns (%d sinks), window %.2f to %.2f ns at the %s corner" \
                  [lindex $times 0] [lindex $times end] [llength $times] $low $high $clock_budget_corner]
    if {$judged} {
        verdict [expr {[lindex $times 0] < $low || [lindex $times end] > $high}] $text
        set below 0
        set above 0
        foreach time $times {
            if {$time < $low} { incr below }
            if {$time > $high} { incr above }
        }
        if {$below || $above} { puts "  $below below the window, $above above it" }
    } else {
        puts $text
    }
    set result_names {}
    foreach pin $result_sinks { dict set result_names [get_full_name $pin] 1 }
}

# FABRIC CLOCK
# The register port's budgets count from the mean arrival of the hclk tree's own sinks, and the
# integration notes give it at each corner.
if {[info exists partition_master]} {
    set fabric_sinks [all_registers -clock fab_clk -rise_clock fab_clk -edge_triggered -clock_pins]
    if {![llength $fabric_sinks]} {
        puts "FAIL no fab_clk sink found"
        exit 1
    }
    set total 0.0
    foreach pin $fabric_sinks {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} {
            puts "FAIL [get_full_name $pin] has no clock arrival"
            exit 1
        }
        set total [expr {$total + [$path arrival] * 1e9}]
    }
    puts [format "fab_clk mean arrival %.3f ns after the hclk pin (%d sinks)" [expr {$total / [llength $fabric_sinks]}] [llength $fabric_sinks]]
}

# TRUNK AND TOP SINKS
# At the top, the trunk ends at each partition's clock entry, the first cell pin behind its clock
# port. The top's own sinks are held to the mean arrival of the sinks inside the partitions.
if {[info exists partition_master]} {
    set entries {}
    foreach {instance column row orientation} $partition_places {
        set entry {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/core_clk]] {
            if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
                set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
                if {$path ne "NULL"} { lappend entry [expr {[$path arrival] * 1e9}] }
            }
        }
        if {![llength $entry]} {
            puts "FAIL no clock entry found behind $instance/core_clk"
            exit 1
        }
        set arrival [tcl::mathfunc::min {*}$entry]
        lappend entries $arrival
        puts [format "partition %s clock entry %.3f ns" $instance $arrival]
    }
    set trunk [tcl::mathfunc::max {*}$entries]
    set spread [expr {$trunk - [tcl::mathfunc::min {*}$entries]}]
    puts [format "trunk insertion %.3f ns, the root delay included" $trunk]
    verdict [expr {$spread > $trunk_spread_budget}] [format "trunk spread %.3f ns, limit %.2f ns" $spread $trunk_spread_budget]

    set inside {}
    set own {}
    # The result stream's sinks keep to their own window instead.
    foreach sink $sinks {
        lassign $sink arrival pin
        if {[regexp {^u_part\d+/} $pin]} {
            lappend inside $arrival
        } elseif {![info exists result_names] || ![dict exists $result_names $pin]} {
            lappend own [list $arrival $pin]
        }
    }
    set total 0.0
    foreach arrival $inside { set total [expr {$total + $arrival}] }
    set mean [expr {$total / [llength $inside]}]
    set worst 0.0
    set worst_pin ""
    set outside {}
    foreach sink $own {
        lassign $sink arrival pin
        if {abs($arrival - $mean) > $top_sink_budget} { dict incr outside [regsub {[.\[/].*} $pin {}] }
        if {abs($arrival - $mean) > abs($worst)} {
            set worst [expr {$arrival - $mean}]
            set worst_pin $pin
        }
    }
    verdict [expr {abs($worst) > $top_sink_budget}] [format "top sinks within %.3f ns of the partitions' mean %.3f ns (%d sinks, worst %s), limit %.2f ns" \
              [expr {abs($worst)}] $mean [llength $own] $worst_pin $top_sink_budget]
    set offsets [lsort -real [lmap sink $own { expr {[lindex $sink 0] - $mean} }]]
    puts [format "  top sinks from %+.3f to %+.3f ns of the mean" [lindex $offsets 0] [lindex $offsets end]]
    dict for {hierarchy count} $outside { puts "  $count sinks of $hierarchy outside the limit" }
}
exit [expr {$failures > 0}]
