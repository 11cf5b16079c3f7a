source [file join [file dirname [info script]] open.tcl]
open_stage 2_scan_swap

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$} -power
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS!?$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# RAILS AND BARS
# pdngen lays the rails and the Metal4 bars, one under each TopMetal1 strap, and joins them.
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $bar_layer -width $bar_width -pitch $strap_pitch -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers [list Metal1 $bar_layer]
pdngen -dont_add_pins

# TOPMETAL1 STRAPS
# The straps run the full height and are the partition's supply pins. They are drawn here because
# pdngen drops straps that its own vias do not reach.
set die [$block getDieArea]
set strap_half [dbu [expr {$strap_width / 2}]]
set strap_layer_object [$tech findLayer $strap_layer]
set straps 0
foreach net_name [list $power_net $ground_net] shift [list 0 [expr {$strap_pitch / 2}]] {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $net_name]
        $term setSigType [$net getSigType]
    }
    $term setIoType INOUT
    for {set x [dbu [expr {$strap_offset + $shift}]]} {$x + $strap_half <= [$die xMax]} {incr x [dbu $strap_pitch]} {
        odb::dbSBox_create $wire $strap_layer_object [expr {$x - $strap_half}] [$die yMin] [expr {$x + $strap_half}] [$die yMax] STRIPE
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $strap_layer_object [expr {$x - $strap_half}] [$die yMin] [expr {$x + $strap_half}] [$die yMax]
        $pin setPlacementStatus FIRM
        incr straps
    }
}

# STACKS FROM BARS TO STRAPS
# A stack is a Via4 on the bar, a Metal5 pad and two TopVia1 cuts. Rows are 3.78 um and the reserved
# period is 1.68 um, so no rail-aligned stack would keep clear of the reserved tracks. Stacks sit on
# the middle track between two reserved tracks, in every third period, so that the other middle
# tracks stay open across the straps.
set bar_via [$tech findVia Via4_YX]
set top_via [$tech findVia TopVia1EWNS]
set middle [expr {$reserved_period / 2}]
set step [dbu [expr {$stack_period * $reserved_period}]]
set pad_half_height [dbu 0.31]
set cut_offset [dbu 0.42]
set pad_half_width [expr {$cut_offset + [dbu 0.31]}]
set metal5 [$tech findLayer Metal5]
set stacks 0
set stray_bars 0
# A stack goes only on a bar that lies under a strap of its own net. pdngen also leaves short Metal4
# pieces beside macros, off the strap positions, and a stack there would reach the other net's strap.
set stack_reach [expr {$strap_width / 2 - [um $pad_half_width]}]
foreach net_name [list $power_net $ground_net] shift [list 0 [expr {$strap_pitch / 2}]] {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    set bars {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $bar_layer} continue
            lappend bars [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach bar $bars {
        lassign $bar x_low y_low x_high y_high
        set x [expr {($x_low + $x_high) / 2}]
        set from_strap [expr {fmod([um $x] - $strap_offset - $shift + 100 * $strap_pitch, $strap_pitch)}]
        if {min($from_strap, $strap_pitch - $from_strap) > $stack_reach} {
            incr stray_bars
            continue
        }
        set first [expr {int(ceil(($y_low + $pad_half_height - [dbu $middle]) / double($step)))}]
        for {set y [expr {$first * $step + [dbu $middle]}]} {$y + $pad_half_height <= $y_high} {incr y $step} {
            odb::dbSBox_create $wire $bar_via $x $y STRIPE
            odb::dbSBox_create $wire $metal5 [expr {$x - $pad_half_width}] [expr {$y - $pad_half_height}] \
                [expr {$x + $pad_half_width}] [expr {$y + $pad_half_height}] STRIPE
            odb::dbSBox_create $wire $top_via [expr {$x - $cut_offset}] $y STRIPE
            odb::dbSBox_create $wire $top_via [expr {$x + $cut_offset}] $y STRIPE
            incr stacks
        }
    }
}

# SRAM STRAPS
# Metal5 straps cross each SRAM on middle tracks, VDD and VSS in turn. Via4 cuts join them to the
# macro's Metal4 supply pins, and TopVia1 cuts to the TopMetal1 straps above.
set sram_straps 0
set strap_half [dbu [expr {$sram_strap_width / 2}]]
set sram_step [dbu [expr {$sram_strap_period * $reserved_period}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    # At the top the partitions bring their own grid.
    if {[info exists partition_master] && [[$inst getMaster] getName] eq $partition_master} continue
    set bbox [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] ne "Metal4"} continue
            dict lappend pins [$net getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    set first [expr {int(ceil(([$bbox yMin] + $strap_half - [dbu $middle]) / double($sram_step)))}]
    set turn 0
    for {set y [expr {$first * $sram_step + [dbu $middle]}]} {$y + $strap_half <= [$bbox yMax]} {incr y $sram_step} {
        set net_name [lindex [list $power_net $ground_net] [expr {[incr turn] % 2}]]
        set net [$block findNet $net_name]
        set wire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $wire $metal5 [$bbox xMin] [expr {$y - $strap_half}] [$bbox xMax] [expr {$y + $strap_half}] STRIPE
        incr sram_straps
        foreach pin [dict get $pins $net_name] {
            lassign $pin x_low y_low x_high y_high
            if {$y - $strap_half < $y_low || $y + $strap_half > $y_high} continue
            for {set x [expr {$x_low + [dbu 0.3]}]} {$x <= $x_high - [dbu 0.3]} {incr x [dbu 0.48]} {
                odb::dbSBox_create $wire $bar_via $x $y STRIPE
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
                if {[$box xMax] < [$bbox xMin] || [$box xMin] > [$bbox xMax]} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                odb::dbSBox_create $wire $top_via [expr {$x - $cut_offset}] $y STRIPE
                odb::dbSBox_create $wire $top_via [expr {$x + $cut_offset}] $y STRIPE
            }
        }
    }
}

# REPORT
set report [open $build_dir/pdn.rpt w]
puts $report "TopMetal1 straps       $straps"
puts $report "strap to bar stacks    $stacks"
puts $report "bars off the straps     $stray_bars (no stack)"
puts $report "SRAM Metal5 straps     $sram_straps"
close $report
puts [exec cat $build_dir/pdn.rpt]

save_stage 3_pdn
