source [file join [file dirname [info script]] open.tcl]

# NETLIST
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_corner_libs slow
read_verilog $build_dir/synth.v
link_design $level
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# NETLIST AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set needed_area [expr {($cell_area + $macro_area) / $target_utilization}]

# The netlist areas stay with the database, since utilization is measured on the netlist as synthesized.
odb::dbDoubleProperty_create $block netlist_cell_area $cell_area
odb::dbDoubleProperty_create $block netlist_macro_area $macro_area

# OUTLINE
# The height steps by 15.12 so rows and reserved tracks repeat together, and one empty row at the
# south and north edges keeps rails and cells inside the outline. The width is twice the strap offset
# plus whole strap pitches, so a mirrored partition keeps every strap on the same grid.
set best {}
set ideal_height [expr {sqrt($needed_area / $target_aspect)}]
for {set steps [expr {int($ideal_height / $height_step) - 2}]} {$steps <= int($ideal_height / $height_step) + 2} {incr steps} {
    set height [expr {$steps * $height_step}]
    set ideal_width [expr {$height * $target_aspect}]
    set pitches [expr {round(($ideal_width - 2 * $strap_offset) / $strap_pitch)}]
    foreach count [list [expr {$pitches - 1}] $pitches [expr {$pitches + 1}]] {
        set width [expr {2 * $strap_offset + $count * $strap_pitch}]
        set utilization [expr {($cell_area + $macro_area) / ($width * ($height - 2 * $row_height))}]
        set aspect_miss [expr {abs($width / $height - $target_aspect)}]
        # Outlines beyond the floorplan check's aspect tolerance are not taken
        if {$aspect_miss > 0.05} continue
        set miss [expr {abs($utilization - $target_utilization) / $utilization_tolerance + $aspect_miss / 0.05}]
        if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $width $height] }
    }
}
lassign $best miss die_width die_height
if {[info exists fixed_outline]} { lassign $fixed_outline die_width die_height }
set core_bottom $row_height
set core_top [expr {$die_height - $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($die_width * ($core_top - $core_bottom))}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 $core_bottom $die_width $core_top] -site $site_name

# TRACKS
foreach layer $signal_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# RESERVED METAL5 TRACKS
# The blockage covers exactly the wire of the reserved track, so the neighbouring tracks stay usable.
set tech [ord::get_db_tech]
set reserved [$tech findLayer $reserved_layer]
set half_wire [expr {[$reserved getWidth] / 2}]
set die_top [dbu $die_height]
for {set y 0} {$y <= $die_top} {incr y [dbu $reserved_period]} {
    set low [expr {max(0, $y - $half_wire)}]
    set high [expr {min($die_top, $y + $half_wire)}]
    odb::dbObstruction_create $block $reserved 0 $low [dbu $die_width] $high
}

# BANDS
# Rows from south to north: the common band at the pins, then each copy band, with a separation
# strip between neighbouring copies. The outer bands reach the die edges.
set total_rows [expr {round(($core_top - $core_bottom) / $row_height)}]
set separation_rows [expr {int(ceil($separation_height / $row_height))}]
set common_rows [expr {int(ceil($common_band_height / $row_height))}]
set copy_rows [expr {($total_rows - $common_rows - ($copy_count - 1) * $separation_rows) / $copy_count}]
set common_rows [expr {$total_rows - $copy_count * $copy_rows - ($copy_count - 1) * $separation_rows}]
set band_bottom(common) 0.0
set band_top(common) [expr {$core_bottom + $common_rows * $row_height}]
for {set copy 0} {$copy < $copy_count} {incr copy} {
    set first_row [expr {$common_rows + $copy * ($copy_rows + $separation_rows)}]
    set band_bottom($copy) [expr {$core_bottom + $first_row * $row_height}]
    set band_top($copy) [expr {$core_bottom + ($first_row + $copy_rows) * $row_height}]
}
set band_top([expr {$copy_count - 1}]) $die_height

# SRAMS
# Each SRAM is flush with the west edge and as high in its band as whole rows allow, so the rows
# under its pin edge form a channel that runs east into the band's logic.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![regexp {^u_copy(\d+)/} [$inst getName] -> copy]} continue
    set height [um [$master getHeight]]
    set channel_rows [expr {int((min($band_top($copy), $core_top) - $band_bottom($copy) - $height) / $row_height)}]
    set y [expr {$band_bottom($copy) + $channel_rows * $row_height}]
    place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation $macro_orientation -exact
    $inst setPlacementStatus FIRM
    set sram($copy) $inst
}
cut_rows -halo_width_x $macro_halo_side -halo_width_y $macro_halo_pins

# REGIONS
proc make_region {name bottom top} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region 0 [dbu $bottom] [dbu $::die_width] [dbu $top]
    return [odb::dbGroup_create $region $name]
}
set group(common) [make_region common $band_bottom(common) $band_top(common)]
for {set copy 0} {$copy < $copy_count} {incr copy} {
    set group($copy) [make_region copy$copy $band_bottom($copy) $band_top($copy)]
}
foreach inst [$block getInsts] {
    if {[regexp {^u_copy(\d+)/} [$inst getName] -> copy]} {
        $group($copy) addInst $inst
    } else {
        $group(common) addInst $inst
    }
}

# PINS
# The pins form one cluster at the east end of the south edge, in groups from west to east: the
# command, weight and configuration ports of set 0, 1 and 2, then the common ports, and the clock
# last, nearest the middle of the die.
proc set_of {name width} {
    regexp {\[(\d+)\]$} $name -> bit
    if {![info exists bit]} { return 0 }
    expr {$bit / ($width / $::copy_count)}
}
set bus_width {}
foreach term [$block getBTerms] {
    set base [regsub {\[\d+\]$} [$term getName] {}]
    dict incr bus_width $base
}
set groups {}
for {set set 0} {$set < $copy_count} {incr set} {
    foreach prefix $pin_sets {
        set names {}
        foreach term [$block getBTerms] {
            set name [$term getName]
            set base [regsub {\[\d+\]$} $name {}]
            if {[string match $prefix* $name] && [set_of $name [dict get $bus_width $base]] == $set} { lappend names $name }
        }
        lappend groups [lsort -dictionary $names]
    }
}
foreach prefix $pin_common {
    set names {}
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[string match $prefix* $name] && ![string match *_clk [regsub {\[\d+\]$} $name {}]]} { lappend names $name }
    }
    lappend groups [lsort -dictionary $names]
}
set placed [concat {*}$groups]
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND} || $name in $placed || $name eq "core_clk"} continue
    puts "floorplan: port $name belongs to no pin group"
    exit 1
}

# Slots run west from the east corner, one site apart, alternating between the two pin layers.
# Slots near a Metal4 bar of the power grid are skipped.
set slot [expr {int(($die_width - $pin_corner_gap) / $track_pitch_x)}]
set layer_index 0
proc next_slot {} {
    global slot strap_offset strap_pitch track_pitch_x pin_bar_clearance
    while 1 {
        incr slot -1
        set x [expr {$slot * $track_pitch_x}]
        set phase [expr {fmod($x - $strap_offset + 100 * $strap_pitch, $strap_pitch / 2)}]
        if {$phase > $pin_bar_clearance && $phase < $strap_pitch / 2 - $pin_bar_clearance} { return $x }
    }
}
set x [next_slot]
place_pin -pin_name core_clk -layer $clock_pin_layer -location [list $x [expr {$pin_length / 2}]] -pin_size [list 0.4 $pin_length]
set slot [expr {$slot - int($pin_group_gap / $track_pitch_x)}]
foreach names [lreverse $groups] {
    foreach name [lreverse $names] {
        set x [next_slot]
        set layer [lindex $pin_layers [expr {[incr layer_index] % 2}]]
        place_pin -pin_name $name -layer $layer -location [list $x [expr {$pin_length / 2}]] -pin_size [list 0.2 $pin_length]
    }
    set slot [expr {$slot - int($pin_group_gap / $track_pitch_x)}]
}
set cluster_west [expr {$slot * $track_pitch_x}]

# REPORT
set report [open $build_dir/floorplan.rpt w]
puts $report "netlist cell area      [format %.1f $cell_area] um2"
puts $report "netlist macro area     [format %.1f $macro_area] um2"
puts $report "area at [format %.0f [expr {100 * $target_utilization}]]%            [format %.1f $needed_area] um2"
puts $report "die                    [format %.2f $die_width] x [format %.2f $die_height] um, aspect [format %.3f [expr {$die_width / $die_height}]]"
puts $report "core                   [format %.2f $die_width] x [format %.2f [expr {$core_top - $core_bottom}]] um, $total_rows rows from [format %.2f $core_bottom] um"
puts $report "utilization            [format %.2f [expr {100 * $utilization}]]%"
puts $report "common band            [format %.2f $band_bottom(common)] to [format %.2f $band_top(common)] um ($common_rows rows)"
for {set copy 0} {$copy < $copy_count} {incr copy} {
    set count [expr {[llength [$group($copy) getInsts]] - 1}]
    puts $report "copy $copy band            [format %.2f $band_bottom($copy)] to [format %.2f $band_top($copy)] um ($copy_rows rows), $count cells, SRAM at [join [lmap v [$sram($copy) getLocation] {format %.2f [um $v]}] {, }]"
}
puts $report "separation             $separation_rows rows ([format %.2f [expr {$separation_rows * $row_height}]] um)"
puts $report "common cells           [llength [$group(common) getInsts]]"
puts $report "pin cluster            [format %.2f $cluster_west] to [format %.2f $die_width] um on the south edge, [llength $placed] pins and core_clk"
close $report
puts [exec cat $build_dir/floorplan.rpt]

save_stage 1_floorplan
