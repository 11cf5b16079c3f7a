read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set log $::env(LOG)

# The first register of the log outside its two compares goes to the middle of the band, on a row.
set core ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $log/* $name] || [string match $log/u_state/* $name] || [string match $log/u_control/* $name]} continue
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        set core $inst
        break
    }
}
if {$core eq ""} { error "no register of $log outside its compares" }

set band [lindex [[$block findRegion $::env(BAND)] getBoundaries] 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [expr {([$band yMax] - [$band yMin]) / $row_height}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set x [expr {([$band xMin] + [$band xMax]) / 2 / $site * $site}]
set y [expr {[$band yMin] + $rows / 2 * $row_height}]
set from [$core getLocation]
$core setLocation $x $y
set units [$block getDefUnits]
puts [format "moved %s from %.2f, %.2f to %.2f, %.2f um, in band %s" [$core getName] \
    [expr {[lindex $from 0] / double($units)}] [expr {[lindex $from 1] / double($units)}] [expr {$x / double($units)}] [expr {$y / double($units)}] $::env(BAND)]

write_db $::env(BAD_DB)
