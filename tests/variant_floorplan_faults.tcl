source [file join [file dirname [info script]] .. flow open.tcl]
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# PADDED CELL AGAINST ITS NEIGHBOUR
# The first scan flop with logic east of it in its row is moved east until the two touch. Fill in
# between is removed, so that only the padding is broken.
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict lappend rows [[$inst getBBox] yMin] $inst
}
set moved ""
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || [$inst isFixed]} continue
    set box [$inst getBBox]
    set neighbour ""
    set fill {}
    foreach other [dict get $rows [$box yMin]] {
        set x [[$other getBBox] xMin]
        if {$x < [$box xMax]} continue
        if {[regexp {^sg13g2_(fill|decap)} [[$other getMaster] getName]]} { lappend fill $other; continue }
        if {$neighbour eq "" || $x < [[$neighbour getBBox] xMin]} { set neighbour $other }
    }
    if {$neighbour eq ""} continue
    set target [expr {[[$neighbour getBBox] xMin] - [$box dx]}]
    foreach cell $fill {
        if {[[$cell getBBox] xMin] < [[$neighbour getBBox] xMin]} { odb::dbInst_destroy $cell }
    }
    $inst setLocation $target [$box yMin]
    set moved "[$inst getName] against [$neighbour getName]"
    break
}
if {$moved eq ""} { error "no scan flop with a neighbour" }
puts "padding: $moved"

# LOG CELL AND SET GATE
# Two gates of set 0 that go by their loads: the first takes a name in the disagreement log of set
# 1 and stays in set 0's band, the second joins the common region where it stands.
proc named_in_set {name} {
    for {set set 0} {$set < $::set_count} {incr set} {
        if {[regexp [format $::result_copy_pattern $set] $name]} { return 1 }
        foreach pattern $::set_hierarchy { if {[regexp [format $pattern $set] $name]} { return 1 } }
    }
    return 0
}
set gates {}
foreach inst [[$block findGroup set0] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(s?df|dl[hl]|buf|inv|dlygate|antenna|fill|decap|tie)} $master] || [named_in_set [$inst getName]]} continue
    lappend gates $inst
    if {[llength $gates] == 2} break
}
if {[llength $gates] < 2} { error "fewer than two unnamed gates in set 0" }
lassign $gates renamed regrouped
set old_name [$renamed getName]
$renamed rename "u_vote_log1/$old_name"
puts "log cell: $old_name renamed [$renamed getName], in region set0"
[$regrouped getGroup] removeInst $regrouped
[$block findGroup common] addInst $regrouped
puts "set gate: [$regrouped getName] moved from region set0 to common"

# SIGNAL WIRE ON TOPMETAL1
# A net without wire gets a 10 um TopMetal1 segment at the die centre.
set net ""
foreach candidate [$block getNets] {
    if {[$candidate getSigType] eq "SIGNAL" && [$candidate getWire] eq "NULL" && [llength [$candidate getITerms]]} {
        set net $candidate
        break
    }
}
if {$net eq ""} { error "no signal net without wire" }
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer TopMetal1] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 10 * [$block getDefUnits]}] $y
$encoder end
puts "TopMetal1 wire on [$net getName]"

write_db $::env(BAD_DB)
