read_db $::env(STAGE_DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# SHARED DRIVER
# Copy 0 reads one register of copy 1 that copy 2 has too. Its loads in copy 0 are moved to the
# register of copy 2, as a merged copy would leave them. The register must drive no buffer, so that
# copy 0 keeps no other way to it.
set shared ""
foreach inst [$block getInsts] {
    if {![regexp {^u_copy1/(.*)$} [$inst getName] -> local]} continue
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    set peer [$block findInst "u_copy2/$local"]
    set output [$inst findITerm Q]
    if {$peer eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads {}
    set buffered 0
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_buffer [$iterm getInst]]} { set buffered 1 }
        if {[string match u_copy0/* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] ni {SCD SCE}} { lappend loads $iterm }
    }
    if {$buffered || ![llength $loads]} continue
    set target [[$peer findITerm Q] getNet]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $target
    }
    set shared $inst
    puts "copy 0 reads $local from copy 2 in place of copy 1 at [llength $loads] pins"
    break
}
if {$shared eq ""} { error "no register of copy 1 feeds copy 0 without buffers" }

# REGISTER IN A FOREIGN REGION
# The same register of copy 1 joins the region of copy 0.
[$block findGroup copy0] addInst $shared
puts "[$shared getName] now in region [[$shared getGroup] getName]"

write_db $::env(BAD_DB)
