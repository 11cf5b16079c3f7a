set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/kit.tcl
source $flow_dir/settings/$level.tcl
source $flow_dir/settings/${level}_eco1.tcl
source $flow_dir/eco1_parts.tcl
read_db $::env(ROOM_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }
proc box_of {name} {
    set region [$::block findRegion $name]
    if {$region eq "NULL"} { error "eco1: no region $name" }
    set box [lindex [$region getBoundaries] 0]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc box_area {box} {
    lassign $box x_low y_low x_high y_high
    expr {($x_high - $x_low) * ($y_high - $y_low)}
}

# PATCH BY PLACE
lassign [read_part $::env(LOG_NETLIST)] log_ports log_cells
set result_bits {}
for {set bit 0} {$bit < $log_result_bits} {incr bit} { lappend result_bits [expr {$log_state_bits + $bit}] }
set log_areas [part_area $log_cells [log_cell_classes $log_ports $log_cells $result_bits]]
lassign [read_part $::env(GLUE_NETLIST)] glue_ports glue_cells
set glue_areas [part_area $glue_cells [glue_cell_sets $glue_cells glue_output_set]]
set report [open $::env(REPORT) a]
puts $report "database               $::env(ROOM_DB)"

# BANDS AS THE FLOORPLAN MEASURES THEM
# Synthesized cell area of each set's group over its band, before and with the patch, for three
# places of the compares.
if {![[lindex [[$block findGroup set0] getInsts] 0] isPlaced]} {
    dict for {class area} $log_areas { puts $report [format "log, %-16s %8.1f um2 each" $class $area] }
    dict for {set area} $glue_areas { puts $report [format "register file patch, %-6s %8.1f um2" $set $area] }
    for {set set 0} {$set < $set_count} {incr set} {
        set band [box_of set$set]
        set area 0.0
        foreach inst [[$block findGroup set$set] getInsts] {
            set master [$inst getMaster]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        set own [expr {[dict get $log_areas core] + [dict get $glue_areas $set]}]
        set all [expr {$own + [dict get $log_areas sequencer] + [dict get $log_areas result]}]
        set bound [expr {[box_area $band] / 2}]
        puts $report [format "set %d band %9.1f um2: now %.1f%%, with the whole log %.1f%%, without its result compares %.1f%%, with the core alone %.1f%%, room to 50%% %.1f um2" \
            $set [box_area $band] [expr {100 * $area / [box_area $band]}] [expr {100 * ($area + $all) / [box_area $band]}] \
            [expr {100 * ($area + $all - [dict get $log_areas result]) / [box_area $band]}] \
            [expr {100 * ($area + $own) / [box_area $band]}] [expr {$bound - $area}]]
    }
    for {set set 0} {$set < $set_count} {incr set} {
        set box [box_of result$set]
        set area 0.0
        foreach inst [[$block findGroup result$set] getInsts] {
            set master [$inst getMaster]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        puts $report [format "result copy %d box %6.1f um2: now %.1f%%, with the result compares %.1f%%" $set [box_area $box] \
            [expr {100 * $area / [box_area $box]}] [expr {100 * ($area + [dict get $log_areas result]) / [box_area $box]}]]
    }

    # TAPPED NETS
    # Each log reads its own copy (state, busy, result control) and the votes that the copy steps
    # from. The three logs read one busy vote. The patch of the register file reads the access
    # registers, the injection registers and the released next values that it replaces.
    set log_inputs [expr {2 * [lindex [dict get $log_ports copy] 1]}]
    set tapped [expr {$set_count * $log_inputs - ($set_count - 1)}]
    set glue_inputs 0
    dict for {port entry} $glue_ports {
        lassign $entry direction width
        if {$direction eq "input" && $port ni {clk set_rst_n log_flag log_count}} { incr glue_inputs $width }
    }
    puts $report "tapped nets            $tapped by the logs, $glue_inputs by the register file patch, and one clear strobe a log"
    close $report
    exit
}

# COMMON COLUMN AS PLACED
# Standard cells, fill left out, in the common column east of each band and west of each result
# copy's box, over the column's area there.
set fill [lmap pattern $fill_cells { string map {* {}} $pattern }]
set column_west [lindex [box_of set0] 2]
proc column_use {box} {
    lassign $box x_low y_low x_high y_high
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $::fill} continue
        lassign [$inst getLocation] x y
        set x [um $x]
        set y [um $y]
        if {$x < $x_low || $x >= $x_high || $y < $y_low || $y >= $y_high} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    expr {100 * $area / [box_area $box]}
}
for {set set 0} {$set < $set_count} {incr set} {
    set copy_box [box_of result$set]
    set band [box_of set$set]
    set east [lindex $copy_box 0]
    set band_column [list $column_west [lindex $band 1] $east [lindex $band 3]]
    set copy_column [list $column_west [lindex $copy_box 1] $east [lindex $copy_box 3]]
    puts $report [format "common column beside set %d band %8.1f um2 at %.1f%% placed, with the sequencer compares %.1f%%" $set \
        [box_area $band_column] [column_use $band_column] \
        [expr {[column_use $band_column] + 100 * [dict get $log_areas sequencer] / [box_area $band_column]}]]
    puts $report [format "common column beside result copy %d %8.1f um2 at %.1f%% placed, with the result compares %.1f%%" $set \
        [box_area $copy_column] [column_use $copy_column] \
        [expr {[column_use $copy_column] + 100 * [dict get $log_areas result] / [box_area $copy_column]}]]
}
close $report
