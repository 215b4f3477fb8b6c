source $::env(TSA_ROOT)/flow/passthru_release.tcl

# each memory's read data register goes beside its data pin: the read path has the macro's clock-to-output
# of up to 6.8 ns and a 7.00 ns cycle, and placed with its logic a register stood up to 850 um from its pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set wrapper [string range [$macro getName] 0 end-[string length /u_mem]]
  set macro_box [$macro getBBox]
  foreach inst [$block getInsts] {
    if {[string first "$wrapper/rdata" [$inst getName]] != 0 || ![regexp {rdata\\?\[([0-9]+)} [$inst getName] -> bit]} {
      continue
    }
    set pin_box [[$macro findITerm "A_DOUT\[$bit\]"] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$pin_x - [$macro_box xMin] > [$macro_box xMax] - $pin_x} {
      set x [expr {[$macro_box xMax] + round(15 * $dbu)}]
    } else {
      set x [expr {[$macro_box xMin] - round(15 * $dbu) - [[$inst getMaster] getWidth]}]
    }
    $inst setLocation $x $pin_y
    incr moved
  }
}
puts "read data registers: $moved moved beside their memory pins"
