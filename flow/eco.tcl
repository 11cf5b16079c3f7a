source [file join [file dirname [info script]] open.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/regions.tcl
open_scenes [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "10_finish"}]
set_routing_layers -signal $route_layers -clock $trunk_layers
set_placement_padding -masters $padded_masters -left 1 -right 1
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# PARASITICS
# A sign-off run's own files where ECO_SPEF_DIR names their folder (one SPEF a corner, named after
# the corner of the libraries, such as slow_1p08V_125C.spef), else a fresh extraction with the kit's
# via resistance, its capacitance scaled for each corner.
foreach {layer ohms} $cut_resistance { [$tech findLayer $layer] setResistance $ohms }
proc read_parasitics {{fresh 0}} {
    if {!$fresh && [info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
        # Every scene of a corner, in both modes, takes that corner's file.
        foreach scene [sta::scenes] {
            set scene_name [$scene name]
            foreach corner $::timing_corners {
                if {![string match *$corner $scene_name]} continue
                regexp {(slow|typ|fast)_\S+$} [file rootname [file tail [lindex $::corner_libs($corner) 0]]] name
                read_spef -corner $scene_name $::env(ECO_SPEF_DIR)/$name.spef
            }
        }
    } else {
        extract_parasitics -ext_model_file $::extraction_rules
        write_spef $::build_dir/eco.spef
        set input [open $::build_dir/eco.spef]
        set nominal [read $input]
        close $input
        set written {}
        foreach scene [sta::scenes] {
            set scene_name [$scene name]
            foreach corner $::timing_corners {
                if {![string match *$corner $scene_name]} continue
                set scaled $::build_dir/eco_$corner.spef
                if {![dict exists $written $corner]} {
                    dict set written $corner 1
                    set output [open $scaled w]
                    puts -nonewline $output [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT [dict get $::capacitance_scale $corner] PF"]
                    close $output
                }
                read_spef -corner $scene_name $scaled
            }
        }
    }
}
read_parasitics
report_scenes before

# RESULT STREAM HOLD
# The neighbours may be built to release 1.0's fast latency of 2.213 ns, later than this tree's own
# mean arrival at the fast corner, which the constraints take for them. The repairs here hold the
# result outputs that much later than the constraints ask.
if {[info exists result_hold_lead]} {
    set_mode func
    set_output_delay {*}[at_mean_arrival $main_clock] -min [expr {-$result_hold_lead}] [get_ports $result_hold_ports]
    report_scenes "result hold"
}

# WHAT FAILS
# Setup and hold below the ECO's margins in any scene, and slew, load or fanout over their limits.
proc failing {} {
    set found {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        if {[worst_slack -max -scene $name] < $::eco_setup_margin} { dict set found setup 1 }
        if {[worst_slack -min -scene $name] < $::eco_hold_margin} { dict set found hold 1 }
    }
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    if {[string match *VIOLATED* $limits]} { dict set found limits 1 }
    return [dict keys $found]
}
set repairs [failing]

# ONE-DRIVE STAGES
# The kit has its complex gates (a221oi, nand4 and the like) in one drive only, so sizing cannot
# speed one that drives a long wire. On a path still under the setup margin after the repair, each
# such cell whose output edge is slower than eco_stage_slew gets a buffer beside it that takes the
# wire to its one load.
set eco_stage_slew 0.8
set eco_stage_buffer sg13g2_buf_4
proc buffer_one_drive_stages {} {
    set found {}
    foreach scene [sta::scenes] {
        foreach end [find_timing_paths -path_delay max -scenes [$scene name] -group_path_count 20 -slack_max $::eco_setup_margin -sort_by_slack] {
            foreach pin [[$end path] pins] {
                if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < $::eco_stage_slew} continue
                set master [get_property [get_cells -of_objects $pin] ref_name]
                set stronger [regsub {_1$} $master _2]
                if {[regexp {^sg13g2_(buf|inv|dlygate|s?df|dl)} $master] || $stronger eq $master || [[ord::get_db] findMaster $stronger] ne "NULL"} continue
                set db_pin [sta::sta_to_db_pin $pin]
                set net [$db_pin getNet]
                set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]} }]
                if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
                set box [$db_pin getBBox]
                set dbu [$::block getDefUnits]
                dict set found [$net getName] [list $master $loads [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            }
        }
    }
    dict for {net entry} $found {
        lassign $entry master loads x y
        insert_buffer -net $net -load_pins $loads -buffer_cell $::eco_stage_buffer -buffer_name eco_stage -net_name eco_stage -location [list $x $y]
    }
    puts "eco: [dict size $found] one-drive stages buffered on late paths ([join [lsort -unique [lmap entry [dict values $found] {lindex $entry 0}]] {, }])"
}

# SIGN-OFF ANTENNAS
# Sign-off's antenna check flags nets into the partitions' input pins that the router's own check
# passes. Each pin that its report (ECO_ANTENNA_REPORT) marks gets a diode in the row nearest to
# it, in the region that holds that spot.
proc nearest_row_spot {x y} {
    set best {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x >= [$box xMax]} continue
        set distance [expr {abs($y - ([$box yMin] + [$box yMax]) / 2)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set site [[$row getSite] getWidth]
            set best [list $distance [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}] [$box yMin]]
        }
    }
    if {$best eq ""} { error "eco: no row reaches x = $x" }
    lrange $best 1 2
}
proc region_at {x y} {
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [$::block findGroup [$region getName]]
            }
        }
    }
    return NULL
}
set flagged {}
if {[info exists ::env(ECO_ANTENNA_REPORT)] && $::env(ECO_ANTENNA_REPORT) ne ""} {
    set report [open $::env(ECO_ANTENNA_REPORT)]
    foreach line [split [read $report] \n] {
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} { set current [string map {\\ {}} $pin] }
        if {[string match *VIOLATED* $line] && [info exists current]} { dict set flagged $current 1 }
    }
    close $report
}
set diode_master [[ord::get_db] findMaster $antenna_diode]
foreach mterm [$diode_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { set diode_pin [$mterm getName] }
}
set diode_nets {}
set new_cells {}
set diodes 0
foreach inst [$block getInsts] {
    if {[regexp {^eco_diode_(\d+)$} [$inst getName] -> number]} { set diodes [expr {max($diodes, $number)}] }
}
foreach pin [dict keys $flagged] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "eco: no instance for the flagged pin $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    set net [$iterm getNet]

    # A small clock leaf under a long trunk wire takes the next drive up, whose larger gate meets
    # the ratio. A diode there took the trunk off its layers again in every round.
    if {[regexp {^sg13g2_(buf|inv)_([12])$} [[$inst getMaster] getName] -> kind drive]
        && [string match clkbuf* [$inst getName]]} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_[expr {$drive * 2}]]
        dict set diode_nets [$net getName] $net
        dict set new_cells [$inst getName] 1
        continue
    }
    set diode [odb::dbInst_create $block $diode_master eco_diode_[incr diodes]]
    [$diode findITerm $diode_pin] connect $net
    set box [$iterm getBBox]
    lassign [nearest_row_spot [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    set group [region_at $x $y]
    if {$group ne "NULL"} { $group addInst $diode }
    dict set diode_nets [$net getName] $net
    dict set new_cells [$diode getName] 1
}
if {[dict size $flagged]} { lappend repairs antennas }

# RESULT STREAM CLOCK
# The result stream's branches are trimmed into their window on the routed arrivals.
set trim_plan {}
if {[info exists result_clock_window]} {
    source $flow_dir/clock_trim.tcl
    trim_report before
    set trim_plan [trim_plan]
    set result_routed $trim_routed
    if {$trim_stuck} { puts "eco: $trim_stuck result branches late behind a shared driver, left as they are" }
    if {[llength $trim_plan]} { lappend repairs clock }
}

# PARTITION CLOCK ENTRIES
# The partitions' mean is set again against the top's own sinks on the routed arrivals.
set entry_change 0
if {[info exists partition_master]} {
    source $flow_dir/entry_trim.tcl
    set entry_change [entry_plan]
    if {$entry_change && "clock" ni $repairs} { lappend repairs clock }
}

# TOP SINK CLOCK
# Branches of the top's own sinks that lie outside a window of top_trim_span around their middle are
# trimmed on the routed arrivals, so that the entries can centre the partitions' mean on all of them.
# The window follows the middle rather than the latest sink, so that one late branch does not draw
# every other up behind it.
set top_plan {}
if {[info exists top_trim_span] && [info exists partition_master]} {
    set top_pins [entry_top_sinks]
    set times [dict values [trim_arrivals $top_pins]]
    set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    set top_set [dict create sinks $top_pins window [list [expr {$middle - $top_trim_span / 2}] [expr {$middle + $top_trim_span / 2}]] \
        margins $top_trim_margins label "top sinks"]
    set trim_set $top_set
    trim_report before
    set top_plan [trim_plan]
    set top_routed $trim_routed
    unset trim_set
    if {[llength $top_plan] && "clock" ni $repairs} { lappend repairs clock }
}

# SCAN ORDER
# A synchronizer's first stage must feed nothing but its second stage. Where a chain's run in one
# clock domain ends on first stages, so that a lockup latch or the chain's output buffer reads the
# last, the nearest flop before them that is no first stage moves to the end of the run.
proc first_stage {inst} {
    foreach pattern $::sync_first_stages { if {[string match $pattern [$inst getName]]} { return 1 } }
    return 0
}
proc scan_reader {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match scan_lockup_* $name] && $pin eq "D") || ([string match scan_out_buffer_* $name] && $pin eq "A")} { return $iterm }
    }
    return ""
}
proc scan_before {inst} {
    set driver [[[$inst findITerm SCD] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q" || [[$driver getInst] findITerm SCD] eq "NULL"} {
        error "eco: [$inst getName] stands at the start of its scan run"
    }
    return [$driver getInst]
}
set scan_moves {}
if {[info exists sync_first_stages]} {
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || ![first_stage $inst]} continue
        set reader [scan_reader $inst]
        if {$reader eq ""} continue
        set after $inst
        set before [scan_before $inst]
        while {[first_stage $before]} {
            set after $before
            set before [scan_before $before]
        }
        lappend scan_moves [list $before $after $inst $reader]
    }
}
if {[llength $scan_moves]} { lappend repairs scan }

puts "eco: [dict size $flagged] pins flagged by the antenna report"
puts "eco: repairs for [expr {[llength $repairs] ? [join $repairs {, }] : {nothing}}]"

if {[llength $repairs]} {
    # NETLIST EDITS
    # Every cell standing now is locked, so that only new and resized cells move. The nets whose
    # pins change lose their wires and are routed again.
    remove_fillers
    proc pin_record {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
        }
        return [lsort $pins]
    }
    # Kept by name, since a trim may take out a cell that stands now.
    set standing {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend standing [$inst getName]
        }
    }
    set pins_before {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} { dict set pins_before [$net getName] [pin_record $net] }
    }
    global_route -start_incremental
    foreach net [dict values $diode_nets] { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
    tool_hook repair
    foreach move $scan_moves {
        lassign $move flop after last reader
        set earlier [[$flop findITerm SCD] getNet]
        set flop_out [[$flop findITerm Q] getNet]
        set last_out [[$last findITerm Q] getNet]
        [$flop findITerm SCD] disconnect
        [$after findITerm SCD] disconnect
        [$after findITerm SCD] connect $earlier
        [$flop findITerm SCD] connect $last_out
        $reader disconnect
        $reader connect $flop_out
        puts "eco: scan order [$flop getName] moved after [$last getName] to end its run"
    }
    if {"clock" in $repairs} {
        if {$entry_change && [trim_entries]} { puts "eco: partition clock entries changed, [rule_new_trunks] new trunk nets" }
        if {[llength $trim_plan]} {
            set trim_routed $result_routed
            puts "eco: clock trim changed [trim_result_clock $trim_plan] cells"
        }
        if {[llength $top_plan]} {
            set trim_set $top_set
            set trim_routed $top_routed
            puts "eco: clock trim changed [trim_result_clock $top_plan] cells"
            unset trim_set
        }
        reread_parasitics
        foreach repair [failing] { if {$repair ni $repairs} { lappend repairs $repair } }
    }
    if {"limits" in $repairs} { repair_design }
    # On the routed layout the setup repair sizes cells and swaps pins, and moves and adds none
    # (tools hook), since new buffers in a full area are legalized far from their nets.
    if {"setup" in $repairs} {
        tool_hook eco_setup_repair
        buffer_one_drive_stages
    }
    # Hold repair keeps the setup margin too, so that delay cells for shift-mode hold do not take a
    # functional path through the same pin below it.
    if {"hold" in $repairs} { repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin }
    puts "regions: [assign_new_cells] new cells joined a region"
    detailed_placement
    foreach name $standing {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
    }

    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [pin_record $net]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr changed
    }
    puts "eco: $changed nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
}

# ANTENNAS
# Nets routed again can break the antenna rules anew.
set antennas [check_antennas]
if {$antennas > 0} {
    unset_dont_use $antenna_diode
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $build_dir/eco_antenna.rpt]
}

# TRUNK LAYERS
# A trunk net that got a diode above is routed again, and the router may leave it off its layers.
tool_hook trunk_reroute
set antennas [check_antennas -report_file $build_dir/eco_antenna.rpt]
puts "antennas: $antennas violations"

# FILL AND VIEWS
if {[llength $repairs]} {
    filler_placement $fill_cells
    global_connect
}
check_placement
save_stage 11_eco
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v

# REPORTS
# final.spef is nominal. The report reads a fresh extraction scaled for each corner, as the repair did.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_parasitics 1
report_scenes after
if {[info exists result_clock_window]} { trim_report after }
if {[llength $top_plan]} {
    set trim_set $top_set
    trim_report after
    unset trim_set
}
set timing $build_dir/eco_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end > $timing
report_checks -path_delay min -group_path_count 10 -format end >> $timing
