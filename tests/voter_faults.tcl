read_db $::env(STAGE_DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# SHARED DRIVER
# Copy 0 reads one register of copy 1 that copy 2 has too. Its loads in copy 0, past any buffers,
# are moved to the register of copy 2, as a merged copy would leave them, so that copy 0 keeps no
# other way to it. A register whose tree holds an inverter is passed over.
proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv* $master]} { return {} }
        if {[is_buffer $inst]} {
            set output [$inst findITerm X]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend loads {*}[tree_loads [$output getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}
set shared ""
foreach inst [$block getInsts] {
    if {![regexp {^u_copy1/(.*)$} [$inst getName] -> local]} continue
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    set peer [$block findInst "u_copy2/$local"]
    set output [$inst findITerm Q]
    if {$peer eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [tree_loads [$output getNet]] {
        if {[string match u_copy0/* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] ni {SCD SCE}} { lappend loads $iterm }
    }
    if {![llength $loads]} continue
    set target [[$peer findITerm Q] getNet]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $target
    }
    set shared $inst
    puts "copy 0 reads $local from copy 2 in place of copy 1 at [llength $loads] pins"
    break
}
if {$shared eq ""} { error "no register of copy 1 feeds copy 0 through buffers alone" }

# REGISTER IN A FOREIGN REGION
# The same register of copy 1 joins the region of copy 0.
[$block findGroup copy0] addInst $shared
puts "[$shared getName] now in region [[$shared getGroup] getName]"

write_db $::env(BAD_DB)
