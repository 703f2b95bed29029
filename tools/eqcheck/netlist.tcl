# Copy of the placed netlist without the scan outputs, which the reference
# lacks too. The flops behind them stay, since they drive functional logic.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST_FILE)
