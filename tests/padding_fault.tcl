source [file join [file dirname [info script]] .. flow open.tcl]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]

# PADDED CELL AGAINST ITS NEIGHBOUR
# The first scan flop with logic east of it in its row is moved east until the two touch. Fill in
# between is removed, so the layout stays legal apart from the padding.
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
        if {[string match sg13g2_fill_* [[$other getMaster] getName]]} { lappend fill $other; continue }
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
if {$moved eq ""} { error "padding_fault: no scan flop with a neighbour" }
puts "padding: $moved"
write_def $::env(BAD_DEF)
