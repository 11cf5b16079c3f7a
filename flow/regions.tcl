# New cells from repair and the clock tree belong to no region. Each joins the region of its loads
# where they all lie in one region (ports count as the common region). Cells whose loads lie in
# several regions stay free and are placed outside the copy bands, or at the top join the region
# that the settings name.
proc assign_new_cells {} {
    set block [ord::get_db_block]
    set common [$block findGroup common]
    set free {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && ![$inst isFixed]} { lappend free $inst }
    }
    set assigned 0
    set changed 1
    while {$changed} {
        set changed 0
        set waiting {}
        foreach inst $free {
            set groups {}
            set open 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                foreach load [$net getITerms] {
                    if {$load eq $iterm} continue
                    set group [[$load getInst] getGroup]
                    if {$group eq "NULL"} { set open 1 } else { dict set groups $group 1 }
                }
                if {[llength [$net getBTerms]]} { dict set groups $common 1 }
            }
            if {[dict size $groups] == 1 && !$open} {
                [dict keys $groups] addInst $inst
                incr assigned
                set changed 1
            } elseif {[dict size $groups] <= 1} {
                lappend waiting $inst
            }
        }
        set free $waiting
    }

    # At the top every row lies in a region, so the rest join the region named in the settings.
    if {[info exists ::free_cell_region]} {
        set group [$block findGroup $::free_cell_region]
        foreach inst [$block getInsts] {
            if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && ![$inst isFixed]} {
                $group addInst $inst
                incr assigned
            }
        }
    }
    return $assigned
}
