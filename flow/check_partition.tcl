# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area [odb::dbDoubleProperty_getValue [odb::dbDoubleProperty_find $block netlist_cell_area]]
set macro_area [odb::dbDoubleProperty_getValue [odb::dbDoubleProperty_find $block netlist_macro_area]]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail "utilization [format %.2f [expr {100 * $utilization}]]% of the netlist, target [expr {100 * $target_utilization}]%"
} else {
    pass "utilization [format %.2f [expr {100 * $utilization}]]% of the netlist"
}

# OUTLINE
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set steps [expr {$height / $height_step}]
if {abs($steps - round($steps)) > 1e-6} { fail "height [format %.2f $height] um is no multiple of $height_step um" }
set pitches [expr {($width - 2 * $strap_offset) / $strap_pitch}]
if {abs($pitches - round($pitches)) > 1e-6} { fail "width [format %.2f $width] um does not mirror the strap grid" }
set aspect [expr {$width / $height}]
if {abs($aspect - $target_aspect) > 0.05} { fail "aspect [format %.3f $aspect], target $target_aspect" }
pass "outline [format %.2f $width] x [format %.2f $height] um, aspect [format %.3f $aspect]"

# REGIONS
set bands {}
foreach region [$block getRegions] {
    # A band is one box; any further box counts into its extent, so the strip test sees it
    set boxes [$region getBoundaries]
    if {[llength $boxes] != 1} { fail "region [$region getName] has [llength $boxes] boxes, one band expected" }
    set extent [list [lmap box $boxes {$box xMin}] [lmap box $boxes {$box yMin}] [lmap box $boxes {$box xMax}] [lmap box $boxes {$box yMax}]]
    lassign $extent x_low y_low x_high y_high
    dict set bands [$region getName] [list [tcl::mathfunc::min {*}$x_low] [tcl::mathfunc::min {*}$y_low] \
                                          [tcl::mathfunc::max {*}$x_high] [tcl::mathfunc::max {*}$y_high]]
    if {[$region getRegionType] ne "EXCLUSIVE"} { fail "region [$region getName] is not exclusive" }
}
for {set copy 0} {$copy < $copy_count} {incr copy} {
    if {![dict exists $bands copy$copy]} { fail "no region for copy $copy"; continue }
    if {$copy > 0} {
        set gap [um [expr {[lindex [dict get $bands copy$copy] 1] - [lindex [dict get $bands copy[expr {$copy - 1}]] 3]}]]
        if {$gap < $separation_height} { fail "strip between copy [expr {$copy - 1}] and copy $copy is [format %.2f $gap] um" }
    }
}
if {[lindex [dict get $bands copy0] 1] > [lindex [dict get $bands copy1] 1]} { fail "copy 0 is not nearest the pin edge" }

# CELLS IN THEIR BANDS
# Every cell of a copy's netlist belongs to that copy's region. Buffers and inverters that repair
# adds inside a copy's hierarchy may serve another copy's loads, so they go by their region alone.
# Each region's cells lie inside its band, and a band holds no other cell.
set misplaced 0
set intruders 0
set strays 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set name [$inst getName]
    set group [$inst getGroup]
    set own [expr {$group eq "NULL" ? "" : [$group getName]}]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_copy(\d+)/} $name -> copy] && ![regexp {^sg13g2_(buf|inv|dlygate)} $master] && $own ne "copy$copy"} {
        if {[incr strays] <= 5} { fail "$name of copy $copy is in region '$own'" }
    }
    if {$own ne "" && ![inside $box [dict get $bands $own]]} {
        if {[incr misplaced] <= 5} { fail "$name of region $own lies outside its band" }
    }
    dict for {band region} $bands {
        if {$band ne $own && [overlaps $box $region]} {
            if {[incr intruders] <= 5} { fail "$name (region '$own') lies in band $band" }
        }
    }
}
if {$misplaced + $intruders + $strays == 0} { pass "every copy cell in its own band, no other cell in a band" }

# SRAMS AND KEEP-OUTS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![regexp {^u_copy(\d+)/} $name -> copy]} { fail "macro $name belongs to no copy"; continue }
    if {[$inst getOrient] ne $macro_orientation} { fail "$name is [$inst getOrient], pins must face south ($macro_orientation)" }
    if {[$box xMin] != [$die xMin]} { fail "$name is not at the west edge" }
    if {![inside $box [dict get $bands copy$copy]]} { fail "$name lies outside band $copy" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
    set keep_out [list [expr {[$box xMin] - [dbu_value $macro_halo_side]}] [expr {[$box yMin] - [dbu_value $macro_halo_pins]}] \
                      [expr {[$box xMax] + [dbu_value $macro_halo_side]}] [expr {[$box yMax] + [dbu_value $macro_halo_pins]}]]
    set crowding 0
    foreach other [$block getInsts] {
        if {$other eq $inst || [[$other getMaster] isBlock]} continue
        if {[overlaps [$other getBBox] $keep_out]} { incr crowding }
    }
    if {$crowding} { fail "$crowding cells inside the keep-out of $name" } else { pass "$name at [join [lmap v [$inst getLocation] {format %.2f [um $v]}] {, }] $macro_orientation, keep-out clear" }
}

# PINS
set pin_count 0
set set_span {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            incr pin_count
            set layer [[$box getTechLayer] getName]
            if {[$box yMin] != [$die yMin]} { fail "pin $name is not on the south edge" }
            if {[$box xMin] < [$die xMin] + [$die dx] / 2} { fail "pin $name lies outside the east half" }
            if {$layer ni [concat $pin_layers $clock_pin_layer]} { fail "pin $name is on $layer" }
            if {[regexp {^(cmd|wgt|cfg)_} $name] && [regexp {\[(\d+)\]$} $name -> bit]} {
                set base [regsub {\[\d+\]$} $name {}]
                set width [llength [lsearch -all -glob [lmap t [$block getBTerms] {$t getName}] "$base\\\[*"]]
                set set [expr {$bit / ($width / $copy_count)}]
                dict lappend set_span $set [$box xMin]
            }
        }
    }
}
for {set set 1} {$set < $copy_count} {incr set} {
    if {[tcl::mathfunc::max {*}[dict get $set_span [expr {$set - 1}]]] > [tcl::mathfunc::min {*}[dict get $set_span $set]]} {
        fail "pins of set [expr {$set - 1}] and set $set interleave"
    }
}
pass "$pin_count signal pins checked on the south edge"
