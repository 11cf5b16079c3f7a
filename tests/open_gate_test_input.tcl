read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# The gate's test input leaves scan_en and is tied low, as synthesis leaves an inferred gate.
set gate [$block findInst $::env(GATE)]
if {$gate eq "NULL"} { error "no gate $::env(GATE)" }
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] [$gate getName]_test_tie]
set low [odb::dbNet_create $block [$gate getName]_test_low]
[$tie findITerm L_LO] connect $low
set test [$gate findITerm SCE]
$test disconnect
$test connect $low
$tie setLocation {*}[$gate getLocation]
$tie setPlacementStatus PLACED
puts "tied the test input of [$gate getName] low"

write_db $::env(BAD_DB)
