source [file join [file dirname [info script]] .. flow open.tcl]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_corner_libs slow
read_def $::env(DEF)
set block [ord::get_db_block]

# DELAY CELLS IN THE TREE
# The root buffer delays every sink and one leaf buffer only its own flops. Their pins move with the
# new master, so the nets on them are routed again, which keeps the layout whole for extraction.
set_routing_layers -signal $route_layers -clock $trunk_layers
global_route -start_incremental
set changed {}
foreach name $::env(DELAY_CELLS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "clock_delay_fault: no cell $name" }
    replace_cell $name $::env(DELAY_MASTER)
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
    }
}
remove_fillers
detailed_placement
filler_placement $fill_cells
foreach net [dict values $changed] { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
global_route -end_incremental
detailed_route -verbose 0
puts "clock delay: $::env(DELAY_CELLS) as $::env(DELAY_MASTER), [dict size $changed] nets routed again"
write_def $::env(BAD_DEF)
