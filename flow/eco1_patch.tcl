source [file join [file dirname [info script]] eco1_common.tcl]

# START
# The released top's database, read where the release wrote it. Everything is written here.
set output_dir $build_dir
set build_dir [file dirname $::env(ECO1_START)]
open_eco1 patch [file rootname [file tail $::env(ECO1_START)]]
set build_dir $output_dir

# RELEASED DESIGN
# Fill leaves the rows, and the pins of every net and the cell of every instance are recorded.
remove_fillers
set standing [$block getInsts]
set released_count [llength $standing]
set standing_set {}
foreach inst $standing { dict set standing_set $inst 1 }
set pins_before [net_records]
set output [open $build_dir/eco1_released.tcl w]
puts $output [list set pins_before $pins_before]
puts $output [list set standing_names [lmap inst $standing { $inst getName }]]
puts $output [list set masters_before [lmap inst $standing { [$inst getMaster] getName }]]
puts $output [list set status_before [lmap inst $standing { $inst getPlacementStatus }]]
close $output

# REGISTERS BY NAME
# A register is found by its name without the database's escapes and the suffix that synthesis
# gives its cell, such as u_seq0/state_q[5] for u_seq0/state_q\[5\]$_DFF_PN0_.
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
# Compares stand at the vote that they read, and a patch gate at the register that it feeds. The
# placement stage reads each new cell's class and these places by name.
set fixed {}
dict for {name place} $leaf_place {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco1: no compare $name" }
    dict set fixed $name $place
}
dict for {target net} $patches {
    dict set fixed [[[$net getFirstOutput] getInst] getName] [$target getLocation]
}
set output [open $build_dir/eco1_new.tcl w]
set class_by_name {}
dict for {inst class} $place_class { dict set class_by_name [$inst getName] $class }
puts $output [list set class_by_name $class_by_name]
puts $output [list set fixed_by_name $fixed]
puts $output [list set special_pins [lmap {iterm entry} $special { list [[$iterm getInst] getName] [lindex $entry 0] [expr {[lindex $entry 1] eq "clock" ? "clock" : [[lindex $entry 1] getName]}] }]]
puts $output [list set patched_names [lmap target [dict keys $patches] { $target getName }]]
puts $output [list set tapped_names [dict keys $tapped]]
close $output
note "cells: [new_cell_count] new cells in all"
save_stage 12_eco1_1_patch
close $log
