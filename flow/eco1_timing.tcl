source [file join [file dirname [info script]] eco1_common.tcl]
open_eco1 timing 12_eco1_3_route
read_released

# TIMING ROUNDS
# New paths that miss setup or hold on the extracted layout get buffers and larger cells, on new
# nets only, and the nets whose pins changed are routed again with every other wire held.
for {set round 1} {1} {incr round} {
    extracted_parasitics
    set setup [worst max]
    set hold [worst min]
    set misses [electrical_misses]
    note "timing round $round: worst setup $setup ns, worst hold $hold ns, [llength $misses] nets over a slew, load or fanout limit, [new_cell_count] cells added"
    if {($setup >= 0 && $hold >= 0 && ![llength $misses]) || $round > $timing_rounds} break
    set pins_round [net_records]
    lock_released LOCKED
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
    lock_released PLACED
    route_nets [changed_nets $pins_round] round$round $pins_round
}

save_stage 12_eco1_4_timing
close $log
