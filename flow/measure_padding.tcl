source [file join [file dirname [info script]] open.tcl]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {[info exists partition_master]} { read_lef $::env(PARTITION_LEF) }
read_def $::env(DEF)

# PADDING
# The final layout after ECO and fill: padded cells keep one site free of other logic on each side.
# Fill, decap and tap cells may stand in that site, since they only occupy it.
set block [ord::get_db_block]
set site [expr {round($site_width * [$block getDefUnits])}]
set ignored {sg13g2_fill_* sg13g2_decap_* *tap*}
set rows {}
set padded_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set skip 0
    foreach pattern $ignored { if {[string match $pattern $master]} { set skip 1 } }
    if {$skip} continue
    set padded 0
    foreach pattern $padded_masters { if {[string match $pattern $master]} { set padded 1 } }
    incr padded_count $padded
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $padded [$inst getName]]
}
set crowded 0
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 0} {$i < [llength $cells] - 1} {incr i} {
        lassign [lindex $cells $i] left_low left_high left_padded left_name
        lassign [lindex $cells [expr {$i + 1}]] right_low right_high right_padded right_name
        if {($left_padded || $right_padded) && $right_low - $left_high < $site} {
            if {[incr crowded] <= 10} { puts "  $left_name and $right_name stand closer than one site" }
        }
    }
}
if {$padded_count == 0} {
    puts "FAIL padding: no padded cell found in [$::env(DEF)]"
    exit 1
}
set verdict [expr {$crowded ? "FAIL" : "pass"}]
puts "$verdict padding: $crowded pairs closer than one site among $padded_count padded cells (fill, decap and tap not counted), limit 0"
exit [expr {$crowded ? 1 : 0}]
