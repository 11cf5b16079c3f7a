source [file join [file dirname [info script]] .. flow open.tcl]
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# PADDED CELL AGAINST ITS NEIGHBOUR
# The first scan flop with logic east of it in its row is moved east until the two touch. Fill in
# between is removed, so that only the padding is broken.
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict lappend rows [[$inst getBBox] yMin] $inst
}
set moved ""
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || [$inst isFixed] || [string match u_vote_log* [$inst getName]]} continue
    set box [$inst getBBox]
    set neighbour ""
    set fill {}
    foreach other [dict get $rows [$box yMin]] {
        set x [[$other getBBox] xMin]
        if {$x < [$box xMax]} continue
        if {[regexp {^sg13g2_(fill|decap)} [[$other getMaster] getName]]} { lappend fill $other; continue }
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
if {$moved eq ""} { error "no scan flop with a neighbour" }
puts "padding: $moved"

# SET GATE IN THE COMMON REGION
# A gate of set 0 that goes by its loads joins the common region where it stands.
proc named_in_set {name} {
    for {set set 0} {$set < $::set_count} {incr set} {
        if {[regexp [format $::result_copy_pattern $set] $name]} { return 1 }
        foreach pattern $::set_hierarchy { if {[regexp [format $pattern $set] $name]} { return 1 } }
    }
    return 0
}
set regrouped ""
foreach inst [[$block findGroup set0] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(s?df|dl[hl]|buf|inv|dlygate|antenna|fill|decap|tie)} $master] || [named_in_set [$inst getName]]} continue
    if {[string match u_vote_log* [$inst getName]]} continue
    set regrouped $inst
    break
}
if {$regrouped eq ""} { error "no unnamed gate in set 0" }
[$regrouped getGroup] removeInst $regrouped
[$block findGroup common] addInst $regrouped
puts "set gate: [$regrouped getName] moved from region set0 to common"

# LOG CELLS
# The flag of the log of set 1 moves from the common column into its band, and the flag of set 0
# down the column, level with its copy's box instead of its band. A sequencer compare of set
# 0 moves into the band of set 1 and joins that region. A result compare of set 2 moves from its
# copy's box into the common column level with its band. A compare of set 2 that reads a vote moves
# to the corner of its band farthest from that vote. A compare is taken at the first level of its
# log: a gate whose inputs come straight from the set's copy or voter, or through a buffer.
proc box_of {name} {
    set box [lindex [[$::block findRegion $name] getBoundaries] 0]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc move_to {inst group x y} {
    if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
    [$::block findGroup $group] addInst $inst
    $inst setLocation $x $y
}
proc source_inst {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [source_inst [$inst findITerm A]] }
    return $inst
}
proc source_name {iterm} {
    set inst [source_inst $iterm]
    expr {$inst eq "" ? "" : [string map {\\ {}} [$inst getName]]}
}
proc first_compare {set pattern} {
    foreach inst [$::block getInsts] {
        if {![string match u_vote_log$set/* [$inst getName]] || [regexp {^sg13g2_(s?df|dl[hl])} [[$inst getMaster] getName]]} continue
        set inputs 0
        set matched 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            incr inputs
            if {[regexp $pattern [source_name $iterm]]} { incr matched }
        }
        if {$inputs && $matched == $inputs} { return $inst }
    }
    error "no compare of the log of set $set reads only $pattern"
}
proc flag_of {set} {
    foreach inst [$::block getInsts] { if {[string match "u_vote_log$set/flag_q*" [$inst getName]]} { return $inst } }
    error "no register u_vote_log$set/flag_q"
}
set micron [$block getDefUnits]

set flag [flag_of 1]
lassign [box_of set1] x_low y_low x_high y_high
move_to $flag set1 [expr {$x_high - 20 * $micron}] $y_low
puts "log register: [$flag getName] moved from the common column into region set1"

set flag [flag_of 0]
lassign [box_of result0] x_low y_low x_high y_high
move_to $flag common [expr {$x_low - 20 * $micron}] $y_low
puts "log register: [$flag getName] moved into the common region level with box result0"

set compare [first_compare 0 {^u_seq0/}]
lassign [box_of set1] x_low y_low x_high y_high
move_to $compare set1 [expr {($x_low + $x_high) / 2}] $y_low
puts "sequencer compare: [$compare getName] moved into region set1"

set compare [first_compare 2 {^u_result_stream\.g_set\[2\]\.}]
lassign [box_of set2] x_low y_low x_high y_high
move_to $compare common [expr {$x_high + 2 * $micron}] $y_low
puts "result compare: [$compare getName] moved into the common column level with the band of set 2"

set compare [first_compare 2 {^u_seq2/}]
set vote ""
foreach iterm [$compare getITerms] {
    if {[$iterm isInputSignal] && [string match u_seq2/u_voter/* [source_name $iterm]]} { set vote [source_inst $iterm] }
}
if {$vote eq ""} { error "compare [$compare getName] reads no vote of u_seq2/u_voter/" }
lassign [$vote getLocation] vote_x vote_y
lassign [box_of set2] x_low y_low x_high y_high
set x [expr {$vote_x - $x_low > $x_high - $vote_x ? $x_low : $x_high - 20 * $micron}]
set y [expr {$vote_y - $y_low > $y_high - $vote_y ? $y_low : $y_high - 10 * $micron}]
move_to $compare set2 $x $y
puts [format "vote compare: %s moved %.1f um from its vote %s, within region set2" [$compare getName] \
    [expr {(abs($x - $vote_x) + abs($y - $vote_y)) / double($micron)}] [$vote getName]]

# PATCH GATE IN THE COMMON REGION
# A gate of the register file's patch in the band of set 2 joins the common region where it stands.
set patch ""
foreach inst [[$block findGroup set2] getInsts] {
    if {[string match eco1_glue/* [$inst getName]] && ![regexp {^sg13g2_(s?df|dl[hl]|buf|inv)} [[$inst getMaster] getName]]} {
        set patch $inst
        break
    }
}
if {$patch eq ""} { error "no gate of the patch in region set2" }
[$patch getGroup] removeInst $patch
[$block findGroup common] addInst $patch
puts "patch gate: [$patch getName] moved from region set2 to common"

# SIGNAL WIRE ON TOPMETAL1
# A net without wire gets a 10 um TopMetal1 segment at the die centre.
set net ""
foreach candidate [$block getNets] {
    if {[$candidate getSigType] eq "SIGNAL" && [$candidate getWire] eq "NULL" && [llength [$candidate getITerms]]} {
        set net $candidate
        break
    }
}
if {$net eq ""} { error "no signal net without wire" }
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer TopMetal1] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 10 * [$block getDefUnits]}] $y
$encoder end
puts "TopMetal1 wire on [$net getName]"

write_db $::env(BAD_DB)
