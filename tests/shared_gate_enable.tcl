read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# The gate of set 1 takes the enable of the same gate of set 0, so that set 0's compare serves both.
set gate [$block findInst $::env(GATE)]
set peer [$block findInst $::env(PEER)]
if {$gate eq "NULL" || $peer eq "NULL"} { error "no gate $::env(GATE) or $::env(PEER)" }
set enable [[$gate findITerm GATE] getNet]
set pin [$peer findITerm GATE]
$pin disconnect
$pin connect $enable
puts "[$peer getName] takes the enable [$enable getName] of [$gate getName]"

write_db $::env(BAD_DB)
