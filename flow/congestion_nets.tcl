# INPUTS
foreach name {CONGESTION_DB CONGESTION_REPORT} {
    if {![info exists ::env($name)]} { error "congestion: $name is not set" }
    if {![file readable $::env($name)]} { error "congestion: $::env($name) cannot be read" }
}
set count [expr {[info exists ::env(CONGESTION_COUNT)] ? $::env(CONGESTION_COUNT) : 20}]
set area [expr {[info exists ::env(CONGESTION_BOX)] ? $::env(CONGESTION_BOX) : ""}]
if {![string is integer -strict $count] || $count < 1} { error "congestion: CONGESTION_COUNT must be a positive number" }
if {$area ne "" && ([llength $area] != 4 || [llength [lmap value $area {expr {[string is double -strict $value] ? $value : [continue]}}]] != 4)} {
    error "congestion: CONGESTION_BOX must be four numbers in um (x_low y_low x_high y_high)"
}

read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { format %.1f [expr {$value / double($::dbu)}] }

# CONGESTION REPORT
# Each entry is four lines: its direction, the nets that use its tracks, capacity and usage, and
# the gcell. Any other line stops the script, so a changed report format is not read as no entry.
set input [open $::env(CONGESTION_REPORT)]
set lines [split [string trimright [read $input] \n] \n]
close $input
set entries {}
set number 0
set entry {}
foreach line $lines {
    incr number
    if {[regexp {^violation type: (Horizontal|Vertical) congestion$} $line -> direction]} {
        if {[llength $entry]} { error "congestion: entry before line $number has no gcell" }
        set entry [dict create direction [string toupper $direction] line $number]
    } elseif {[regexp {^\tsrcs: (.*)$} $line -> sources] && [dict exists $entry direction] && ![dict exists $entry nets]} {
        set nets {}
        foreach source $sources {
            if {![regexp {^net:(.+)$} $source -> name]} { error "congestion: line $number names a source that is not a net: $source" }
            lappend nets [string map {\\ {}} $name]
        }
        dict set entry nets $nets
    } elseif {[regexp {^\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)$} $line -> capacity usage overflow] && [dict exists $entry nets]} {
        dict set entry capacity $capacity
        dict set entry usage $usage
        dict set entry overflow $overflow
    } elseif {[regexp {^\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer] && [dict exists $entry overflow]} {
        dict set entry box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        dict set entry layer $layer
        lappend entries $entry
        set entry {}
    } else {
        error "congestion: line $number of $::env(CONGESTION_REPORT) is not understood: $line"
    }
}
if {[llength $entry]} { error "congestion: the report ends inside an entry" }
if {![llength $entries]} { error "congestion: the report lists no gcell" }

# SELECTION
# The worst gcells by overflow, then by usage, or every reported gcell whose centre lies in the box.
if {$area eq ""} {
    set selected [lrange [lsort -decreasing -integer -command {apply {{a b} {
        set order [expr {[dict get $a overflow] - [dict get $b overflow]}]
        if {$order == 0} { set order [expr {[dict get $a usage] - [dict get $b usage]}] }
        if {$order == 0} { set order [expr {[dict get $b line] - [dict get $a line]}] }
        return $order
    }}} $entries] 0 [expr {$count - 1}]]
    set selection "the $count worst gcells by overflow"
} else {
    lassign [lmap value $area {expr {round($value * $dbu)}}] box_x0 box_y0 box_x1 box_y1
    set selected {}
    foreach entry $entries {
        lassign [dict get $entry box] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {$x >= $box_x0 && $x <= $box_x1 && $y >= $box_y0 && $y <= $box_y1} { lappend selected $entry }
    }
    if {![llength $selected]} { error "congestion: no reported gcell lies in the box $area" }
    set selection "[llength $selected] reported gcells in x [lindex $area 0] to [lindex $area 2], y [lindex $area 1] to [lindex $area 3] um"
}

# LAYERS
set directions [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { dict set directions [$layer getName] [$layer getDirection] }
}
set route_layers {Metal2 Metal3 Metal4 Metal5}

# NET ROOTS AND SOURCES
# Buffers, inverters and delay cells are followed back to the cell, port or macro that drives the
# net and forward to the cells that read it. A gate's unit is its kept module, or for a gate of the
# flat top level the registers, ports and macros of its input cone, four gates deep.
proc is_buffer {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}
proc is_register {inst} {
    regexp {^sg13g2_(s?df|dl[hl])} [[$inst getMaster] getName]
}
proc region_of {inst} {
    set group [$inst getGroup]
    expr {$group eq "NULL" ? "free" : [$group getName]}
}
proc clean {name} { string map {\\ {}} $name }
proc register_unit {inst} {
    set name [clean [$inst getName]]
    regsub {\$.*$} $name {} name
    regsub {(\[\d+\])+$} $name {} name
    regsub {/_\d+_$} $name {} name
    return $name
}
proc module_unit {inst} {
    set name [clean [$inst getName]]
    if {[regexp {^(.*)/[^/]+$} $name -> module]} { return $module }
    return ""
}
proc driver_of {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { return $driver }
    return ""
}
proc root_of {net} {
    set seen {}
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]] || $net in $seen} { return $net }
        lappend seen $net
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $net }
        set net [$input getNet]
    }
}
proc cone_units {inst depth} {
    set units {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [root_of [$iterm getNet]]
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        lappend units {*}[source_units $net $depth]
    }
    return $units
}
proc source_units {net depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        set term [$net get1stBTerm]
        if {$term eq "NULL"} { return [list "undriven"] }
        return [list "port [regsub {\[\d+\]$} [$term getName] {}]"]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} { return [list [clean [$inst getName]]] }
    if {[is_register $inst]} { return [list [register_unit $inst]] }
    if {[regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} { return [list "gate [clean [$inst getName]]"] }
    set module [module_unit $inst]
    if {$module ne ""} { return [list $module] }
    if {$depth <= 0} { return {} }
    return [cone_units $inst [expr {$depth - 1}]]
}
proc source_label {net} {
    set driver [driver_of $net]
    if {$driver ne "" && ![[[$driver getInst] getMaster] isBlock] && ![is_register [$driver getInst]]
        && [module_unit [$driver getInst]] eq "" && ![regexp {^sg13g2_s?lgcp} [[[$driver getInst] getMaster] getName]]} {
        set tally [dict create]
        foreach unit [cone_units [$driver getInst] 3] { dict incr tally $unit }
        set ranked [lsort -stride 2 -index 1 -integer -decreasing $tally]
        set names [dict keys [lrange $ranked 0 3]]
        if {![llength $names]} { return "gate of no register" }
        set label "gate of [join $names {, }]"
        if {[dict size $tally] > 2} { append label " and [expr {[dict size $tally] - 2}] more" }
        return $label
    }
    return [lindex [source_units $net 0] 0]
}
proc net_loads {net} {
    set loads {}
    set stack [list $net]
    set seen {}
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lreplace $stack end end]
        if {$net in $seen} continue
        lappend seen $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_antenna} [[$inst getMaster] getName]]} continue
            if {[is_buffer $inst] && [$net getSigType] ne "CLOCK"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend stack [$output getNet] }
                }
                continue
            }
            lappend loads $iterm
        }
        foreach term [$net getBTerms] { lappend loads $term }
    }
    return $loads
}
proc load_label {loads} {
    set regions [dict create]
    set scan 0
    foreach load $loads {
        if {[string match *dbBTerm* $load]} {
            dict incr regions "port [regsub {\[\d+\]$} [$load getName] {}]"
            continue
        }
        if {[[$load getMTerm] getName] in {SCD SCE}} {
            incr scan
            continue
        }
        set inst [$load getInst]
        set region [region_of $inst]
        if {[[$inst getMaster] isBlock]} { set region [clean [$inst getName]] }
        dict incr regions $region
    }
    if {![dict size $regions]} { return [expr {$scan ? "scan chain" : "no load"}] }
    return [join [lsort [dict keys $regions]] {, }]
}

# NETS AT THE SELECTED GCELLS
# A net is counted on each layer of the entry's direction where one of its guides covers the gcell.
set nets_at [dict create]
set gcell_rows {}
foreach entry $selected {
    lassign [dict get $entry box] x0 y0 x1 y1
    set direction [dict get $entry direction]
    set found 0
    foreach name [dict get $entry nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "congestion: net $name of line [dict get $entry line] is not in the database" }
        set layers {}
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {$layer ni $route_layers || [dict get $directions $layer] ne $direction} continue
            set box [$guide getBox]
            if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
            if {$layer ni $layers} { lappend layers $layer }
        }
        if {![llength $layers]} { set layers {none} }
        incr found [llength $layers]
        foreach layer $layers { dict lappend nets_at $name $layer }
    }
    lappend gcell_rows [list [string tolower $direction] [dict get $entry capacity] [dict get $entry usage] \
        [dict get $entry overflow] "[um $x0] [um $y0] [um $x1] [um $y1]" [llength [dict get $entry nets]]]
}

# GROUPS
# Nets are grouped by the unit of their root's source and the regions of their loads.
set groups [dict create]
set net_rows {}
dict for {name layers} $nets_at {
    set net [$block findNet $name]
    set root [root_of $net]
    if {[$root getSigType] eq "CLOCK" || [$net getSigType] eq "CLOCK"} {
        set source "clock tree of [lindex [source_units [root_of $root] 0] 0]"
        set source [regsub {^clock tree of gate } $source {clock gate }]
        set loads [load_label [net_loads $net]]
        set key "$source to $loads"
    } else {
        set source [source_label $root]
        set loads [load_label [net_loads $root]]
        set key "$source to $loads"
    }
    set driver [driver_of $root]
    set place "port"
    set source_points {}
    if {$driver ne ""} {
        lassign [[$driver getInst] getLocation] x y
        set place "[region_of [$driver getInst]] ([um $x], [um $y])"
        if {![[[$driver getInst] getMaster] isBlock]} { lappend source_points [list $x $y] }
    }
    set load_points {}
    if {[$net getSigType] ne "CLOCK"} {
        foreach load [net_loads $root] {
            if {[string match *dbBTerm* $load] || [[[$load getInst] getMaster] isBlock]} continue
            if {[[$load getMTerm] getName] in {SCD SCE}} continue
            lappend load_points [[$load getInst] getLocation]
        }
    }
    dict update groups $key group {
        dict lappend group nets $name
        foreach layer $layers { dict incr group $layer }
        dict incr group tracks [llength $layers]
        foreach point $source_points { dict lappend group sources $point }
        foreach point $load_points { dict lappend group loads $point }
    }
    lappend net_rows [list $name [clean [$root getName]] $source $place $loads [lsort [dict keys [dict create {*}[concat {*}[lmap layer $layers {list $layer 1}]]]]] [llength $layers]]
}

# REPORT
puts "database   $::env(CONGESTION_DB)"
puts "report     $::env(CONGESTION_REPORT), [llength $entries] congested gcells"
puts "selection  $selection"
puts ""
puts [format "%-10s %8s %5s %8s  %-32s %4s" direction capacity usage overflow "gcell (um)" nets]
foreach row $gcell_rows { puts [format "%-10s %8d %5d %8d  %-32s %4d" {*}$row] }
puts ""

set total 0
dict for {key group} $groups { incr total [dict get $group tracks] }
puts "Net groups at the selected gcells, by gcell tracks used (a net counts once a layer and gcell)"
puts [format "%-90s %5s %6s %5s %7s %7s %7s %7s %5s" group nets tracks share Metal2 Metal3 Metal4 Metal5 none]
set order [lsort -decreasing -integer -index 1 [lmap {key group} $groups {list $key [dict get $group tracks]}]]
foreach pair $order {
    set key [lindex $pair 0]
    set group [dict get $groups $key]
    set cells {}
    foreach layer [concat $route_layers none] {
        lappend cells [expr {[dict exists $group $layer] ? [dict get $group $layer] : 0}]
    }
    set nets [llength [lsort -unique [dict get $group nets]]]
    puts [format "%-90s %5d %6d %4.0f%% %7d %7d %7d %7d %5d" $key $nets [dict get $group tracks] \
        [expr {100.0 * [dict get $group tracks] / $total}] {*}$cells]
}
puts [format "%-90s %5d %6d" total [dict size $nets_at] $total]
puts ""

# EXTENTS
# Where each group's sources and loads stand, over the nets that reach the selected gcells.
proc extent {points} {
    if {![llength $points]} { return "-" }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return "x [um [tcl::mathfunc::min {*}$xs]] to [um [tcl::mathfunc::max {*}$xs]], y [um [tcl::mathfunc::min {*}$ys]] to [um [tcl::mathfunc::max {*}$ys]]"
}
puts "Group extents (um)"
puts [format "%-90s %-40s %s" group sources loads]
foreach pair $order {
    set group [dict get $groups [lindex $pair 0]]
    set sources [expr {[dict exists $group sources] ? [dict get $group sources] : {}}]
    set loads [expr {[dict exists $group loads] ? [dict get $group loads] : {}}]
    puts [format "%-90s %-40s %s" [lindex $pair 0] [extent $sources] [extent $loads]]
}
puts ""

puts "Nets"
puts [format "%-40s %-40s %-60s %-28s %-40s %-18s %s" net root source "source cell" loads layers gcells]
foreach row [lsort -index 2 $net_rows] { puts [format "%-40s %-40s %-60s %-28s %-40s %-18s %d" {*}$row] }
