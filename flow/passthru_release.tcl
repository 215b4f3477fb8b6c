# the stage flops were held through global placement, and legalization and repair may now move them slightly
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_passthru/*} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
