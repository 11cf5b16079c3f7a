source [file join [file dirname [info script]] open.tcl]

# DESIGN
# A layout stage by default, or a netlist as synthesis wrote it.
if {[info exists ::env(CHECK_NETLIST)]} {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_verilog $::env(CHECK_NETLIST)
    link_design $level
    set design $::env(CHECK_NETLIST)
} else {
    set design [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_place.odb"}]
    read_db $design
}
puts "design $design"

set block [ord::get_db_block]
set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc pass {text} { puts "pass $text" }

proc is_register {inst} {
    regexp {^sg13g2_(s?df|dl[hl])} [[$inst getMaster] getName]
}

# The cell or port that drives a pin, past any buffers and inverters.
proc source_of {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set term [$net get1stBTerm]
            return [expr {$term eq "NULL" ? "" : "port [$term getName]"}]
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} { return $inst }
        set iterm [$inst findITerm A]
    }
}

# A register lies in the region of its own copy or set, where the design has regions.
proc in_region {inst name} {
    set group [$inst getGroup]
    if {![llength [$::block getRegions]]} { return 1 }
    expr {$group ne "NULL" && [$group getName] eq $name}
}

source [file join [file dirname [info script]] clock_gates.tcl]

# The enable logic of the gates ahead of a register's clock pin, which decides its next state
# together with the logic at its D pin.
proc clock_pin {inst} {
    foreach pin {CLK GATE GATE_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}
set enable_cones {}
proc enable_cells {inst} {
    set pin [clock_pin $inst]
    if {$pin eq "NULL"} { return {} }
    set cells {}
    foreach gate [clock_pin_gates $pin] {
        if {![dict exists $::enable_cones $gate]} { dict set ::enable_cones $gate [lindex [logic_cone [$gate findITerm GATE]] 1] }
        lappend cells {*}[dict get $::enable_cones $gate]
    }
    return $cells
}

# SHARED LOGIC
# A cell of the next-state or enable logic that serves registers of two copies or sets and reads
# registers of two of them carries one upset into both. Owners map each register to its copy or set.
proc shared_cells {owners} {
    set starts {}
    dict for {inst unit} $owners { dict lappend starts $unit $inst }
    set served {}
    set reads {}
    dict for {unit registers} $starts {
        set stack {}
        set gates {}
        foreach inst $registers {
            set data [$inst findITerm D]
            if {$data ne "NULL"} { lappend stack [$data getNet] }
            set pin [clock_pin $inst]
            if {$pin ne "NULL"} { foreach gate [clock_pin_gates $pin] { dict set gates $gate 1 } }
        }
        foreach gate [dict keys $gates] { lappend stack [[$gate findITerm GATE] getNet] }
        set seen {}
        while {[llength $stack]} {
            set net [lindex $stack end]
            set stack [lreplace $stack end end]
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[is_sink $inst]} continue
            dict set served $inst $unit 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend stack [$input getNet] }
            }
        }

        set stack {}
        foreach inst $registers {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { lappend stack [$iterm getNet] }
            }
        }
        set seen {}
        while {[llength $stack]} {
            set net [lindex $stack end]
            set stack [lreplace $stack end end]
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_sink $inst] || [dict exists $reads $inst $unit]} continue
                dict set reads $inst $unit 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend stack [$output getNet] }
                }
            }
        }
    }
    set shared {}
    dict for {inst units} $served {
        if {[dict size $units] < 2 || ![dict exists $reads $inst] || [dict size [dict get $reads $inst]] < 2} continue
        dict set shared [$inst getName] [lsort [dict keys $units]]
    }
    return $shared
}
proc plural {kind} { expr {$kind eq "copy" ? "copies" : "${kind}s"} }
proc report_shared {kind owners} {
    set shared [shared_cells $owners]
    if {[dict size $shared]} {
        set first [lindex [lsort [dict keys $shared]] 0]
        fail "[dict size $shared] cells of the next-state or enable logic combine two [plural $kind] and serve two or three, such as $first ([plural $kind] [join [dict get $shared $first] {, }])"
    } else {
        pass "no cell of the next-state or enable logic of [dict size $owners] $kind registers combines two [plural $kind] and serves two"
    }
}
proc unit_registers {} {
    set owners {}
    foreach inst [$::block getInsts] {
        if {![is_register $inst]} continue
        set unit [unit_of [$inst getName]]
        if {$unit ne ""} { dict set owners $inst $unit }
    }
    return $owners
}

if {![info exists partition_places]} {
    # VOTER DRIVERS
    # Each copy reads the voted registers of all three copies: its own, and those of its two peers
    # through the majority voters. For every register that any copy reads from another copy, every
    # copy must read it from each of the three copies, and each driver must lie in its own copy's
    # region. A merged or shared copy leaves a voter with two drivers. Scan chains cross between
    # copies and are left out.
    set reads {}
    foreach inst [$block getInsts] {
        if {![regexp {^u_copy(\d+)/} [$inst getName] -> copy]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} continue
            set source [source_of $iterm]
            if {$source eq "" || [string match "port *" $source]} continue
            if {![regexp {^u_copy(\d+)/(.*)$} [$source getName] -> driver local] || ![is_register $source]} continue
            dict set reads $local $copy $driver 1
            if {![in_region $source copy$driver]} { dict set strays [$source getName] 1 }
        }
    }
    set voted 0
    set faults 0
    dict for {local copies} $reads {
        set crossing 0
        dict for {copy drivers} $copies {
            if {[llength [lsearch -all -not -exact [dict keys $drivers] $copy]]} { set crossing 1 }
        }
        if {!$crossing} continue
        incr voted
        for {set copy 0} {$copy < $copy_count} {incr copy} {
            set drivers [expr {[dict exists $copies $copy] ? [lsort [dict keys [dict get $copies $copy]]] : {}}]
            if {$drivers ne {0 1 2}} {
                if {[incr faults] <= 10} { fail "copy $copy votes $local from copies [join $drivers {, }]" }
            }
        }
    }
    if {$voted == 0} { fail "no register is read across copies" }
    if {!$faults && $voted} { pass "$voted voted registers, each read by every copy from all three copies" }
    if {[info exists strays]} {
        fail "[dict size $strays] voted registers lie outside their copy's region, such as [lindex [dict keys $strays] 0]"
    } elseif {$voted && [llength [$block getRegions]]} {
        pass "every voted register in its own copy's region"
    }

    # SHARED NEXT-STATE LOGIC
    # Each copy's D and clock gate enable logic belongs to that copy, apart from the voters' reads.
    report_shared copy [unit_registers]
} else {
    # SET PINS
    # Slice k of every command, weight and configuration pin of every partition comes from a register
    # of set k, and the three slices of one bit come from three different registers.
    proc set_by_name {name} {
        for {set set 0} {$set < $::set_count} {incr set} {
            foreach pattern $::set_hierarchy {
                if {[regexp [format $pattern $set] $name]} { return $set }
            }
        }
        return ""
    }
    set partition [[ord::get_db] findMaster $partition_master]
    set bus_width {}
    foreach term [$partition getMTerms] { dict incr bus_width [regsub {\[\d+\]$} [$term getName] {}] }
    set checked 0
    set faults 0
    foreach {name column row orientation} $partition_places {
        set sources {}
        foreach iterm [[$block findInst $name] getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^((cmd|wgt|cfg)_[a-z_]+)\[(\d+)\]$} $pin -> base prefix bit]} continue
            set slice_width [expr {[dict get $bus_width $base] / $set_count}]
            set set [expr {$bit / $slice_width}]
            set field_bit "$base\[[expr {$bit % $slice_width}]\]"
            set source [source_of $iterm]
            incr checked
            if {$source eq "" || [string match "port *" $source]} {
                if {[incr faults] <= 10} { fail "$name/$pin is driven by [expr {$source eq {} ? {nothing} : $source}]" }
                continue
            }
            set source_name [$source getName]
            dict set sources $field_bit $set $source_name
            if {![is_register $source]} {
                if {[incr faults] <= 10} { fail "$name/$pin comes from the gate $source_name, not a register" }
            } elseif {[set_by_name $source_name] ne $set} {
                if {[incr faults] <= 10} { fail "$name/$pin of set $set comes from $source_name" }
            } elseif {![in_region $source set$set]} {
                if {[incr faults] <= 10} { fail "$source_name, driving $name/$pin, lies outside region set$set" }
            }
        }
        dict for {field_bit slices} $sources {
            if {[llength [lsort -unique [dict values $slices]]] != $set_count} {
                if {[incr faults] <= 10} { fail "$name/$field_bit has [llength [lsort -unique [dict values $slices]]] distinct drivers over $set_count slices" }
            }
        }
    }
    if {$checked == 0} { fail "no set pins found" }
    if {!$faults && $checked} { pass "$checked set pins of [expr {[llength $partition_places] / 4}] partitions, each from a register of its own set, three distinct registers a bit" }

    # COPY VOTERS
    # Copy k of a voted group steps from its own vote, so the input cone of each of its registers
    # reaches the same register in all three copies, and each of those lies in its own copy's
    # region. A gate of those cones that reads a copy register and serves two copies is a shared
    # voter or next-state gate, which one upset can carry into several copies.
    proc input_cone {iterm} {
        set registers {}
        set gates {}
        set stack [list [$iterm getNet]]
        set seen {}
        while {[llength $stack]} {
            set net [lindex $stack end]
            set stack [lreplace $stack end end]
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[is_register $inst]} {
                lappend registers $inst
                continue
            }
            lappend gates $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend stack [$input getNet] }
            }
        }
        list $registers $gates
    }

    # Copies are given as copy, register name within the copy, and cell.
    proc copy_votes {group copies region_prefix} {
        set copy_of {}
        dict for {copy registers} $copies {
            dict for {local inst} $registers { dict set copy_of $inst [list $copy $local] }
        }
        set voted 0
        set faults 0
        set strays 0
        set served {}
        dict for {copy registers} $copies {
            dict for {local inst} $registers {
                lassign [input_cone [$inst findITerm D]] sources gates
                lappend gates {*}[enable_cells $inst]
                set drivers {}
                foreach source $sources {
                    if {[dict exists $copy_of $source] && [lindex [dict get $copy_of $source] 1] eq $local} { lappend drivers [lindex [dict get $copy_of $source] 0] }
                }
                set drivers [lsort -unique $drivers]
                incr voted
                if {$drivers ne {0 1 2} && [incr faults] <= 10} { fail "$group copy $copy votes $local from copies [join $drivers {, }]" }
                if {![in_region $inst $region_prefix$copy] && [incr strays] <= 5} { fail "[$inst getName] lies outside region $region_prefix$copy" }
                foreach gate $gates { dict set served $gate $copy 1 }
            }
        }
        if {$voted == 0} { fail "no $group register found" }
        if {$voted && !$faults} { pass "$voted $group registers, each voted from all three copies" }
        if {$voted && !$strays && [llength [$::block getRegions]]} { pass "every $group register in its own copy's region" }

        # A buffer of one copy's register may serve every copy's voter, since an upset there is one
        # copy's. A gate that combines two copies and serves two copies is a shared vote.
        set shared {}
        dict for {gate users} $served {
            if {[dict size $users] < 2} continue
            set read {}
            foreach input [$gate getITerms] {
                if {![$input isInputSignal]} continue
                foreach source [lindex [input_cone $input] 0] {
                    if {[dict exists $copy_of $source]} { dict set read [lindex [dict get $copy_of $source] 0] 1 }
                }
            }
            if {[dict size $read] >= 2} { dict set shared [$gate getName] 1 }
        }
        if {[dict size $shared]} {
            fail "[dict size $shared] gates that combine two $group copies serve two or three copies, such as [lindex [lsort [dict keys $shared]] 0]"
        } elseif {$voted} {
            pass "no gate that combines two $group copies serves two copies"
        }
    }

    # RESULT COPY VOTERS
    # Copy k of the result FIFO's control state stands in a region of its own beside the FIFO.
    set copy_pattern [string map {%d {(\d+)}} $result_copy_pattern](.*)$
    set copies {}
    foreach inst [$block getInsts] {
        if {[is_register $inst] && [regexp $copy_pattern [$inst getName] -> copy local]} { dict set copies $copy $local $inst }
    }
    copy_votes "result control" $copies result

    # Nearest registers of two copies, on a placed design.
    if {[dict size $copies] == $set_count && [[lindex [dict values [dict get $copies 0]] 0] isPlaced]} {
        for {set copy 1} {$copy < $set_count} {incr copy} {
            for {set other 0} {$other < $copy} {incr other} {
                set gap 1e12
                foreach a [dict values [dict get $copies $copy]] {
                    foreach b [dict values [dict get $copies $other]] {
                        set box_a [$a getBBox]
                        set box_b [$b getBBox]
                        set dx [expr {max(0, max([$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax]))}]
                        set dy [expr {max(0, max([$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax]))}]
                        set gap [expr {min($gap, hypot($dx, $dy))}]
                    }
                }
                set gap [expr {$gap / [$block getDefUnits]}]
                set text "result copies $other and $copy: nearest registers [format %.2f $gap] um apart"
                if {$gap < $separation_height} { fail $text } else { pass $text }
            }
        }
    }

    # IRQ_EN BIT 5
    # No bench case upsets a copy of IRQ_EN bit 5, so this check alone holds each set's copy to a
    # vote of its own. The copies are the registers that both the register file's read data bit 5
    # and its interrupt term read, and that read two others of them at their own D pins, through the
    # reload mux and their vote. A copy's voter is the first gate from its D pin that combines two
    # copies. Each copy goes to the set that the floorplan gives its name.
    set read_data_pattern {^u_reg_file\.response_rdata\\?\[5\\?\]}
    set interrupt_pattern {^u_reg_file\.irq_core}
    set terms {}
    foreach inst [$block getInsts] {
        if {![is_register $inst]} continue
        foreach {term pattern} [list read $read_data_pattern interrupt $interrupt_pattern] {
            if {[regexp $pattern [$inst getName]]} { dict lappend terms $term $inst }
        }
    }
    set candidates {}
    foreach term {read interrupt} {
        if {![dict exists $terms $term] || [llength [dict get $terms $term]] != 1} {
            fail "IRQ_EN bit 5: [expr {[dict exists $terms $term] ? [llength [dict get $terms $term]] : 0}] registers match the $term term"
            continue
        }
        foreach source [lsort -unique [lindex [input_cone [[lindex [dict get $terms $term] 0] findITerm D]] 0]] { dict incr candidates $source }
    }
    set shared_reads [dict keys [dict filter $candidates value 2]]
    set enable_copies {}
    foreach inst $shared_reads {
        set others 0
        foreach source [lindex [input_cone [$inst findITerm D]] 0] {
            if {$source ne $inst && $source in $shared_reads} { incr others }
        }
        if {$others >= 2} { lappend enable_copies $inst }
    }
    set copies {}
    set unassigned 0
    foreach inst $enable_copies {
        set set [set_by_name [$inst getName]]
        if {$set eq "" || [dict exists $copies $set]} {
            incr unassigned
            fail "IRQ_EN bit 5: copy [$inst getName] belongs to no set of its own"
            continue
        }
        dict set copies $set log_enable $inst
    }
    set names [join [lmap inst $enable_copies {$inst getName}] {, }]
    if {[llength $enable_copies] < $set_count} {
        fail "IRQ_EN bit 5: [llength $enable_copies] copies found ($names), $set_count expected"
    } elseif {!$unassigned} {
        pass "IRQ_EN bit 5: $set_count copies read by the read data and the interrupt term ($names)"
    }

    proc first_voter {iterm copies} {
        set queue [list [$iterm getNet]]
        set seen {}
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[[$inst getMaster] isBlock] || [is_register $inst]} continue
            set read 0
            foreach input [$inst getITerms] {
                if {![$input isInputSignal]} continue
                foreach source [lindex [input_cone $input] 0] {
                    if {$source in $copies} {
                        incr read
                        break
                    }
                }
            }
            if {$read >= 2} { return $inst }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend queue [$input getNet] }
            }
        }
        return ""
    }
    if {[llength $enable_copies] >= 2} {
        set voters {}
        foreach inst $enable_copies {
            set voter [first_voter [$inst findITerm D] $enable_copies]
            if {$voter eq ""} {
                fail "IRQ_EN bit 5: no voter found ahead of [$inst getName]"
                continue
            }
            dict lappend voters $voter [$inst getName]
        }
        set text "IRQ_EN bit 5: [dict size $voters] distinct voters, [join [lmap {voter users} $voters {format {%s for %s} [$voter getName] [join $users {, }]}] {; }]"
        if {[dict size $voters] < $set_count} { fail $text } else { pass $text }
    }
    copy_votes "IRQ_EN bit 5" $copies set

    # SET ENABLES
    # A cell of one set's own logic in the enable of a gate that clocks another set's registers is a
    # compare or OR shared between sets. The common part's register writes and the voted busy flag
    # serve every set and are left to the gates' test below.
    set crossings 0
    set set_gates 0
    foreach gate [$block getInsts] {
        if {![is_clock_gate $gate]} continue
        set clocked {}
        foreach sink [gate_sinks $gate] {
            set unit [unit_of [$sink getName]]
            if {$unit ne ""} { dict set clocked $unit 1 }
        }
        if {![dict size $clocked]} continue
        incr set_gates
        set foreign {}
        foreach cell [lindex [logic_cone [$gate findITerm GATE]] 1] {
            set unit [unit_of [$cell getName]]
            if {$unit ne "" && ![dict exists $clocked $unit]} { dict lappend foreign $unit [$cell getName] }
        }
        dict for {unit cells} $foreign {
            if {[incr crossings] <= 10} {
                fail "clock gate [$gate getName] of set [join [dict keys $clocked] {, }] has [llength $cells] cells of set $unit in its enable, such as [lindex [lsort $cells] 0]"
            }
        }
    }
    if {!$crossings} { pass "$set_gates clock gates of the sets, none with another set's logic in its enable" }

    # LOG REGIONS
    # Every cell of the log of set k lies in the region that the floorplan gives its name: band k
    # for the sequencer compares, result copy k for the control compares, and box log<k> for the rest.
    if {[llength [$block getRegions]]} {
        proc log_region {name} {
            for {set set 0} {$set < $::set_count} {incr set} {
                if {![regexp [format $::log_pattern $set] $name]} continue
                if {[regexp [format $::log_compare_pattern $set] $name]} { return [list $set result$set] }
                if {[set_by_name $name] eq $set} { return [list $set set$set] }
                return [list $set log$set]
            }
            return ""
        }
        set log_cells {}
        set log_faults 0
        foreach inst [$block getInsts] {
            set found [log_region [$inst getName]]
            if {$found eq ""} continue
            lassign $found set region
            dict incr log_cells $set
            set box [$inst getBBox]
            set within 0
            foreach boundary [[$block findRegion $region] getBoundaries] {
                if {[$box xMin] >= [$boundary xMin] && [$box yMin] >= [$boundary yMin] && [$box xMax] <= [$boundary xMax] && [$box yMax] <= [$boundary yMax]} { set within 1 }
            }
            if {![in_region $inst $region] || !$within} {
                set units [$block getDefUnits]
                if {[incr log_faults] <= 10} {
                    fail "log of set $set: [$inst getName] of region $region lies outside it, at [format {%.2f, %.2f} [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]] um"
                }
            }
        }
        for {set set 0} {$set < $set_count} {incr set} {
            if {![dict exists $log_cells $set]} { fail "log of set $set: no cell found" }
        }
        if {!$log_faults && [dict size $log_cells] == $set_count} {
            pass "log cells in the regions that their names give ([join [lmap {set count} $log_cells {format {set %d %d} $set $count}] {, }])"
        }
    }
}

# CLOCK GATES
# Every gate clocks registers of one copy or set at most, through the tree's buffers and the gates
# behind it, and takes scan_en at its test input. Before the clock tree, a top gate whose enable
# belongs to no set may still clock several sets, because the clock tree step gives each set a copy
# of the gate.
set tree [has_clock_tree]

# Synthesis ties the test input of an inferred gate low and the scan swap joins it to scan_en, so the
# test inputs are checked only once the design has scan flops.
set scanned 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set scanned 1
        break
    }
}
set gate_count 0
set own_unit 0
set deferred {}
set gate_faults 0
set scan_faults 0
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    incr gate_count
    set name [$inst getName]
    set source [expr {$scanned ? [scan_source [$inst findITerm SCE]] : "port scan_en"}]
    if {$source ne "port scan_en" && [incr scan_faults] <= 10} { fail "clock gate $name takes its test input from $source, not scan_en" }
    set units {}
    foreach sink [gate_sinks $inst] {
        set unit [unit_of [$sink getName]]
        if {$unit ne ""} { dict incr units $unit }
    }
    if {[dict size $units] == 1} { incr own_unit }
    if {[dict size $units] < 2} continue
    if {[info exists partition_places] && !$tree && ![llength [enable_units $inst]]} {
        lappend deferred $name
        continue
    }
    set counts [join [lmap unit [lsort [dict keys $units]] {format "%d of %s %d" [dict get $units $unit] $unit_kind $unit}] {, }]
    if {[incr gate_faults] <= 10} { fail "clock gate $name clocks registers of two or more [plural $unit_kind] ($counts)" }
}
if {!$gate_count} {
    puts "no clock gates"
} elseif {!$gate_faults} {
    pass "$gate_count clock gates: $own_unit clock one $unit_kind each, [expr {$gate_count - $own_unit - [llength $deferred]}] only the common part"
}
if {$gate_count && !$scanned} {
    puts "clock gate test inputs not checked: no scan flops before the scan swap"
} elseif {$gate_count && !$scan_faults} {
    pass "$gate_count clock gates take scan_en at their test input"
}
if {[llength $deferred]} {
    puts "[llength $deferred] gates with a common enable clock several sets until the clock tree step copies them, such as [lindex $deferred 0]"
}

puts "set check: $failures failures"
exit [expr {$failures ? 1 : 0}]
