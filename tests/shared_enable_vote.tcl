read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# The register file's copies 1 and 2 of IRQ_EN bit 5 take the net at the D pin of copy 0, so that
# one vote and one next-state gate serve all three copies.
set copies {}
foreach inst [$block getInsts] {
    if {[regexp {^u_reg_file\.g_set\\?\[(\d)\\?\]\.log_enable_q(\$.*)?$} [$inst getName] -> set]} { dict set copies $set $inst }
}
if {[lsort [dict keys $copies]] ne {0 1 2}} { error "copies of IRQ_EN bit 5 found: [lsort [dict keys $copies]]" }

set net [[[dict get $copies 0] findITerm D] getNet]
foreach set {1 2} {
    set pin [[dict get $copies $set] findITerm D]
    $pin disconnect
    $pin connect $net
    puts "copy $set of IRQ_EN bit 5 reloads from [$net getName], the next state of copy 0"
}

write_db $::env(BAD_DB)
