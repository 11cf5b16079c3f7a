set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/kit.tcl
source $flow_dir/settings/conv_engine.tcl
set corner $::env(CORNER)
set liberty_file $::env(LIBERTY)
set_thread_count 4

# One corner a session: with several loaded, a fast view takes the slow corner's clock-to-output.
# The partitions are read as their routed netlists, so that the view and its clock tree paths
# cover every register inside them.
read_lef $tech_lef
foreach lef $cell_lefs { if {[file rootname [file tail $lef]] ne $partition_master} { read_lef $lef } }
foreach lib $corner_libs($corner) { if {![string match ${partition_master}_* [file tail $lib]]} { read_liberty $lib } }
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier conv_engine

# CONSTRAINTS
# The hand-off constraints without their port drivers, whose delay would enter every arc of the view.
set sta_crpr_enabled 1
set input [open $::env(SDC)]
set constraints_text [read $input]
close $input
set model_sdc [file join $::env(WORK_DIR) model_$corner.sdc]
set output [open $model_sdc w]
puts -nonewline $output [regsub -all -line {^set_driving_cell .*$} $constraints_text {}]
close $output
sta::redirect_string_begin
set status [catch { read_sdc $model_sdc } result]
set messages [sta::redirect_string_end]
if {$status || [regexp -nocase {warning|error|not found} $messages]} {
    puts -nonewline $messages
    puts "FAIL the hand-off constraints do not read cleanly: $result"
    exit 1
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach {instance column row orientation} $partition_places { read_spef -path $instance $::env(PARTITION_SPEF) }

write_timing_model -library_name conv_engine_$corner $liberty_file

# INSERTION DELAY
# Earliest and latest arrival from the core_clk pin at every core register and SRAM clock pin,
# without derates, as the view's clock tree paths give them for an ideal edge at the pin.
unset_timing_derate
set sinks [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins]
if {![llength $sinks]} {
    puts "FAIL no core_clk sink found"
    exit 1
}
set earliest {}
set latest {}
foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set early_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early_path eq "NULL" || $late_path eq "NULL"} {
        puts "FAIL [get_full_name $pin] has no clock arrival"
        exit 1
    }
    set early [expr {[$early_path arrival] * 1e9}]
    set late [expr {[$late_path arrival] * 1e9}]
    if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early [get_full_name $pin]] }
    if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
}
set macros [llength [lsearch -all [lmap pin $sinks { get_full_name $pin }] *A_CLK]]
set report [open $::env(INSERTION) w]
puts $report "corner $corner"
puts $report "sinks [llength $sinks] ($macros SRAM clock pins)"
puts $report [format "earliest %.4f %s" {*}$earliest]
puts $report [format "latest %.4f %s" {*}$latest]
close $report

# A note at the head of the view, for readers of the file
set input [open $liberty_file]
set text [read $input]
close $input
set note [format "/* core_clk insertion delay at this corner, from a flat analysis: %.3f to %.3f ns over %d sinks.\n   The clock tree paths of pin core_clk carry it against the input transition. */" \
              [lindex $earliest 0] [lindex $latest 0] [llength $sinks]]
if {![regsub -line {^library \(.*\) \{$} $text "&\n  $note" text]} {
    puts "FAIL $liberty_file has no library group"
    exit 1
}
set output [open $liberty_file w]
puts -nonewline $output $text
close $output
puts [format "pass %s: core_clk insertion %.3f to %.3f ns over %d sinks" $liberty_file [lindex $earliest 0] [lindex $latest 0] [llength $sinks]]
