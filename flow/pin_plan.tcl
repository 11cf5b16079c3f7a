# The edge of every signal port as the floorplan placed it, one "name edge" line a port.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

set output [open $::env(PLAN) w]
set count 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set edges {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] == [$die xMin]} { lappend edges west }
            if {[$box xMax] == [$die xMax]} { lappend edges east }
            if {[$box yMin] == [$die yMin]} { lappend edges south }
            if {[$box yMax] == [$die yMax]} { lappend edges north }
        }
    }
    set edges [lsort -unique $edges]
    if {[llength $edges] != 1} {
        puts "FAIL port [$term getName] lies on [expr {[llength $edges] ? [join $edges { and }] : {no edge}}] in the floorplan"
        exit 1
    }
    puts $output "[$term getName] $edges"
    incr count
}
close $output
puts "pass $count ports with their planned edge in $::env(PLAN)"
