source [file join [file dirname [info script]] open.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/regions.tcl
source $flow_dir/clock_nets.tcl
source $flow_dir/settings/${level}_eco1.tcl
source $flow_dir/eco1_parts.tcl

# START
# The released top's database, read where the release wrote it. Everything is written here.
set output_dir $build_dir
set build_dir [file dirname $::env(ECO1_START)]
open_scenes [file rootname [file tail $::env(ECO1_START)]]
set build_dir $output_dir
set_routing_layers -signal $route_layers -clock $trunk_layers
set_placement_padding -masters $padded_masters -left 1 -right 1
set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set log [open $build_dir/eco1.rpt w]
proc note {text} {
    puts "eco1: $text"
    puts $::log $text
}

# NETS BEFORE THE EDITS
# Fill leaves the rows, every standing cell is locked, and the pins of every net are recorded, so
# that only nets whose pins change lose their wires.
remove_fillers
proc pin_record {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation]]
    }
    return [lsort $pins]
}
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend standing $inst
    }
}
set released_count [llength [$block getInsts]]
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { dict set pins_before [$net getName] [pin_record $net] }
}
global_route -start_incremental

# REGISTERS BY NAME
# A register is found by its name without the database's escapes and the suffix that synthesis
# gives its cell, such as u_seq0/state_q[5] for u_seq0/state_q\[5\]$_DFF_PN0_.
proc is_register {inst} {
    is_register_master [[$inst getMaster] getName]
}
set registers {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set name [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]
    if {[dict exists $registers $name]} { error "eco1: two registers named $name" }
    dict set registers $name $inst
}
proc register {name} {
    if {![dict exists $::registers $name]} { error "eco1: no register $name" }
    dict get $::registers $name
}
proc q_net {name} {
    set net [[[register $name] findITerm Q] getNet]
    if {$net eq "NULL"} { error "eco1: $name drives nothing" }
    return $net
}
proc d_net {name} {
    [[register $name] findITerm D] getNet
}

# CONES
# Registers and gates behind a net, back to register outputs, block pins and ports.
proc input_cone {net} {
    set sources {}
    set gates {}
    set stack [list $net]
    set seen {}
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            dict set sources port 1
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            dict set sources block 1
            continue
        }
        if {[is_register $inst]} {
            dict set sources $inst 1
            continue
        }
        lappend gates $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend stack [$input getNet] }
        }
    }
    list [dict keys $sources] $gates
}

# Value of a net for given values of register outputs, from the library's functions.
set functions [read_functions [lindex $corner_libs(slow) 0]]
proc net_value {net values} {
    if {[dict exists $values $net]} { return [dict get $values $net] }
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {![dict exists $::functions $master $pin]} { error "eco1: no function for $master/$pin" }
    set inputs {}
    foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { dict set inputs [[$input getMTerm] getName] [net_value [$input getNet] $values] }
    }
    evaluate_function [dict get $::functions $master $pin] $inputs
}

# Whether a net is the bitwise majority of three registers.
proc is_majority {net sources} {
    foreach pattern {{0 0 0} {0 0 1} {0 1 0} {0 1 1} {1 0 0} {1 0 1} {1 1 0} {1 1 1}} {
        set values {}
        foreach source $sources bit $pattern { dict set values [[$source findITerm Q] getNet] $bit }
        set expected [expr {[tcl::mathop::+ {*}$pattern] >= 2}]
        if {[net_value $net $values] != $expected} { return 0 }
    }
    return 1
}

# The net ahead of a chain of buffers and inverter pairs.
proc buffered_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {![string match sg13g2_inv_* $master]} break
        set inner [[$inst findITerm A] getNet]
        set inner_driver [$inner getFirstOutput]
        if {$inner_driver eq "NULL" || ![string match sg13g2_inv_* [[[$inner_driver getInst] getMaster] getName]]} break
        set net [[[$inner_driver getInst] findITerm A] getNet]
    }
    return $net
}

# VOTES
# A voter is kept as hierarchy, so its outputs are the nets that its cells drive into the rest of
# the design. Each must read exactly the three copies of one bit and compute their majority; the bit
# is then taken from the copies' register names. A bit without such a net, or with two, stops the ECO.
proc traced_votes {prefix copy_pattern width} {
    set found {}
    set votes {}
    foreach inst [$::block getInsts] {
        if {![string match $prefix* [string map {\\ {}} [$inst getName]]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set leaves 0
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![string match $prefix* [string map {\\ {}} [[$load getInst] getName]]]} { set leaves 1 }
            }
            if {[llength [$net getBTerms]]} { set leaves 1 }
            if {!$leaves} continue
            set sources [lindex [input_cone $net] 0]
            set bits {}
            set copies {}
            foreach source $sources {
                set name [regsub {\$.*$} [string map {\\ {}} [expr {$source in {port block} ? $source : [$source getName]}]] {}]
                if {![regexp $copy_pattern $name -> copy bit]} { error "eco1: vote [$net getName] of $prefix reads $name" }
                dict set bits $bit 1
                dict set copies $copy 1
            }
            if {[dict size $bits] != 1 || [lsort [dict keys $copies]] ne {0 1 2} || [llength $sources] != 3} {
                error "eco1: vote [$net getName] of $prefix reads [llength $sources] registers of bits [dict keys $bits]"
            }
            if {![is_majority $net $sources]} { error "eco1: vote [$net getName] of $prefix is not the majority of its copies" }
            dict lappend found [dict keys $bits] $net
        }
    }
    # Repair buffers and inverter pairs carry a vote on; the net ahead of them is the vote.
    for {set bit 0} {$bit < $width} {incr bit} {
        if {![dict exists $found $bit]} { error "eco1: bit $bit of $prefix has no vote" }
        set roots {}
        foreach net [dict get $found $bit] {
            set net [buffered_root $net]
            if {$net ni $roots} { lappend roots $net }
        }
        if {[llength $roots] != 1} { error "eco1: bit $bit of $prefix has [llength $roots] votes: [lmap net $roots { $net getName }]" }
        dict set votes $bit [lindex $roots 0]
    }
    if {[dict size $votes] != $width} { error "eco1: $prefix has [dict size $votes] votes for $width bits" }
    return $votes
}

# The majority of the three busy registers is formed once, for the register file's STATUS.BUSY. It is
# found among the nets within a few gates of the registers, as the one whose cone holds exactly the
# three registers and computes their majority, and which no other such net drives.
proc traced_majority {names} {
    set sources [lmap name $names { register $name }]
    set frontier [lmap name $names { q_net $name }]
    set found {}
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach net $frontier {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                if {[is_register $inst] || [[$inst getMaster] isBlock]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        foreach net [lsort -unique $next] {
            set cone [lindex [input_cone $net] 0]
            if {[lsort $cone] eq [lsort $sources] && [is_majority $net $sources]} { dict set found $net 1 }
        }
        set frontier [lsort -unique $next]
    }
    set roots {}
    foreach net [dict keys $found] {
        set root 1
        foreach input [[[$net getFirstOutput] getInst] getITerms] {
            if {[$input isInputSignal] && [dict exists $found [$input getNet]]} { set root 0 }
        }
        if {$root} { lappend roots $net }
    }
    if {[llength $roots] != 1} { error "eco1: [llength $roots] nets form the majority of $names" }
    lindex $roots 0
}

# BINDINGS
# Each input bit of a part is the net that it reads in the database, and each output bit of the
# register file's patch the data pin of the register whose next value it becomes.
set copy_state {^u_seq(\d)/state_q\[(\d+)\]$}
set copy_result {^u_result_stream\.g_set\[(\d)\]\.copy_q\[(\d+)\]$}
set sequencer_votes {}
set result_votes {}
for {set set 0} {$set < $set_count} {incr set} {
    dict set sequencer_votes $set [traced_votes u_seq$set/u_voter/ $copy_state $log_state_bits]
    dict set result_votes $set [traced_votes "u_result_stream.g_set\\\[$set\\\].u_voter/" $copy_result $log_result_bits]
}
set busy_vote [traced_majority {u_seq0/busy u_seq1/busy u_seq2/busy}]
note "votes: [expr {$set_count * ($log_state_bits + $log_result_bits)}] voter outputs traced, each the majority of its three copies; busy vote [$busy_vote getName]"

proc log_input {set port bit} {
    set result_low $::log_state_bits
    set result_high [expr {$::log_state_bits + $::log_result_bits}]
    switch -- $port {
        rst_n { return [q_net_major] }
        clear { return [q_net "u_reg_file.g_set\[$set\].clear_q"] }
        copy {
            if {$bit < $result_low} { return [q_net "u_seq$set/state_q\[$bit\]"] }
            if {$bit < $result_high} { return [q_net "u_result_stream.g_set\[$set\].copy_q\[[expr {$bit - $result_low}]\]"] }
            return [q_net u_seq$set/busy]
        }
        voted {
            if {$bit < $result_low} { return [dict get $::sequencer_votes $set $bit] }
            if {$bit < $result_high} { return [dict get $::result_votes $set [expr {$bit - $result_low}]] }
            return $::busy_vote
        }
    }
    error "eco1: log port $port has no binding"
}

# Reset of the logs: the majority of the three core reset synchronizers, the net that resets the
# register file's status registers.
proc q_net_major {} {
    [[register u_reg_file.busy_last_q] findITerm RESET_B] getNet
}

proc glue_input {port bit} {
    switch -- $port {
        set_rst_n { return [[[register "u_reg_file.g_set\[$bit\].top_valid_q"] findITerm RESET_B] getNet] }
        access_valid - access_write { return [q_net u_register_handshake.$port] }
        access_address - access_wdata { return [q_net "u_register_handshake.$port\[$bit\]"] }
        top_bit_q { return [q_net "u_reg_file.g_set\[[expr {$bit / 7}]\].top_bit_q\[[expr {$bit % 7}]\]"] }
        top_valid_q - result_valid_q { return [q_net "u_reg_file.g_set\[$bit\].$port"] }
        top_valid_d - result_valid_d { return [d_net "u_reg_file.g_set\[$bit\].[string map {_d _q} $port]"] }
        state_d { return [d_net "u_seq[expr {$bit / 15}]/state_q\[[expr {128 + $bit % 15}]\]"] }
        busy_d { return [d_net u_seq$bit/busy] }
        rdata_d { return [d_net "u_reg_file.response_rdata\[$bit\]"] }
        error_d { return [d_net u_reg_file.response_error] }
        irq_d { return [d_net u_reg_file.irq_core] }
    }
    error "eco1: patch input $port has no binding"
}

proc glue_target {port bit} {
    switch -- $port {
        top_valid_next - result_valid_next { return "u_reg_file.g_set\[$bit\].[string map {_next _q} $port]" }
        state_next { return "u_seq[expr {$bit / 15}]/state_q\[[expr {128 + $bit % 15}]\]" }
        busy_next { return u_seq$bit/busy }
        rdata_next { return "u_reg_file.response_rdata\[$bit\]" }
        error_next { return u_reg_file.response_error }
        irq_next { return u_reg_file.irq_core }
    }
    error "eco1: patch output $port has no target"
}

# NEW CELLS
# The parts' cells are made under their own names: the logs under u_vote_log<k>/, the register file's
# new registers under their register file names and its other gates under the patch's prefix. Nets
# inside a part get the same prefixes, and a register's output net takes the register's name.
set parts_dir $::env(ECO1_PARTS)
lassign [read_part $parts_dir/vote_log/synth.v] log_ports log_cells
lassign [read_part $parts_dir/eco1_glue/synth.v] glue_ports glue_cells
set result_bits {}
for {set bit 0} {$bit < $log_result_bits} {incr bit} { lappend result_bits [expr {$log_state_bits + $bit}] }
set log_classes [log_cell_classes $log_ports $log_cells $result_bits]
set glue_sets [glue_cell_sets $glue_cells glue_output_set]

set new_cells {}
set new_nets {}
set taps {}
set patches {}
set special {}
set place_class {}
# A net never takes an instance's name, since the netlist could not hold both.
proc new_net {name} {
    if {[$::block findInst $name] ne "NULL"} { error "eco1: net $name would take an instance's name" }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        dict set ::new_nets $name $net
    }
    return $net
}
proc register_base {name} {
    regsub {\$.*$} $name {}
}

# Identity outputs of the patch (a buffer from a released next value to the same register's new
# one) leave that register as it is.
set identity {}
dict for {name cell} $glue_cells {
    lassign $cell master pins
    if {![string match sg13g2_buf_* $master]} continue
    lassign [part_port_bit [dict get $pins A]] in_port in_bit
    lassign [part_port_bit [dict get $pins X]] out_port out_bit
    if {[regsub {_d$} $in_port {_next}] eq $out_port && $in_bit == $out_bit && [dict exists $glue_ports $out_port]} {
        dict set identity $name 1
    }
}

proc make_part {cells ports prefix register_prefix binding classes} {
    # Output nets of registers are named after them.
    set register_nets {}
    dict for {name cell} $cells {
        lassign $cell master pins
        if {[is_register_master $master] && [dict exists $pins Q]} { dict set register_nets [dict get $pins Q] [register_base $name] }
    }
    dict for {name cell} $cells {
        if {[dict exists $::identity $name] && $prefix eq $::glue_prefix} continue
        lassign $cell master pins
        set is_flop [is_register_master $master]
        set inst_name [expr {$is_flop && $register_prefix ne "" ? "$register_prefix[escaped $name]" : "$prefix[escaped $name]"}]
        set library_cell [$::db findMaster $master]
        if {$library_cell eq "NULL"} { error "eco1: no master $master" }
        set inst [odb::dbInst_create $::block $library_cell $inst_name]
        if {$inst eq "NULL"} { error "eco1: cannot make $inst_name" }
        dict set ::new_cells $inst_name $inst
        dict set ::place_class $inst [dict get $classes $name]
        dict for {pin net} $pins {
            set iterm [$inst findITerm $pin]
            lassign [part_port_bit $net] port bit
            if {$is_flop && $pin in {CLK RESET_B}} {
                dict set ::special $iterm [list $pin [{*}$binding $port $bit]]
                continue
            }
            if {[dict exists $ports $port] && [lindex [dict get $ports $port] 0] eq "input"} {
                dict lappend ::taps [{*}$binding $port $bit] $iterm
                continue
            }
            if {[dict exists $ports $port] && [lindex [dict get $ports $port] 0] eq "output" && $prefix eq $::glue_prefix} {
                set target [register [glue_target $port $bit]]
                set net [new_net "$prefix[escaped $net]"]
                $iterm connect $net
                dict set ::patches $target $net
                continue
            }
            set base [expr {[dict exists $register_nets $net] ? [dict get $register_nets $net] : $net}]
            set owner [expr {[dict exists $register_nets $net] && $register_prefix ne "" ? $register_prefix : $prefix}]
            $iterm connect [new_net "$owner[escaped $base]"]
        }
    }
}

# The logs' flags and counts reach the patch by name.
proc glue_binding {port bit} {
    switch -- $port {
        log_flag { return [new_net "[format $::log_instance $bit]/flag_q"] }
        log_count { return [new_net "[format $::log_instance [expr {$bit / 8}]]/count_q\\\[[expr {$bit % 8}]\\\]"] }
        clk { return clock }
    }
    glue_input $port $bit
}
proc log_binding {set port bit} {
    if {$port eq "clk"} { return clock }
    if {$port eq "rst_n"} { return [q_net_major] }
    log_input $set $port $bit
}
proc region_box {name} {
    set box [lindex [[$::block findRegion $name] getBoundaries] 0]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ORDER OF THE COMPARES
# Each compare is an XNOR of one bit's copy and vote, and the log reads the compares only through
# the OR of their differences, which is the same whichever bit each compare takes. Each set's
# sequencer bits are handed to the compares in the order of the OR's tree, and taken along the band
# in columns, so that the compares under one gate read bits that lie together.
proc vote_driver_place {set bit} {
    set net [expr {$bit < $::log_state_bits ? [dict get $::sequencer_votes $set $bit] : $::busy_vote}]
    [[$net getFirstOutput] getInst] getLocation
}
proc compare_bit {pins} {
    set bits {}
    dict for {pin net} $pins {
        lassign [part_port_bit $net] port bit
        if {$port in {copy voted}} { dict set bits $bit $port }
    }
    if {[dict size $bits] != 1} { return "" }
    lassign [dict keys $bits] bit
    expr {$bit in $::result_bits ? "" : $bit}
}
proc tree_leaves {cells} {
    set drivers [part_drivers $cells]
    set order {}
    set seen {}
    set stack {}
    foreach name [lsort -decreasing [dict keys $cells]] {
        if {[is_register_master [lindex [dict get $cells $name] 0]]} { lappend stack $name }
    }
    while {[llength $stack]} {
        set name [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        lassign [dict get $cells $name] master pins
        if {[compare_bit $pins] ne ""} {
            lappend order $name
            continue
        }
        set inputs {}
        dict for {pin net} $pins {
            if {$pin ni {X Y Q} && [dict exists $drivers $net]} { lappend inputs [dict get $drivers $net] }
        }
        lappend stack {*}[lreverse $inputs]
    }
    return $order
}
set compare_order [tree_leaves $log_cells]
set leaf_place {}
for {set set 0} {$set < $set_count} {incr set} {
    lassign [region_box set$set] band_low
    set bits [lmap leaf $compare_order { compare_bit [lindex [dict get $log_cells $leaf] 1] }]
    set keyed {}
    foreach bit $bits {
        lassign [vote_driver_place $set $bit] x y
        set column [expr {int(($x - $band_low) / ($compare_column_width * $dbu))}]
        lappend keyed [list $bit $column [expr {$column % 2 ? -$y : $y}]]
    }
    set sorted [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }]
    set cells $log_cells
    foreach leaf $compare_order bit $sorted {
        lassign [dict get $cells $leaf] master pins
        dict for {pin net} $pins {
            lassign [part_port_bit $net] port
            if {$port in {copy voted}} { dict set pins $pin "$port\[$bit\]" }
        }
        dict set cells $leaf [list $master $pins]
        dict set leaf_place "[format $log_instance $set]/[escaped $leaf]" [vote_driver_place $set $bit]
    }
    set classes {}
    dict for {name class} $log_classes {
        dict set classes $name $class$set
    }
    make_part $cells $log_ports "[format $log_instance $set]/" "" [list log_binding $set] $classes
}
note "compares: [llength $compare_order] of each log take their bits in the order of the OR's tree, along the band"
set classes {}
dict for {name owner} $glue_sets { dict set classes $name [expr {$owner eq "common" ? "common" : "set$owner"}] }
make_part $glue_cells $glue_ports $glue_prefix $glue_register_prefix glue_binding $classes
foreach net_name [list {*}[lmap set {0 1 2} { format "$log_instance/flag_q" $set }]] {
    if {[llength [[$block findNet $net_name] getITerms]] < 2} { error "eco1: $net_name has no load" }
}
note "cells: [dict size $new_cells] made from the parts ([dict size $identity] identity outputs of the patch left out), [dict size $new_nets] new nets"

# REGISTER INPUTS
# Each changed register's data pin leaves its released net, which the patch now reads, for the
# patch's output.
dict for {target net} $patches {
    set data [$target findITerm D]
    $data disconnect
    $data connect $net
}
note "patched: [dict size $patches] register inputs"


# TAPS
# The new loads join the net that they read while it stays within the fanout limit, else a
# buffered copy of it with room, else a new buffer that takes them, one load on the net.
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    foreach term [$net getBTerms] { if {[$term getIoType] eq "OUTPUT"} { incr count } }
    return $count
}
proc buffered_copies {net} {
    set copies {}
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal]} continue
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { lappend copies $output }
        } elseif {[string match sg13g2_inv_* $master]} {
            set inverted [[$inst findITerm Y] getNet]
            if {$inverted eq "NULL"} continue
            foreach second [$inverted getITerms] {
                if {![$second isInputSignal] || ![string match sg13g2_inv_* [[[$second getInst] getMaster] getName]]} continue
                set output [[[$second getInst] findITerm Y] getNet]
                if {$output ne "NULL"} { lappend copies $output }
            }
        }
    }
    return $copies
}
proc net_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
proc moved_load {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        lassign [net_centre $net] driver_x driver_y
    } else {
        lassign [[$driver getInst] getLocation] driver_x driver_y
    }
    set farthest ""
    set farthest_distance -1
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || [string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} continue
        if {[[$load getMTerm] getName] eq "SCD"} { return $load }
        lassign [[$load getInst] getLocation] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $farthest_distance} {
            set farthest $load
            set farthest_distance $distance
        }
    }
    return $farthest
}
set tap_buffers 0
set moved_loads 0
set tapped {}
dict for {net iterms} $taps {
    set target ""
    foreach candidate [concat [list $net] [buffered_copies $net]] {
        if {[load_count $candidate] + [llength $iterms] <= $fanout_limit} {
            set target $candidate
            break
        }
    }
    # A net at the limit hands one released load to the buffer as well: a scan data pin where it
    # has one, since the chain links keep wide margins, else the load farthest from the driver.
    set moved {}
    if {$target eq "" && [load_count $net] == $fanout_limit && [llength $iterms] < $fanout_limit} {
        set moved [moved_load $net]
    }
    if {$target eq "" && ([load_count $net] < $fanout_limit || $moved ne "") && [llength $iterms] + [llength $moved] <= $fanout_limit} {
        set buffer [odb::dbInst_create $block [$db findMaster $tap_buffer] eco1_tap_buffer_[incr tap_buffers]]
        if {$moved ne ""} {
            $moved disconnect
            incr moved_loads
        }
        [$buffer findITerm A] connect $net
        set target [new_net eco1_tap_$tap_buffers]
        [$buffer findITerm X] connect $target
        if {$moved ne ""} { $moved connect $target }
        dict set new_cells [$buffer getName] $buffer
        dict set place_class $buffer [dict get $place_class [[lindex $iterms 0] getInst]]
    }
    if {$target eq ""} { error "eco1: [$net getName] has [load_count $net] loads and no room for [llength $iterms] more" }
    foreach iterm $iterms { $iterm connect $target }
    dict set tapped [$net getName] 1
}
note "taps: [dict size $tapped] released nets read by the patch, $tap_buffers buffers for the fanout limit, $moved_loads released loads moved onto them"

# SCAN FLOPS
# As in the scan swap of the flow: each plain flop becomes the scan flop of the same drive under
# the same name, with its nets. Its scan enable and data pins are joined below.
set swapped 0
dict for {name inst} $new_cells {
    if {![regexp {^sg13g2_dfrbp(q?)_(\d+)$} [[$inst getMaster] getName] -> q_only drive]} continue
    set master [$db findMaster sg13g2_sdfrbp${q_only}_$drive]
    set class [dict get $place_class $inst]
    $inst rename $name.plain
    set scan [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { [$scan findITerm [[$iterm getMTerm] getName]] connect $net }
        if {[dict exists $special $iterm]} {
            dict set special [$scan findITerm [[$iterm getMTerm] getName]] [dict get $special $iterm]
            dict unset special $iterm
        }
    }
    dict unset place_class $inst
    odb::dbInst_destroy $inst
    dict set new_cells $name $scan
    dict set place_class $scan $class
    dict set special [$scan findITerm SCE] [list SCE [[$block findBTerm scan_en] getNet]]
    incr swapped
}
note "scan flops: $swapped"

# PLACES
# A class of new cells has a box: the band of its set for its patch and compares, the copy's box
# for the result compares, and for the log's registers and the compares that the band has no room
# for, the common column east of the band, level with it. The common patch goes where its nets
# lead. Compares stand at the vote that they read, and a patch gate at the register that it feeds.
# The other cells go to the mean place of the cells that they connect to.
set column_west [lindex [region_box set0] 2]
proc class_place {class} {
    if {$class eq "common"} { return {common {}} }
    regexp {^(\D+)(\d+)$} $class -> kind set
    switch -- $kind {
        set - sequencer { return [list set$set [region_box set$set]] }
        result { return [list result$set [region_box result$set]] }
        core {
            set band [region_box set$set]
            return [list common [list $::column_west [lindex $band 1] [lindex [region_box result$set] 0] [lindex $band 3]]]
        }
    }
    error "eco1: no place for class $class"
}
proc in_column {class} { string match core* $class }
proc mean_point {points} {
    list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
}
set anchors {}
set links {}
dict for {name inst} $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[dict exists $place_class $other_inst]} {
                dict lappend links $inst $other_inst
            } elseif {[$other isOutputSignal] || [dict exists $patches $other_inst]} {
                dict lappend anchors $inst [$other_inst getLocation]
            }
        }
    }
}
set fixed {}
dict for {name place} $leaf_place {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco1: no compare $name" }
    dict set fixed $inst $place
}
dict for {target net} $patches {
    dict set fixed [[$net getFirstOutput] getInst] [$target getLocation]
}

# BAND USE
# Each band takes its set's patch and its sequencer compares, which takes it past half full as the
# room report measures it (see the specification, Placement of the logs). The excess is reported.
proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}
set room {}
set input [open $::env(ECO1_ROOM)]
foreach line [split [read $input] \n] {
    if {[regexp {^set (\d+) band .* room to 50% ([0-9.]+) um2} $line -> set area]} { dict set room $set $area }
}
close $input
for {set set 0} {$set < $set_count} {incr set} {
    if {![dict exists $room $set]} { error "eco1: the room report gives no room for set $set" }
    set added 0.0
    dict for {inst class} $place_class {
        if {$class in [list set$set sequencer$set]} { set added [expr {$added + [cell_area $inst]}] }
    }
    note [format "band %d: %.1f um2 added against %.1f um2 of room to half full, %.1f um2 past it" \
        $set $added [dict get $room $set] [expr {$added - [dict get $room $set]}]]
}

# Cells of the column are first placed as if in the band, then held at the column's edge next to
# the band, level with where their nets lead.
set margin [expr {round($band_margin * $dbu)}]
proc clamp {point box {margin ""}} {
    if {![llength $box]} { return $point }
    if {$margin eq ""} { set margin $::margin }
    lassign $point x y
    lassign $box x_low y_low x_high y_high
    list [expr {min(max($x, $x_low + $margin), $x_high - $margin)}] [expr {min(max($y, $y_low + $margin), $y_high - $margin)}]
}
set core_centre [list [expr {[[$block getCoreArea] xMax] / 2}] [expr {[[$block getCoreArea] yMax] / 2}]]
set places {}
dict for {inst class} $place_class {
    if {[dict exists $fixed $inst]} {
        dict set places $inst [dict get $fixed $inst]
    } elseif {[dict exists $anchors $inst]} {
        dict set places $inst [mean_point [dict get $anchors $inst]]
    } else {
        dict set places $inst $core_centre
    }
}
for {set round 0} {$round < 30} {incr round} {
    dict for {inst class} $place_class {
        if {[dict exists $fixed $inst]} continue
        set points {}
        if {[dict exists $anchors $inst]} { lappend points {*}[dict get $anchors $inst] }
        if {[dict exists $links $inst]} { foreach other [dict get $links $inst] { lappend points [dict get $places $other] } }
        if {![llength $points]} continue
        set point [mean_point $points]
        if {![in_column $class]} { set point [clamp $point [lindex [class_place $class] 1]] }
        dict set places $inst $point
    }
}
dict for {inst class} $place_class {
    lassign [class_place $class] group box
    lassign [dict get $places $inst] x y
    # The column is no region of its own, so its cells start well inside it, where legalizing keeps
    # them.
    lassign [clamp [list $x $y] $box [expr {[in_column $class] ? round($column_margin * $dbu) : $margin}]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$block findGroup $group] addInst $inst
}
detailed_placement
dict for {inst class} $place_class {
    lassign [class_place $class] group box
    if {[[$inst getGroup] getName] ne $group} { error "eco1: [$inst getName] left region $group" }
}
note "placed: [dict size $place_class] new cells in their regions, [dict size $fixed] of them at the vote or register that they serve"

# ISOLATION
# A released net whose new loads stand far from all its released pins hands them to a buffer beside
# the driver, so that the released loads keep the wire that they were timed with. A compare beside
# a voter that the net already reaches adds only a stub.
set isolated 0
foreach name [dict keys $tapped] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    lassign [$source getLocation] x y
    set released_pins {}
    foreach iterm [$net getITerms] {
        if {![dict exists $place_class [$iterm getInst]]} { lappend released_pins [[$iterm getInst] getLocation] }
    }
    if {![llength $released_pins]} continue
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![dict exists $place_class [$iterm getInst]]} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        set nearest [tcl::mathfunc::min {*}[lmap point $released_pins {
            expr {abs([lindex $point 0] - $load_x) + abs([lindex $point 1] - $load_y)}
        }]]
        if {$nearest > $isolation_distance * $dbu} { lappend far $iterm }
    }
    if {![llength $far]} continue
    set buffer_name eco1_isolation_[incr isolated]
    set buffer [odb::dbInst_create $block [$db findMaster $isolation_buffer] $buffer_name]
    [$buffer findITerm A] connect $net
    set branch [new_net ${buffer_name}_net]
    [$buffer findITerm X] connect $branch
    foreach iterm $far { $iterm connect $branch }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {[$source getGroup] ne "NULL"} { [$source getGroup] addInst $buffer }
    dict set new_cells $buffer_name $buffer
}
if {$isolated} { detailed_placement }
note "isolation: $isolated released nets hand their far new loads to a buffer beside the driver"

# CLOCK, RESET AND SCAN ENABLE
# A new register's clock pin joins the nearest leaf net of the core tree: a net that reaches only
# register clock pins, and whose drivers lead back to core_clk through buffers and an even number
# of inverters, with a load to spare under the limit. Reset and scan enable pins join the nearest
# net with room of the buffer tree that carries the net named in the binding.
proc core_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_register [$iterm getInst]]} { return 0 }
    }
    set inversions 0
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set term [$net get1stBTerm]
            return [expr {$term ne "NULL" && [$term getName] eq "core_clk" && $inversions % 2 == 0}]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        } elseif {![regexp {^sg13g2_(buf|dlygate\w*)_} $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set sinks 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { incr sinks } }
    if {$sinks && [core_leaf $net]} { lappend leaves $net }
}
if {![llength $leaves]} { error "eco1: no leaf net of core_clk found" }
proc tree_nets {net} {
    # Up to the first driver that is no buffer or inverter pair, then down through every one.
    set net [buffered_root $net]
    set tree {}
    set stack [list $net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        lappend tree $net
        lappend stack {*}[buffered_copies $net]
    }
    return $tree
}
proc nearest_with_room {nets inst reach} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach net $nets {
        if {[load_count $net] >= $::fanout_limit} continue
        lassign [net_centre $net] net_x net_y
        set distance [expr {abs($x - $net_x) + abs($y - $net_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "" || $best_distance > $reach * $::dbu} {
        error "eco1: no net with room within [format %.0f $reach] um of [$inst getName]"
    }
    return $best
}
# Where no leaf with room lies within reach, a leaf buffer of the same cell as its neighbour's is
# added on the neighbour's branch, so that its sinks see the same stages of the tree.
proc leaf_with_room {inst} {
    if {![catch {nearest_with_room $::leaves $inst $::leaf_reach} net]} { return $net }
    lassign [$inst getLocation] x y
    set nearest [lsort -real -index 1 [lmap net $::leaves {
        lassign [net_centre $net] net_x net_y
        list $net [expr {abs($x - $net_x) + abs($y - $net_y)}]
    }]]
    foreach entry $nearest {
        lassign $entry net distance
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set branch [[[$driver getInst] findITerm A] getNet]
        if {$branch eq "NULL" || [load_count $branch] >= $::fanout_limit} continue
        set name eco1_clock_leaf_[incr ::leaf_buffers]
        set buffer [odb::dbInst_create $::block [[$driver getInst] getMaster] $name]
        [$buffer findITerm A] connect $branch
        set leaf [new_net ${name}_net]
        $leaf setSigType CLOCK
        [$buffer findITerm X] connect $leaf
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set group [$inst getGroup]
        if {$group ne "NULL"} { $group addInst $buffer }
        dict set ::new_cells $name $buffer
        lappend ::leaves $leaf
        note "clock: leaf buffer $name ([[$buffer getMaster] getName]) on [$branch getName], beside the leaf [$net getName] at [format %.1f [expr {$distance / double($::dbu)}]] um"
        return $leaf
    }
    error "eco1: no branch of the core tree with room near [$inst getName]"
}
# Where every net of a reset or scan enable tree is at the limit, the nearest net hands its load
# farthest from the driver to a new buffer on it, which then takes the new pins.
proc tree_net_with_room {root inst} {
    set tree [dict get $::trees $root]
    if {![catch {nearest_with_room $tree $inst 1e6} net]} { return $net }
    lassign [$inst getLocation] x y
    set net [lindex [lsort -real -index 1 [lmap net $tree {
        lassign [net_centre $net] net_x net_y
        list $net [expr {abs($x - $net_x) + abs($y - $net_y)}]
    }]] 0 0]
    set moved [moved_load $net]
    set name eco1_tree_buffer_[incr ::tree_buffers]
    set buffer [odb::dbInst_create $::block [$::db findMaster $::enable_buffer] $name]
    $moved disconnect
    [$buffer findITerm A] connect $net
    set branch [new_net ${name}_net]
    [$buffer findITerm X] connect $branch
    $moved connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set group [$inst getGroup]
    if {$group ne "NULL"} { $group addInst $buffer }
    dict set ::new_cells $name $buffer
    dict lappend ::trees $root $branch
    note "tree: buffer $name on [$net getName], with its load [[$moved getInst] getName]/[[$moved getMTerm] getName]"
    return $branch
}
set tree_buffers 0
set leaf_buffers 0
set trees {}
set joined {}
dict for {iterm entry} $special {
    lassign $entry pin net
    set inst [$iterm getInst]
    if {$net eq "clock"} {
        set target [leaf_with_room $inst]
    } else {
        if {![dict exists $trees $net]} { dict set trees $net [tree_nets $net] }
        set target [tree_net_with_room $net $inst]
    }
    $iterm connect $target
    dict incr joined $pin
}
note "clock, reset and scan enable: [join [lmap {pin count} $joined { format "%d %s" $count $pin }] {, }] pins joined to nets with room, $leaf_buffers leaf buffers and $tree_buffers reset and scan enable buffers added"
if {$leaf_buffers + $tree_buffers} { detailed_placement }

# REPAIRS
# The new nets that are too long for their drivers get buffers, and new paths that miss the clock
# get buffers and larger cells. Setup repair clones no gate, removes no buffer and leaves out its
# last steps, which change the clock tree. Every released cell and net is untouchable meanwhile, so a repair
# acts on the new cells and nets only. The placement's estimate of a released net's wire is longer
# than its route, and repair would otherwise buffer some hundred released nets that pass as routed.
proc new_cell_count {} {
    expr {[llength [$::block getInsts]] - $::released_count}
}
set masters_before [lmap inst $standing { [$inst getMaster] getName }]
proc untouchable {on {nets released}} {
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || ($nets eq "released" && [dict exists $::pins_before [$net getName]])} {
            $net setDoNotTouch $on
        }
    }
    foreach inst $::standing { $inst setDoNotTouch $on }
}
proc released_kept {} {
    foreach inst $::standing master $::masters_before {
        if {[[$inst getMaster] getName] ne $master} { error "eco1: repair changed the released cell [$inst getName]" }
    }
}
untouchable 1
set before [new_cell_count]
estimate_parasitics -placement
repair_design -max_wire_length $eco1_max_wire_length
set after_design [new_cell_count]
repair_timing -setup -setup_margin $eco1_setup_margin -skip_last_gasp -skip_gate_cloning -skip_buffer_removal
set after_timing [new_cell_count]
untouchable 0
released_kept
puts "regions: [assign_new_cells] new cells joined a region"
detailed_placement
note "repairs: [expr {$after_design - $before}] buffers for limits and wire length, [expr {$after_timing - $after_design}] cells for setup"

# SCAN CHAINS
# A chain is followed from its scan input port through each register's output to the next scan
# data pin, through buffers, delay cells and lockup latches, to the scan output port.
proc scan_successors {net} {
    set found {}
    set stack [list $net]
    set seen {}
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach term [$net getBTerms] {
            if {[string match scan_out* [$term getName]]} { lappend found [list port $term] }
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            set pin [[$load getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[regexp {^sg13g2_(buf|dlygate\w*)_} $master]} {
                lappend stack [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend stack [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
proc scan_chain {port} {
    set net [[$::block findBTerm "scan_in\[$port\]"] getNet]
    set members {}
    set latches 0
    while 1 {
        set next [scan_successors $net]
        if {[llength $next] != 1} { error "eco1: chain $port splits or ends after [llength $members] flops ([llength $next] successors) at [$net getName]" }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} break
        if {$kind eq "latch"} {
            incr latches
        } else {
            lappend members $object
        }
        set net [[$object findITerm Q] getNet]
    }
    list $members $latches
}
proc chain_report {file} {
    set report [open $file w]
    set latches 0
    set chains {}
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        set port [expr {$chain + $::scan_port_offset}]
        lassign [scan_chain $port] members chain_latches
        incr latches $chain_latches
        set regions {}
        foreach inst $members {
            set group [$inst getGroup]
            dict incr regions [expr {$group eq "NULL" ? "common" : [$group getName]}]
        }
        puts $report "chain $port  [llength $members] flops  $regions"
        dict set chains $port $members
    }
    puts $report "lockup latches  $latches"
    close $report
    return $chains
}

# The new registers of each region are spliced, nearest first, into the link of a chain whose two
# registers lie in that region and nearest to them.
set chains [chain_report $build_dir/scan_chains_before.rpt]
set new_flops {}
dict for {name inst} $new_cells {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} { dict lappend new_flops [[$inst getGroup] getName] $inst }
}
set spliced 0
dict for {region flops} $new_flops {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex [$flop getLocation] 0 }]] / [llength $flops]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex [$flop getLocation] 1 }]] / [llength $flops]}]
    set best ""
    set best_distance 1e18
    dict for {port members} $chains {
        foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
            if {[$from getGroup] eq "NULL" || [$to getGroup] eq "NULL"} continue
            if {[[$from getGroup] getName] ne $region || [[$to getGroup] getName] ne $region} continue
            lassign [$to getLocation] to_x to_y
            set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]
            if {$distance < $best_distance} {
                set best [list $port $from $to]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "eco1: no chain link in region $region" }
    lassign $best port from to
    set order {}
    set left $flops
    lassign [$from getLocation] at_x at_y
    while {[llength $left]} {
        set nearest [lindex [lsort -real -index 1 [lmap flop $left {
            lassign [$flop getLocation] flop_x flop_y
            list $flop [expr {abs($flop_x - $at_x) + abs($flop_y - $at_y)}]
        }]] 0 0]
        lappend order $nearest
        set left [lsearch -all -inline -not -exact $left $nearest]
        lassign [$nearest getLocation] at_x at_y
    }
    set data [$to findITerm SCD]
    set previous [$data getNet]
    $data disconnect
    foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set previous [[$flop findITerm Q] getNet]
    }
    $data connect $previous
    note "scan: [llength $order] registers of $region into chain $port between [$from getName] and [$to getName]"
    incr spliced [llength $order]
}
set chains [chain_report $build_dir/scan_chains.rpt]
set chained [tcl::mathop::+ {*}[lmap {port members} $chains { llength $members }]]
set scan_flops 0
foreach inst [$block getInsts] { if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} { incr scan_flops } }
if {$chained != $scan_flops} { error "eco1: $chained flops in the chains against $scan_flops scan flops" }
note "scan: $spliced spliced, $chained flops in [dict size $chains] chains"

# ROUTING
# Nets whose pins changed lose their wires and are routed again; the others keep theirs.
foreach inst $standing { $inst setPlacementStatus PLACED }
set changed 0
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [pin_record $net]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
    incr changed
}
note "routing: $changed nets routed again, [dict size $new_nets] of them new"
global_route -end_incremental -verbose -congestion_report_file $build_dir/eco1_congestion.rpt
estimate_parasitics -global_routing
set global_timing $build_dir/eco1_global_timing.rpt
close [open $global_timing w]
foreach scene {slow fast} delay {max min} {
    report_checks -path_delay $delay -scenes $scene -group_path_count 10 -format end >> $global_timing
}
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $global_timing
if {[info exists ::env(ECO1_STOP)] && $::env(ECO1_STOP) eq "global_route"} {
    save_stage 12_eco1_global
    exit
}
# A route that rests with violations left starts again from another seed. The supply grid's Via4
# arrays count as minimum cut violations in every route of the released top too, and sign-off's
# rule deck passes them, so they are not counted here.
proc route_left {} {
    detailed_route -check_only -output_drc $::build_dir/eco1_drc.rpt -verbose 0
    set left 0
    set kind ""
    foreach line [split [exec cat $::build_dir/eco1_drc.rpt] \n] {
        regexp {^violation type: (.*)$} $line -> kind
        if {[regexp {on Layer (\S+)} $line -> layer] && !($kind eq "Minimum Cut" && $layer eq "Via4")} { incr left }
    }
    return $left
}
proc route_closed {} {
    foreach seed [concat 0 $::route_seeds] {
        if {$seed} {
            note "routing: [route_left] violations left, routed again from seed $seed"
            detailed_route -output_drc $::build_dir/eco1_drc.rpt -verbose 1 -or_seed $seed
        } else {
            detailed_route -output_drc $::build_dir/eco1_drc.rpt -verbose 1
        }
        if {![route_left]} return
    }
    error "eco1: [route_left] violations left after seeds $::route_seeds"
}
route_closed

# TIMING ROUNDS
# The routed layout is extracted and read as sign-off reads it: the kit's via resistance and each
# corner's capacitance scale. New paths that miss setup or hold then get buffers and larger cells,
# on new nets only, and the nets whose pins changed are routed again.
proc extracted_parasitics {} {
    foreach {layer ohms} $::cut_resistance { [$::tech findLayer $layer] setResistance $ohms }
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::build_dir/final.spef
    set input [open $::build_dir/final.spef]
    set nominal [read $input]
    close $input
    foreach corner $::timing_corners {
        set output [open $::build_dir/eco1_$corner.spef w]
        puts -nonewline $output [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT [dict get $::capacitance_scale $corner] PF"]
        close $output
    }
    foreach scene [sta::scenes] {
        foreach corner $::timing_corners {
            if {[string match *$corner [$scene name]]} { read_spef -corner [$scene name] $::build_dir/eco1_$corner.spef }
        }
    }
}
proc electrical_misses {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s.*VIOLATED} $line -> pin]} continue
        set net [[get_pins $pin] net]
        if {$net ne "" && [get_full_name $net] ni $nets} { lappend nets [get_full_name $net] }
    }
    return $nets
}
proc worst {delay} {
    with_output_to_variable text { report_worst_slack -$delay -digits 3 }
    if {![regexp {worst slack \S+ (\S+)} $text -> slack]} { error "eco1: no worst slack in '$text'" }
    return $slack
}
for {set round 1} {1} {incr round} {
    extracted_parasitics
    set setup [worst max]
    set hold [worst min]
    set misses [electrical_misses]
    note "timing round $round: worst setup $setup ns, worst hold $hold ns, [llength $misses] nets over a slew, load or fanout limit, [new_cell_count] cells added"
    if {($setup >= 0 && $hold >= 0 && ![llength $misses]) || $round > $timing_rounds} break
    set pins_round {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} { dict set pins_round [$net getName] [pin_record $net] }
    }
    foreach inst $standing { $inst setPlacementStatus LOCKED }
    # A net over its limit, released or new, is the only one that its repair may change.
    if {[llength $misses]} {
        foreach net [$block getNets] { $net setDoNotTouch 1 }
        foreach inst [$block getInsts] { $inst setDoNotTouch 1 }
        foreach name $misses {
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
            if {$net eq "NULL"} { set net [$block findNet $name] }
            if {$net eq "NULL"} { error "eco1: no net $name" }
            $net setDoNotTouch 0
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && ![dict exists $pins_before $name]} { [$driver getInst] setDoNotTouch 0 }
        }
        repair_design
        foreach net [$block getNets] { $net setDoNotTouch 0 }
        foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
    }
    # On the extracted layout a released path that the new wires slowed may get buffers on its
    # released nets. No released cell changes.
    untouchable 1 new
    if {$setup < 0} { repair_timing -setup -setup_margin $eco1_setup_margin -skip_last_gasp -skip_gate_cloning -skip_buffer_removal }
    if {$hold < 0} { repair_timing -hold -hold_margin $eco1_hold_margin }
    untouchable 0 new
    released_kept
    puts "regions: [assign_new_cells] new cells joined a region"
    detailed_placement
    foreach inst $standing { $inst setPlacementStatus PLACED }
    global_route -start_incremental
    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $pins_round [$net getName]] && [dict get $pins_round [$net getName]] eq [pin_record $net]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend rerouted [$net getName]
        incr changed
    }
    global_route -end_incremental
    note "timing round $round: $changed nets routed again"
    route_closed
}

# ANTENNAS
# Nets routed again can break the antenna rules anew. The released cells stay locked while the
# diodes are placed.
set antennas [check_antennas]
if {$antennas > 0} {
    unset_dont_use $antenna_diode
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    foreach inst $standing { $inst setPlacementStatus LOCKED }
    puts "regions: [assign_new_cells] new cells joined a region"
    detailed_placement
    foreach inst $standing { $inst setPlacementStatus PLACED }
    route_closed
}
tool_hook trunk_reroute
if {[route_left]} { route_closed }
note "routing: 0 violations left"
set antennas [check_antennas -report_file $build_dir/eco1_antenna.rpt]
puts "antennas: $antennas violations"

# FILL AND VIEWS
filler_placement $fill_cells
global_connect
check_placement
save_stage 12_eco1
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v

# PARASITICS
# final.spef is nominal, and each corner's copy carries its capacitance scale.
extracted_parasitics
report_scenes after

# REPORTS
# Paths into the new registers, into the changed registers and into the spliced scan links, at
# each scene.
set ends {}
dict for {name inst} $new_cells {
    if {[is_register $inst]} { lappend ends [get_pins -of_objects [get_cells [string map {\\ {}} $name]] -filter "direction == input"] }
}
dict for {target net} $patches { lappend ends [get_pins [string map {\\ {}} [$target getName]]/D] }
set timing $build_dir/eco1_timing.rpt
set output [open $timing w]
close $output
foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -path_delay max -to [concat {*}$ends] -scenes $name -group_path_count 5 -format end >> $timing
    report_checks -path_delay min -to [concat {*}$ends] -scenes $name -group_path_count 5 -format end >> $timing
    report_checks -path_delay max -to [concat {*}$ends] -scenes $name -fields {slew cap fanout} -digits 3 >> $timing
    report_checks -path_delay min -to [concat {*}$ends] -scenes $name -fields {slew cap fanout} -digits 3 >> $timing
}
foreach scene [sta::scenes] {
    report_checks -path_delay max -scenes [$scene name] -group_path_count 10 -format end >> $timing
    report_checks -path_delay min -scenes [$scene name] -group_path_count 10 -format end >> $timing
}
note "final: worst setup [worst max] ns, worst hold [worst min] ns"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/eco1_electrical.rpt
close $log
