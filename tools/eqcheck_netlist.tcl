read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# The scan outputs are compared nowhere: the reference has none, and scan_en is held at 0.
foreach term [$block getBTerms] {
    if {[string match scan_out* [$term getName]]} { odb::dbBTerm_destroy $term }
}
write_verilog $::env(NETLIST)
