source [file join [file dirname [info script]] open.tcl]
open_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Each plain flop is replaced by the scan flop of the same drive, keeping its name, nets and region.
# The scan data pins stay open until the chains are stitched after global placement.
set swapped {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_dfrbp(q?)_(\d+)$} [[$inst getMaster] getName] -> q_only drive]} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set master [$db findMaster sg13g2_sdfrbp${q_only}_$drive]
    $inst rename $name.plain
    set scan [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $scan }
    odb::dbInst_destroy $inst
    dict incr swapped [$master getName]
}

# CLOCK GATE TEST INPUTS
# Inferred gates come with their test input tied low, so every gate is joined to scan_en here.
set rewired 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SCE]
    set old [$test getNet]
    if {$old eq $scan_enable} continue
    $test disconnect
    $test connect $scan_enable
    incr rewired
    if {$old eq "NULL" || [llength [$old getITerms]] != 1} continue
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
    }
}

# REPORT
set report [open $build_dir/scan_swap.rpt w]
dict for {master count} $swapped { puts $report "[format %-20s $master] $count" }
puts $report "clock gates on scan_en  $rewired rewired"
close $report
puts [exec cat $build_dir/scan_swap.rpt]

save_stage 2_scan_swap
