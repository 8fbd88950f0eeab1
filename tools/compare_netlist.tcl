read_db $::env(COMPARE_DB)
set block [ord::get_db_block]

# The reference is written without the scan outputs, so they go here too.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(COMPARE_NETLIST)
