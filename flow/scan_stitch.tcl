source [file join [file dirname [info script]] open.tcl]
open_stage 4_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# CLOCK DOMAINS
# The domain of a flop is the clock port behind its clock pin, through gates, buffers and inverters.
proc clock_root {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set term [$net get1stBTerm]
            return [expr {$term eq "NULL" ? "" : [$term getName]}]
        }
        set cell [$driver getInst]
        set input ""
        foreach candidate [$cell getITerms] {
            if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {CLK A}} { set input $candidate }
        }
        if {$input eq ""} { return "" }
        set iterm $input
    }
}

# FLOPS BY REGION AND DOMAIN
# Within a region and clock domain the flops are taken column by column, up one column and down the
# next. Regions follow each other from the pins northwards, each run in the opposite direction to the
# last, so the whole order is one path over the partition that changes domain as seldom as it can.
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set group [$inst getGroup]
    set region [expr {$group eq "NULL" ? "common" : [$group getName]}]
    set domain [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set column [expr {int($x / ($scan_column_width * $dbu))}]
    dict lappend flops $region [list $column $y $inst $domain]
}
set order {}
set westward 0
foreach region $scan_region_order {
    if {![dict exists $flops $region]} continue
    set domains {}
    foreach flop [dict get $flops $region] { dict lappend domains [lindex $flop 3] $flop }
    foreach domain [lsort [dict keys $domains]] {
        set columns {}
        foreach flop [dict get $domains $domain] { dict lappend columns [lindex $flop 0] $flop }
        set keys [lsort -integer [dict keys $columns]]
        if {$westward} { set keys [lreverse $keys] }
        set upward 1
        foreach key $keys {
            set column [lsort -integer -index 1 [dict get $columns $key]]
            if {!$upward} { set column [lreverse $column] }
            lappend order {*}$column
            set upward [expr {!$upward}]
        }
        set westward [expr {!$westward}]
    }
}

# CHAINS
# Equal lengths within one flop. The order gives copies 0, 1 and 2 three, three and two chains,
# and the common flops start the first chain next to copy 0.
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $scan_chain_count}]
    set members [lrange $order $start [expr {$end - 1}]]
    if {[llength $sync_first_stages]} {
        set last [[lindex $members end 2] getName]
        foreach pattern $sync_first_stages {
            if {[string match $pattern $last]} { set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]] }
        }
    }
    lappend chains $members
    set start $end
}

# STITCHING
proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $q connect $net
    }
    return $net
}
# The top's own chains follow the partitions' on the block ports.
set port_offset [expr {[info exists scan_port_offset] ? $scan_port_offset : 0}]
# The RTL ties scan_out low, and synthesis may put buffers between the tie and the port. Once the
# port leaves the net, the tie and every buffer that now drives nothing else are removed, so that the
# chain's buffer is the port's only driver.
proc remove_constant_driver {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} return
        set inst [[lindex [$net getITerms] 0] getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            return
        }
        if {![string match sg13g2_buf* $master]} return
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

set tie_master [$db findMaster $tie_high]
set latch_master [$db findMaster $lockup_latch]
set latches 0
set report [open $build_dir/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set port [expr {$chain + $port_offset}]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$port"]
        $scan_in connect $previous
    }
    set previous_domain ""
    set previous_inst ""
    set regions {}
    foreach flop $members {
        lassign $flop column y inst domain
        # A lockup latch holds the last bit of one domain for half a cycle where the chain enters another.
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set name "scan_lockup_${chain}_$latches"
            set latch [odb::dbInst_create $block $latch_master $name]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            set high [odb::dbNet_create $block ${name}_high]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            set previous [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $previous
            foreach cell [list $latch $tie] {
                $cell setLocation {*}[$previous_inst getLocation]
                $cell setPlacementStatus PLACED
                if {[$previous_inst getGroup] ne "NULL"} { [$previous_inst getGroup] addInst $cell }
            }
            incr latches
        }
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
        set previous_domain $domain
        set previous_inst $inst
        set group [$inst getGroup]
        dict incr regions [expr {$group eq "NULL" ? "common" : [$group getName]}]
    }
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        remove_constant_driver $old
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $previous
    set out_net [odb::dbNet_create $block "scan_out_$port"]
    [$buffer findITerm X] connect $out_net
    $scan_out connect $out_net
    set pin_box [$scan_out getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$block findGroup common] addInst $buffer
    puts $report "chain $port  [llength $members] flops  $regions"
}
puts $report "lockup latches  $latches"
close $report
puts [exec cat $build_dir/scan_chains.rpt]

# CONSTRAINT CHECK
# With every scan input joined, an unconstrained endpoint, a port without a delay or an unclocked
# register stops the flow. Timing is brought up first, so that notes on abstract views stay out of
# the check's output.
report_worst_slack -max
with_output_to_variable gaps { check_setup -verbose }
if {[string trim $gaps] ne ""} {
    puts $gaps
    error "the constraints leave parts of the design untimed"
}

save_stage 5_scan_stitch
