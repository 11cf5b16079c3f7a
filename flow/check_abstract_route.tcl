set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/kit.tcl
set work_dir $::env(WORK_DIR)
file mkdir $work_dir

# CHIP AROUND THE BLOCK
# The abstract is placed in a die a few reserved periods larger on each side, with its origin on
# the reserved grid. One Metal5 wire crosses it along the reserved track nearest its middle, and a
# second one along the next signal track, where the block has its own wires.
read_lef $tech_lef
read_lef $::env(LEF)
set db [ord::get_db]
set master ""
foreach lib [$db getLibs] {
    foreach candidate [$lib getMasters] { if {[$candidate isBlock]} { set master $candidate } }
}
if {$master eq ""} {
    puts "FAIL $::env(LEF) holds no block"
    exit 1
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set period [expr {round($reserved_period * $dbu)}]
set margin [expr {10 * $period}]
set die_width [expr {[$master getWidth] + 2 * $margin}]
set die_height [expr {[$master getHeight] + 2 * $margin}]
set reserved_y [expr {$margin + ([$master getHeight] / 2 / $period) * $period}]
set neighbour_y [expr {$reserved_y + round($track_pitch_y * $dbu)}]

set def_file $work_dir/chip.def
set output [open $def_file w]
puts $output "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN chip ;\nUNITS DISTANCE MICRONS $dbu ;"
puts $output "DIEAREA ( 0 0 ) ( $die_width $die_height ) ;"
foreach layer $signal_layers {
    set x_step [expr {round($track_pitch_x * $dbu)}]
    set y_step [expr {round($track_pitch_y * $dbu)}]
    puts $output "TRACKS X 0 DO [expr {$die_width / $x_step + 1}] STEP $x_step LAYER $layer ;"
    puts $output "TRACKS Y 0 DO [expr {$die_height / $y_step + 1}] STEP $y_step LAYER $layer ;"
}
set gcell [expr {round(15 * $row_height * $dbu)}]
puts $output "GCELLGRID X 0 DO [expr {$die_width / $gcell + 1}] STEP $gcell ;"
puts $output "GCELLGRID Y 0 DO [expr {$die_height / $gcell + 1}] STEP $gcell ;"
puts $output "COMPONENTS 1 ;\n    - block [$master getName] + FIXED ( $margin $margin ) N ;\nEND COMPONENTS"
puts $output "NETS 2 ;"
puts $output "    - reserved_track + ROUTED $reserved_layer ( 0 $reserved_y ) ( $die_width * ) ;"
puts $output "    - signal_track + ROUTED $reserved_layer ( 0 $neighbour_y ) ( $die_width * ) ;"
puts $output "END NETS\nEND DESIGN"
close $output
read_def $def_file

# ROUTER CHECK
set report $work_dir/chip_drc.rpt
drt::check_drc -output_file $report
set input [open $report]
set text [read $input]
close $input
set counts [dict create reserved 0 signal 0]
set parsed 0
foreach {match y_low y_high} [regexp -all -inline {bbox = \([-\d.]+, ([-\d.]+)\) - \([-\d.]+, ([-\d.]+)\)} $text] {
    incr parsed
    foreach {name y} [list reserved $reserved_y signal $neighbour_y] {
        if {$y_low * $dbu <= $y && $y_high * $dbu >= $y} { dict incr counts $name }
    }
}
set markers [regexp -all {violation type} $text]
if {$parsed != $markers} {
    puts "FAIL $report: $markers markers, $parsed parsed"
    exit 1
}
puts "router check of [$master getName] in a chip: [dict get $counts reserved] markers on the reserved track at\
      y [format %.2f [expr {double($reserved_y - $margin) / $dbu}]] um of the block,\
      [dict get $counts signal] on the signal track beside it"
if {[dict get $counts reserved]} {
    puts "FAIL a chip wire on a reserved $reserved_layer track breaks the rules against the abstract"
    exit 1
}
if {![dict get $counts signal]} {
    puts "FAIL a chip wire over the block's own $reserved_layer wires passes, so the check sees no obstruction"
    exit 1
}
puts "pass a chip wire on a reserved $reserved_layer track crosses the abstract clean"
