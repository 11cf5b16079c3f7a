read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# PADDED CELL AGAINST ITS NEIGHBOUR
# The first scan flop with a cell east of it in its row is moved east until the two touch.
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
    foreach other [dict get $rows [$box yMin]] {
        set x [[$other getBBox] xMin]
        if {$x >= [$box xMax] && ($neighbour eq "" || $x < [[$neighbour getBBox] xMin])} { set neighbour $other }
    }
    if {$neighbour eq ""} continue
    $inst setLocation [expr {[[$neighbour getBBox] xMin] - [$box dx]}] [$box yMin]
    set moved "[$inst getName] against [$neighbour getName]"
    break
}
puts "padding: $moved"

# GROWN NETLIST
# The netlist area kept at the floorplan rises by a tenth, as if synthesis had grown the netlist
# after the outline was fixed.
set property [odb::dbDoubleProperty_find $block netlist_cell_area]
set area [$property getValue]
$property setValue [expr {$area * 1.1}]
puts "netlist cell area: $area um2 raised to [$property getValue] um2"

# NARROW STRIP
# The band of copy 1 reaches one row further south, into the strip below it. The database destroys
# no region box, so the region is made again under its own name and keeps its group.
set region [$block findRegion copy1]
set band [lindex [$region getBoundaries] 0]
set box [list [$band xMin] [$band yMin] [$band xMax] [$band yMax]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
odb::dbRegion_destroy $region
set region [odb::dbRegion_create $block copy1]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [lindex $box 0] [expr {[lindex $box 1] - $row_height}] [lindex $box 2] [lindex $box 3]
$region addGroup [$block findGroup copy1]
puts "copy1 band from [expr {([lindex $box 1] - $row_height) / double([$block getDefUnits])}] um"

write_db $::env(BAD_DB)
