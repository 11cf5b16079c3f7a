read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# One register behind the gate of copy or set 1, reached through the tree's buffers, takes its clock
# from the output of the same gate of copy or set 0, so that this gate clocks both.
set gate [$block findInst $::env(GATE)]
set peer [$block findInst $::env(PEER)]
if {$gate eq "NULL" || $peer eq "NULL"} { error "no gate $::env(GATE) or $::env(PEER)" }
set target [[$gate findITerm GCLK] getNet]

set moved ""
set queue [list [[$peer findITerm GCLK] getNet]]
while {$moved eq "" && [llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            $iterm disconnect
            $iterm connect $target
            set moved $inst
            break
        }
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} { lappend queue [[$inst getFirstOutput] getNet] }
    }
}
if {$moved eq ""} { error "no register behind $::env(PEER)" }
puts "moved [$moved getName] from [$peer getName] to [$gate getName] (net [$target getName])"

write_db $::env(BAD_DB)
