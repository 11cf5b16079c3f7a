set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/kit.tcl
source $flow_dir/settings/$level.tcl
source $flow_dir/pessimism.tcl
set corner $::env(CORNER)
set_thread_count $thread_count

# One corner a session: with several loaded, a fast view takes the slow corner's clock-to-output.
foreach lib $corner_libs($corner) { read_liberty $lib }
read_db $build_dir/$stage.odb
set routed [expr {[[[[ord::get_db_block] findBTerm core_clk] getNet] getWire] ne "NULL"}]

# The view is written without port drivers, whose delay would enter every arc. A routed partition
# has its tree, so the port budgets follow it.
set ::abstract_view 1
set ::clock_tree_built $routed
enable_pessimism_removal
read_sdc $constraints(func)
if {![pessimism_removal_on]} { error "abstract: common-path pessimism removal is off after the constraints" }
if {$routed} {
    # The extraction is nominal; the view reads a copy whose capacitance unit carries the corner's
    # scale, as sign-off's extraction of the partition does.
    foreach {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
    extract_parasitics -ext_model_file $extraction_rules
    set nominal_file $build_dir/abstract_$corner.spef
    write_spef $nominal_file
    set input [open $nominal_file]
    set nominal [read $input]
    close $input
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT [dict get $capacitance_scale $corner] PF" scaled]} {
        error "abstract: $nominal_file has no nominal capacitance unit to scale"
    }
    set output [open $nominal_file w]
    puts -nonewline $output $scaled
    close $output
    read_spef $nominal_file
} else {
    source $rc_script
    estimate_parasitics -placement
}

file mkdir $build_dir/abstract

# Mean late arrival at the registers and SRAM clock pins, which the top's tree balances against
set sinks [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins]
proc mean_sink_arrival {sinks} {
    set total 0.0
    foreach pin $sinks {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} { error "abstract: [get_full_name $pin] has no clock arrival" }
        set total [expr {$total + [$path arrival] * 1e9}]
    }
    expr {$total / [llength $sinks]}
}
set clock_file [open $build_dir/abstract/${level}_$corner.clock w]
puts $clock_file [format "mean_arrival_ns %.4f over %d sinks" [mean_sink_arrival $sinks] [llength $sinks]]

write_timing_model -library_name ${level}_$corner $build_dir/abstract/${level}_$corner.lib

# LEF
# Every layer in use is blocked over the partition but the strap layer. Its straps are the supply
# pins, and the top's own straps land on them. The partition is built to be mirrored both ways, as
# the top places it, and the LEF says so.
if {$corner eq "typ"} {
    set lef $build_dir/abstract/$level.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set input [open $lef]
    set lines [split [read $input] \n]
    close $input
    set output [open $lef w]
    set obstruction 0
    set skipping 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set obstruction 1 }
        if {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} { set skipping [expr {$layer eq $strap_layer}] }
        if {$obstruction && [regexp {^\s*END\s*$} $line]} {
            set obstruction 0
            set skipping 0
        }
        if {!$skipping} { puts $output $line }
        if {[regexp {^\s*SIZE\s} $line]} { puts $output "  SYMMETRY X Y ;" }
    }
    close $output
}

# The mean moves with the edge at the clock pin, which the top's entry wire slows: about 0.06 ns at
# 0.1 ns of transition at the slow corner. The top's tree reads the mean at the transition that it
# gives the pin, from these lines, written once the views above are. A level whose settings give no
# transitions is read by no level above it here, and its file keeps the first line alone.
if {[info exists clock_view_transitions]} {
    foreach transition $clock_view_transitions {
        set_input_transition $transition [get_ports core_clk]
        puts $clock_file [format "mean_arrival_ns_at_transition %.3f %.4f" $transition [mean_sink_arrival $sinks]]
    }
}
close $clock_file
