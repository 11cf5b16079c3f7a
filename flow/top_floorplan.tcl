source [file join [file dirname [info script]] open.tcl]

# PARTITION ANTENNA MODEL
# The router's antenna check counts a partition input's gate area only from the layer that the
# partition's LEF names for it, where the gate joins inside the partition, often one or two layers
# above the pin. Sign-off's check counts the top's wire from the pin's own layer: a 240 um Metal2 run
# from a Metal2 pin broke the rule there (ratio 265 against 200) while the router's check passed it.
# The layout reads a copy of the LEF whose gate areas stand on each pin's port layer, so that the
# router's repairs see at least what sign-off sees. Sign-off, the views and the hand-off read the
# partition's own LEF.
proc antenna_on_pin_layer {source target} {
    set input [open $source]
    set lines [split [read $input] \n]
    close $input
    set output [open $target w]
    set moved 0
    set pin {}
    foreach line $lines {
        if {![llength $pin] && ![regexp {^\s*PIN\s+\S+} $line]} {
            puts $output $line
            continue
        }
        if {![llength $pin]} {
            set layer ""
            set port 0
        }
        lappend pin $line
        if {[regexp {^\s*PORT\s*$} $line]} { set port 1 }
        if {$port && $layer eq "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> found]} { set layer $found }
        if {[regexp {^\s*END\s+\S+} $line]} {
            if {$layer eq ""} { error "floorplan: a pin of $source has no port layer" }
            foreach entry $pin {
                if {[regexp {^(\s*ANTENNAGATEAREA\s+\S+\s+LAYER\s+)(\S+)(.*)$} $entry -> head gate tail] && $gate ne $layer} {
                    set entry $head$layer$tail
                    incr moved
                }
                puts $output $entry
            }
            set pin {}
        }
    }
    close $output
    if {[llength $pin]} { error "floorplan: $source ends inside a pin" }
    return $moved
}

# NETLIST
read_lef $tech_lef
foreach lef $cell_lefs {
    if {[file tail $lef] eq "$partition_master.lef"} {
        set copy $build_dir/${partition_master}_antenna.lef
        puts "floorplan: [antenna_on_pin_layer $lef $copy] partition gate areas moved onto their pin layers"
        set lef $copy
    }
    read_lef $lef
}
read_corner_libs slow
read_verilog $build_dir/synth.v
link_design $level
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

proc cell_kind {master} {
    if {[$master isBlock]} { return block }
    set name [$master getName]
    if {[regexp {^sg13g2_(s?df|dl[hl])} $name]} { return register }
    if {[regexp {^sg13g2_s?lgcp} $name]} { return gate }
    return logic
}

# NETLIST AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $partition_master} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
odb::dbDoubleProperty_create $block netlist_cell_area $cell_area
odb::dbDoubleProperty_create $block netlist_macro_area $macro_area

# OUTLINE
# The east partitions start a whole number of strap pitches from the west ones, so the straps of
# all four lie on the top's own. The channel is the first width from its minimum that allows this.
set partition [$db findMaster $partition_master]
set partition_width [um [$partition getWidth]]
set partition_height [um [$partition getHeight]]
set column_step [expr {ceil(($partition_width + $channel_min) / $strap_pitch - 1e-9) * $strap_pitch}]
set channel [expr {$column_step - $partition_width}]
set die_width [expr {$column_step + $partition_width}]
set die_height [expr {2 * $partition_height + $spine_height}]
set spine_bottom $partition_height
set spine_top [expr {$partition_height + $spine_height}]
if {$channel > $channel_limit} { error "a channel of [format %.2f $channel] um is over the limit" }
if {abs(fmod($spine_height / $height_step + 0.5, 1.0) - 0.5) > 1e-6} { error "the spine height is no multiple of $height_step um" }

# initialize_floorplan refuses a core that a partition does not fit, so the core is the whole die
# and the rows outside the spine are removed below.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site_name

# TRACKS
foreach layer $signal_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# RESERVED METAL5 TRACKS
# The blockages cross the whole outline, partitions included.
set tech [ord::get_db_tech]
set reserved [$tech findLayer $reserved_layer]
set half_wire [expr {[$reserved getWidth] / 2}]
set die_top [dbu $die_height]
for {set y 0} {$y <= $die_top} {incr y [dbu $reserved_period]} {
    set low [expr {max(0, $y - $half_wire)}]
    set high [expr {min($die_top, $y + $half_wire)}]
    odb::dbObstruction_create $block $reserved 0 $low [dbu $die_width] $high
}

# PARTITIONS
foreach {name column row orientation} $partition_places {
    set x [expr {$column eq "west" ? 0.0 : $column_step}]
    set y [expr {$row eq "south" ? 0.0 : $spine_top}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# SPINE SRAMS
# Each stacked pair has its pins facing the strip of rows between its two macros: the south macro
# is mirrored and the north one is not. The line buffers sit at the west edge and the weight data
# macros at the east edge.
proc find_macros {pattern master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found [$inst getName] }
    }
    return [lsort $found]
}
set line_buffers [find_macros $line_buffer_pattern $line_buffer_master]
set weight_data [find_macros $weight_data_pattern $weight_data_master]
set weight_check [find_macros $weight_check_pattern $weight_check_master]
if {[llength $line_buffers] != 2 || [llength $weight_data] != 2 || [llength $weight_check] != 1} {
    error "expected two line buffers, two weight data macros and one check macro"
}
proc place_pair {names x gap} {
    lassign $names south north
    set height [um [[[$::block findInst $south] getMaster] getHeight]]
    place_macro -macro_name $south -location [list $x [expr {$::spine_bottom + $gap}]] -orientation MX -exact
    place_macro -macro_name $north -location [list $x [expr {$::spine_top - $gap - $height}]] -orientation R0 -exact
}
place_pair $line_buffers 0.0 0.0
set data_width [um [[[$block findInst [lindex $weight_data 0]] getMaster] getWidth]]
set data_x [expr {$die_width - $data_width}]
place_pair $weight_data $data_x $weight_data_gap

# The check macro abuts the south line buffer and is mirrored like it, pins north. At the east end
# it would either lie under the pin cluster of an east partition or close the mouth of the weight
# strip, through which the read registers reach the three decoders.
set line_buffer_width [um [[[$block findInst [lindex $line_buffers 0]] getMaster] getWidth]]
place_macro -macro_name $weight_check -location [list $line_buffer_width $spine_bottom] -orientation MX -exact
set check [$block findInst $weight_check]
foreach name [concat $line_buffers $weight_data $weight_check] { [$block findInst $name] setPlacementStatus FIRM }

# ROUTING CORNER
lassign $corner_blockage reach_east reach_north kind
set check_box [$check getBBox]
set blockage [odb::dbBlockage_create $block [$check_box xMax] [$check_box yMax] \
    [expr {[$check_box xMax] + [dbu $reach_east]}] [expr {[$check_box yMax] + [dbu $reach_north]}]]
if {$kind eq "soft"} { $blockage setSoft }

# ROWS
# Rows stay in the spine only, so the channels between partitions carry wires alone.
cut_rows -halo_width_x $macro_halo_side -halo_width_y $macro_halo_pins
foreach row [$block getRows] {
    set y [um [lindex [$row getOrigin] 1]]
    if {$y < $spine_bottom - 1e-6 || $y + $row_height > $spine_top + 1e-6} { odb::dbRow_destroy $row }
}

# SET BANDS
# Between the west macros and a column of common logic at the weight store lie three bands of rows,
# set 0 at the north edge and set 2 at the south edge, with a strip between neighbours that takes no
# set cell. Every band spans the four pin clusters. The south band starts east of the check macro,
# so the rows are shared out to give the three bands the same area.
proc snap_east {x} { expr {ceil($x / $::site_width - 1e-6) * $::site_width} }
set centre_west [snap_east [expr {$line_buffer_width + $macro_halo_side}]]
set centre_east [expr {floor(($data_x - $common_column_width) / $site_width + 1e-6) * $site_width}]
set band_west(0) $centre_west
set band_west(1) $centre_west
set band_west(2) [snap_east [expr {[um [[$check getBBox] xMax]] + $macro_halo_side}]]
set spine_rows [expr {round($spine_height / $row_height)}]
set separation_rows [expr {int(ceil($separation_height / $row_height))}]
set free_rows [expr {$spine_rows - ($set_count - 1) * $separation_rows}]
set weights 0.0
for {set set 0} {$set < $set_count} {incr set} { set weights [expr {$weights + 1.0 / ($centre_east - $band_west($set))}] }
set given 0
for {set set 0} {$set < $set_count - 1} {incr set} {
    set band_rows($set) [expr {round($free_rows / ($centre_east - $band_west($set)) / $weights)}]
    incr given $band_rows($set)
}
set band_rows([expr {$set_count - 1}]) [expr {$free_rows - $given}]
set y $spine_top
for {set set 0} {$set < $set_count} {incr set} {
    set band_top($set) $y
    set band_bottom($set) [expr {$y - $band_rows($set) * $row_height}]
    set y [expr {$band_bottom($set) - $separation_rows * $row_height}]
}

# PINS
# Pins sit on the track grid of the edge, alternating between Metal3 and Metal5 so that Metal5 takes
# odd tracks only and keeps off the reserved ones (every fourth track, starting at 0). The wider
# clock pin takes the middle track between two reserved ones, with a gap on each side.
proc pin_groups {lists} {
    set groups {}
    foreach bases $lists {
        set names {}
        foreach base $bases {
            set bits {}
            foreach term [$::block getBTerms] {
                set name [$term getName]
                if {[regsub {\[\d+\]$} $name {}] eq $base} { lappend bits $name }
            }
            if {![llength $bits]} { error "no port named $base" }
            lappend names {*}[lsort -dictionary $bits]
        }
        lappend groups $names
    }
    return $groups
}
proc place_edge {groups x first} {
    set slot $first
    foreach names $groups {
        foreach name $names {
            set layer [lindex $::pin_layers [expr {$slot % 2}]]
            place_pin -pin_name $name -layer $layer -location [list $x [expr {$slot * $::track_pitch_y}]] -pin_size [list $::pin_length 0.2]
            lappend ::placed $name
            incr slot
        }
        incr slot [expr {round($::pin_group_gap / $::track_pitch_y)}]
    }
    return $slot
}
set placed {}
set gap_slots [expr {round($pin_group_gap / $track_pitch_y)}]
set centre_slot [expr {4 * int(($spine_bottom + $spine_height / 2) / $reserved_period) + 2}]
place_pin -pin_name core_clk -layer $clock_pin_layer -location [list [expr {$pin_length / 2}] [expr {$centre_slot * $track_pitch_y}]] -pin_size [list $pin_length 0.4]
lappend placed core_clk

set below [pin_groups $west_pins_below]
set count [expr {[llength [concat {*}$below]] + [llength $below] * $gap_slots}]
place_edge $below [expr {$pin_length / 2}] [expr {$centre_slot - $count}]
set west_end [place_edge [pin_groups $west_pins_above] [expr {$pin_length / 2}] [expr {$centre_slot + 1 + $gap_slots}]]
set east_groups [pin_groups $east_pins]
set count [expr {[llength [concat {*}$east_groups]] + [llength $east_groups] * $gap_slots}]
set east_end [place_edge $east_groups [expr {$die_width - $pin_length / 2}] [expr {$centre_slot - $count / 2}]]
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND} || $name in $placed} continue
    puts "floorplan: port $name belongs to no pin group"
    exit 1
}

# SET MEMBERSHIP
# Registers and kept modules go by name. An unnamed gate goes by the registers and pins that it
# feeds, through other gates: those of one set alone put it in that set. Partition inputs of a
# per-set group count for the set of their slice. Copy k of the result FIFO's control state is an
# owner of its own within set k, so a gate that only its next state reads stays beside it.
proc set_by_name {name} {
    for {set set 0} {$set < $::set_count} {incr set} {
        if {[regexp [format $::result_copy_pattern $set] $name]} { return result$set }
        if {[regexp [format $::log_compare_pattern $set] $name]} { return result$set }
        foreach pattern $::set_hierarchy {
            if {[regexp [format $pattern $set] $name]} { return $set }
        }
        if {[regexp [format $::log_pattern $set] $name]} { return log$set }
    }
    return common
}
set bus_width {}
foreach term [$partition getMTerms] {
    dict incr bus_width [regsub {\[\d+\]$} [$term getName] {}]
}
proc partition_pin_owner {name} {
    set base [regsub {\[\d+\]$} $name {}]
    if {![regexp {\[(\d+)\]$} $name -> bit]} { return common }
    foreach prefix $::set_pins {
        if {[string match $prefix* $name]} { return [expr {$bit / ([dict get $::bus_width $base] / $::set_count)}] }
    }
    return common
}
set stack {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    if {$kind eq "register"} {
        set owner [set_by_name [$inst getName]]

        # A log reads its set's copies and votes but owns none of the gates that make them.
        if {[string match log* $owner]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend stack [list [$iterm getNet] $owner] }
        }
    } elseif {$kind eq "block"} {
        set is_partition [expr {[$master getName] eq $partition_master}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set owner [expr {$is_partition ? [partition_pin_owner [[$iterm getMTerm] getName]] : "common"}]
            lappend stack [list [$iterm getNet] $owner]
        }
    }
}
foreach term [$block getBTerms] {
    if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} { lappend stack [list [$term getNet] common] }
}
set seen [dict create]
set owners [dict create]
while {[llength $stack]} {
    lassign [lindex $stack end] net owner
    set stack [lreplace $stack end end]
    if {[dict exists $seen "$net $owner"]} continue
    dict set seen "$net $owner" 1
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[cell_kind [$inst getMaster]] ni {logic gate}} continue
    dict set owners $inst $owner 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend stack [list [$iterm getNet] $owner] }
    }
}
set shared 0
set shared_all 0
set members {}
foreach inst [$block getInsts] {
    set kind [cell_kind [$inst getMaster]]
    if {$kind eq "block"} continue
    set owner [set_by_name [$inst getName]]
    if {$owner eq "common" && $kind ne "register" && [dict exists $owners $inst]} {
        set found [dict keys [dict get $owners $inst]]
        set sets [lsort -unique [lmap name [lsearch -all -inline -not $found common] {regsub {^result} $name {}}]]
        if {[llength $found] == 1} { set owner [lindex $found 0] }
        if {[llength $sets] > 1} { incr shared }
        if {[llength $sets] == $set_count} { incr shared_all }
    }
    dict lappend members $owner $inst
}

# RESULT COPY REGIONS
# Each copy's next state waits on its own sequencer, at the east end of its set band, and feeds the
# result FIFO in the strip between the weight data macros. Three square boxes are therefore stacked
# at the east edge of the common column, beside the weight macros' keep-out, the middle box level
# with the result pins and set 0 at the top, with a separation strip between neighbours. The west
# part of the column stays free for the register file's read logic, which gathers between its set
# copies. A box takes the largest copy at result_copy_utilization, its registers counted as the
# padded scan flops that replace them.
proc placed_area {inst} {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_dfrbp(q?)_(\d+)$} [$master getName] -> q_only drive]} {
        set master [$::db findMaster sg13g2_sdfrbp${q_only}_$drive]
    }
    set width [um [$master getWidth]]
    foreach pattern $::padded_masters {
        if {[string match $pattern [$master getName]]} { set width [expr {$width + 2 * $::site_width}] }
    }
    expr {$width * [um [$master getHeight]]}
}
set copy_area 0.0
for {set set 0} {$set < $set_count} {incr set} {
    if {![dict exists $members result$set]} { error "no cell of result copy $set matches its pattern" }
    set area 0.0
    foreach inst [dict get $members result$set] { set area [expr {$area + [placed_area $inst]}] }
    set copy_area [expr {max($copy_area, $area)}]
}
set box_area [expr {$copy_area / $result_copy_utilization}]
set copy_rows [expr {int(ceil(sqrt($box_area) / $row_height))}]
set copy_width [expr {ceil($box_area / ($copy_rows * $row_height) / $site_width) * $site_width}]

set result_y {}
foreach name [concat {*}[pin_groups [list $result_pins]]] {
    set box [[$block findBTerm $name] getBBox]
    lappend result_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set pin_centre [expr {([tcl::mathfunc::min {*}$result_y] + [tcl::mathfunc::max {*}$result_y]) / 2}]
set stack_rows [expr {$set_count * $copy_rows + ($set_count - 1) * $separation_rows}]
set middle_row [expr {round(($pin_centre - $spine_bottom) / $row_height - $copy_rows / 2.0)}]
set stack_low [expr {$middle_row - ($set_count - 1) / 2 * ($copy_rows + $separation_rows)}]
set stack_low [expr {min(max($stack_low, 0), $spine_rows - $stack_rows)}]
set copy_west [expr {floor(($data_x - $macro_halo_side) / $site_width + 1e-6) * $site_width - $copy_width}]
if {$copy_west - $centre_east < $separation_height} { error "the common column is too narrow for the result copies" }
for {set set 0} {$set < $set_count} {incr set} {
    set row [expr {$stack_low + ($set_count - 1 - $set) * ($copy_rows + $separation_rows)}]
    set copy_box($set) [list $copy_west [expr {$spine_bottom + $row * $row_height}] \
        [expr {$copy_west + $copy_width}] [expr {$spine_bottom + ($row + $copy_rows) * $row_height}]]
}

# LOG REGIONS
# Each log's core stands at the east edge of its band, level with the band's middle, in a box
# sized like the result copies' boxes.
for {set set 0} {$set < $set_count} {incr set} {
    if {![dict exists $members log$set]} { error "no cell of log $set matches its pattern" }
    set area 0.0
    foreach inst [dict get $members log$set] { set area [expr {$area + [placed_area $inst]}] }
    set log_rows [expr {round($log_box_height / $row_height)}]
    set log_width [expr {ceil($area / $log_utilization / ($log_rows * $row_height) / $site_width) * $site_width}]
    set middle [expr {round((($band_top($set) + $band_bottom($set)) / 2 - $spine_bottom) / $row_height - $log_rows / 2.0)}]
    set log_box($set) [list $centre_east [expr {$spine_bottom + $middle * $row_height}] \
        [expr {$centre_east + $log_width}] [expr {$spine_bottom + ($middle + $log_rows) * $row_height}]]
    if {[lindex $log_box($set) 2] > $copy_west - $separation_height} { error "the common column is too narrow for log $set" }
}

# REGIONS
# Cells outside the sets form the common region: the spine west and east of the bands, the rows
# over the check macro and the strips between the bands, less the result copies' boxes.
proc make_region {name boxes} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        odb::dbBox_create $region [dbu $x_low] [dbu $y_low] [dbu $x_high] [dbu $y_high]
    }
    return [odb::dbGroup_create $region $name]
}
proc cut_boxes {boxes hole} {
    lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
    set pieces {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$hole_x0 >= $x1 || $hole_x1 <= $x0 || $hole_y0 >= $y1 || $hole_y1 <= $y0} {
            lappend pieces $box
            continue
        }
        set low [expr {max($y0, $hole_y0)}]
        set high [expr {min($y1, $hole_y1)}]
        if {$hole_y0 > $y0} { lappend pieces [list $x0 $y0 $x1 $hole_y0] }
        if {$hole_y1 < $y1} { lappend pieces [list $x0 $hole_y1 $x1 $y1] }
        if {$hole_x0 > $x0} { lappend pieces [list $x0 $low $hole_x0 $high] }
        if {$hole_x1 < $x1} { lappend pieces [list $hole_x1 $low $x1 $high] }
    }
    return $pieces
}
set common_boxes [list [list 0 $spine_bottom $centre_west $spine_top] [list $centre_east $spine_bottom $die_width $spine_top]]
for {set set 0} {$set < $set_count} {incr set} {
    set group(set$set) [make_region set$set [list [list $band_west($set) $band_bottom($set) $centre_east $band_top($set)]]]
    if {$band_west($set) > $centre_west} { lappend common_boxes [list $centre_west $band_bottom($set) $band_west($set) $band_top($set)] }
    if {$set > 0} { lappend common_boxes [list $centre_west $band_top($set) $centre_east $band_bottom([expr {$set - 1}])] }
    set group(result$set) [make_region result$set [list $copy_box($set)]]
    set common_boxes [cut_boxes $common_boxes $copy_box($set)]
    set group(log$set) [make_region log$set [list $log_box($set)]]
    set common_boxes [cut_boxes $common_boxes $log_box($set)]
}
set group(common) [make_region common $common_boxes]
dict for {owner insts} $members {
    set name [expr {[string is integer $owner] ? "set$owner" : $owner}]
    foreach inst $insts { $group($name) addInst $inst }
}

# REPORT
set spine_area [expr {$die_width * $spine_height}]
set report [open $build_dir/floorplan.rpt w]
puts $report "partition              [format %.2f $partition_width] x [format %.2f $partition_height] um"
puts $report "channel                [format %.2f $channel] um (east column at [format %.2f $column_step] um, [format %.0f [expr {$column_step / $strap_pitch}]] strap pitches)"
puts $report "spine                  [format %.2f $spine_bottom] to [format %.2f $spine_top] um, [format %.2f $spine_height] um, $spine_rows rows"
puts $report "die                    [format %.2f $die_width] x [format %.2f $die_height] um"
puts $report "top cell area          [format %.1f $cell_area] um2"
puts $report "spine SRAM area        [format %.1f $macro_area] um2"
puts $report "spine utilization      [format %.2f [expr {100 * ($cell_area + $macro_area) / $spine_area}]]% of [format %.1f $spine_area] um2"
foreach name [concat $line_buffers $weight_data $weight_check] {
    set inst [$block findInst $name]
    puts $report "macro                  $name at [join [lmap v [$inst getLocation] {format %.2f [um $v]}] {, }] [$inst getOrient]"
}
puts $report "result copies          boxes of $copy_rows rows by [format %.2f $copy_width] um, strips of $separation_rows rows, result pins centred at y [format %.2f $pin_centre] um"
puts $report "set bands              strips of $separation_rows rows ([format %.2f [expr {$separation_rows * $row_height}]] um), common column [format %.2f $centre_east] to [format %.2f $data_x] um"
foreach name [lsort [array names group]] {
    set area 0.0
    set registers 0
    foreach inst [$group($name) getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {[cell_kind $master] eq "register"} { incr registers }
    }
    set cells "[llength [$group($name) getInsts]] cells, $registers registers, [format %.1f $area] um2"
    if {[regexp {^set(\d+)$} $name -> set]} {
        set band_area [expr {($centre_east - $band_west($set)) * ($band_top($set) - $band_bottom($set))}]
        puts $report "set $set band             x [format %.2f $band_west($set)] to [format %.2f $centre_east], y [format %.2f $band_bottom($set)] to [format %.2f $band_top($set)] um, $band_rows($set) rows, $cells, [format %.1f [expr {100 * $area / $band_area}]]% of the band"
    } elseif {[regexp {^log(\d+)$} $name -> set]} {
        lassign $log_box($set) x_low y_low x_high y_high
        puts $report "log $set                  x [format %.2f $x_low] to [format %.2f $x_high], y [format %.2f $y_low] to [format %.2f $y_high] um, $cells, [format %.1f [expr {100 * $area / ($x_high - $x_low) / ($y_high - $y_low)}]]% of the box"
    } elseif {[regexp {^result(\d+)$} $name -> set]} {
        lassign $copy_box($set) x_low y_low x_high y_high
        puts $report "result copy $set          x [format %.2f $x_low] to [format %.2f $x_high], y [format %.2f $y_low] to [format %.2f $y_high] um, $copy_rows rows, $cells, [format %.1f [expr {100 * $area / ($x_high - $x_low) / ($y_high - $y_low)}]]% of the box"
    } else {
        puts $report "common                 $cells"
    }
}
puts $report "gates feeding two sets $shared, of them $shared_all all three (placed in the common region)"
puts $report "pins                   [llength $placed] on the west and east edges"
close $report
puts [exec cat $build_dir/floorplan.rpt]

save_stage 1_floorplan
