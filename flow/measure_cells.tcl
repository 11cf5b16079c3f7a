source [file join [file dirname [info script]] open.tcl]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {[info exists partition_master]} { read_lef $::env(PARTITION_LEF) }
read_def $::env(DEF)

# CELLS AS PLACED
# Standard cells of the final layout, fill, decap and tap left out, and the blocks counted apart.
set cells 0
set others {}
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr blocks $name
    } elseif {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name] || [string match *tap* $name]} {
        dict incr others [regsub {_\d+$} $name {}]
    } else {
        incr cells
    }
}
if {$cells == 0} {
    puts "FAIL cells: no standard cell in $::env(DEF)"
    exit 1
}
puts "cells as placed: $cells"
dict for {name count} $others { puts "  not counted: $count $name" }
dict for {name count} $blocks { puts "  blocks: $count $name" }
