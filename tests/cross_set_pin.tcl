read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# One command pin of set 1 on the first partition is joined to the net of the same bit in set 0.
set partition [$block findInst u_part0]
set widths {}
foreach iterm [$partition getITerms] {
    if {[regexp {^(cmd_[a-z_]+)\[\d+\]$} [[$iterm getMTerm] getName] -> base]} { dict incr widths $base }
}
set base [lindex [dict keys $widths] 0]
set slice [expr {[dict get $widths $base] / 3}]
set moved [$partition findITerm "$base\[$slice\]"]
set net [[$partition findITerm "$base\[0\]"] getNet]
$moved disconnect
$moved connect $net
puts "u_part0/$base\[$slice\] of set 1 now on [$net getName], the net of set 0"

write_db $::env(BAD_DB)
