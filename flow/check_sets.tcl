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
}

puts "set check: $failures failures"
exit [expr {$failures ? 1 : 0}]
