set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/kit.tcl
source $flow_dir/settings/conv_engine.tcl
set mode $::env(MODE)
set output_file $::env(OUTPUT)
set_thread_count 4

# DESIGN
# The top as sign-off times it: its routed netlist with the partitions and SRAMs as macros, and its
# parasitics at every corner, so that each port budget counts from a register that lies at the mean
# arrival of its clock at all three corners.
set corners {slow typ fast}
define_corners {*}$corners
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach corner $corners {
    foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
}
read_verilog $::env(NETLIST)
link_design conv_engine
foreach corner $corners {
    read_spef -corner $corner [format $::env(SPEF_PATTERN) $corner]
}

# CONSTRAINTS
# The messages are caught by hand, since with_output_to_variable also swallows an error.
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch { read_sdc $constraints($mode) } result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status || [regexp -nocase {warning|error|not found} $messages] || ![llength [all_clocks]]} {
    puts "FAIL $constraints($mode) does not read cleanly: $result"
    exit 1
}

# STANDALONE COPY
# The timer writes every constraint with its values and objects resolved. Its banner gives way to a
# note of where the file comes from.
set raw_file $output_file.raw
write_sdc -no_timestamp -digits 5 $raw_file
set input [open $raw_file]
set lines [split [string trimright [read $input] \n] \n]
close $input
file delete $raw_file

set output [open $output_file w]
puts $output "# conv_engine constraints, $mode mode, for the routed block with its clock tree built"
puts $output "# Written by flow/handoff_sdc.tcl from $constraints($mode) at commit $::env(COMMIT)."
puts $output "# Port delays count from the clock arrival at the register named by -reference_pin, which"
puts $output "# lies at the mean arrival of its clock. The reason for each exception is given in the source file."
set banner 1
set written 0
foreach line $lines {
    if {$banner && [regexp {^#} $line]} continue
    set banner 0
    if {[regexp {^#+$} $line] || [regexp {^# Created by} $line]} continue
    puts $output $line
    incr written
}
close $output
puts "pass $output_file: $written lines from $constraints($mode)"
