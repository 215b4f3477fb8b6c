source [file join [file dirname [info script]] scan_swap.tcl]

# the reset synchronizers' test bypass stays the kit mux that the RTL names, so that the reset cannot glitch
foreach sync {u_core_rst u_apb_rst} {
  set mux [[ord::get_db_block] findInst $sync/u_test_mux]
  if {$mux eq "NULL"} {
    error "no test bypass mux in $sync"
  }
  $mux setDoNotTouch 1
}
