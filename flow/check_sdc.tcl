set sdc_file $::env(SDC)
set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# PLAIN SDC
# Every command must be a constraint with its values written out: no source, variable, expression
# or loop. Names stand in braces, where a dollar sign is part of the name.
set known {
    current_design create_clock create_generated_clock group_path set_clock_groups set_clock_latency
    set_clock_sense set_clock_transition set_clock_uncertainty set_propagated_clock set_sense
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_case_analysis set_disable_timing set_timing_derate set_driving_cell set_drive set_load
    set_input_transition set_max_transition set_max_capacitance set_max_fanout set_fanout_load
    set_logic_zero set_logic_one set_logic_dc set_units set_operating_conditions set_wire_load_mode
    set_wire_load_model set_max_area set_max_time_borrow set_data_check set_ideal_network
}
set input [open $sdc_file]
set text [read $input]
close $input
set commands 0
set line_number 0
set command ""
foreach line [split $text \n] {
    incr line_number
    if {$command eq ""} { set first $line_number }
    append command $line
    if {[string index $line end] eq "\\"} {
        set command [string range $command 0 end-1]
        continue
    }
    set command [string trim $command]
    if {$command ne "" && ![string match #* $command]} {
        incr commands
        set bare [regsub -all {\{[^\{\}]*\}} $command {}]
        set word [lindex [split $command] 0]
        if {$word ni $known} {
            fail "$sdc_file line $first: '$word' is no constraint command"
        } elseif {[regexp {\$|\[expr|;} $bare]} {
            fail "$sdc_file line $first: variable, expression or second command in '[string range $command 0 79]'"
        }
    }
    set command ""
}
if {$commands == 0} { fail "$sdc_file holds no constraint" }

# CLEAN SESSION
foreach lib $::env(LIBERTY) {
    read_liberty $lib
    puts "read Liberty $lib"
}
read_verilog $::env(NETLIST)
link_design conv_engine
puts "read netlist $::env(NETLIST), conv_engine linked with [llength [get_cells *]] instances"
sta::redirect_string_begin
set status [catch { read_sdc $sdc_file } result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} { fail "$sdc_file: $result" }
set warnings [regexp -all -line {^(Warning|Error)} $messages]
puts "read_sdc $sdc_file: $warnings warnings or errors"
if {$warnings} { fail "$sdc_file: $warnings warnings or errors in a clean session" }

# Unconstrained endpoints, unclocked registers, loops and the like.
sta::redirect_string_begin
check_setup -verbose
set gaps [string trim [sta::redirect_string_end]]
if {$gaps ne ""} {
    puts $gaps
    fail "$sdc_file: check_setup reports gaps"
} else {
    puts "check_setup -verbose: no unconstrained endpoint, unclocked register, loop or other gap"
}

set clocks [llength [all_clocks]]
set exceptions [regexp -all -line {^set_(false_path|max_delay|min_delay|multicycle_path)} $text]
puts "$sdc_file: $commands commands, $clocks clocks, $exceptions exceptions, $warnings warnings"
if {$failures} {
    puts "FAIL $sdc_file does not stand alone"
    exit 1
}
puts "pass $sdc_file stands alone and reads without a warning"
