read_db $::env(ODB)

# the RTL ties the scan outputs low and the stitched chains drive them, so they are left out of the netlist
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST)
