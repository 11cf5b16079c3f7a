set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/kit.tcl
source $flow_dir/settings/$level.tcl

# The same antenna check as sign-off's, in a session of its own, on the routed DEF. The ECO round
# puts a diode beside every pin that it marks.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(DEF)
check_antennas -verbose -report_file $::env(REPORT)
