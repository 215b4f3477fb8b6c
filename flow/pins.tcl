set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set street [lindex [[$block findRegion street] getBoundaries] 0]
set street_low [expr {double([$street xMin]) / $dbu}]
set street_high [expr {double([$street xMax]) / $dbu}]

# pass-through bits cross the street straight, pt_i_* on the north edge above pt_o_* on the south edge,
# one Metal2 track apart
set track 0.48
set bits valid
for {set bit 0} {$bit < [llength [get_ports {pt_i_data[*]}]]} {incr bit} {
  lappend bits "data\[$bit\]"
}
set x [expr {ceil((($street_low + $street_high) / 2 - [llength $bits] * $track / 2) / $track) * $track}]
foreach bit $bits {
  place_pin -pin_name pt_i_$bit -layer Metal2 -location [list $x $die_top] -force_to_die_boundary
  place_pin -pin_name pt_o_$bit -layer Metal2 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $track}]
}

# south edge clear of the memories: test ports west of the section pair, apb at the south-east end
proc macro_box {wrapper} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]u_mem\$" [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
  }
  error "no memory macro under $wrapper"
}
set test_low [expr {[lindex [macro_box u_check_bank1_hi] 1] + 20}]
set test_high [expr {[lindex [macro_box u_section_ram2] 0] - 20}]
set apb_low [expr {[lindex [macro_box u_section_ram3] 1] + 20}]
set apb_high [expr {$die_right - 20}]

set_io_pin_constraint -region left:* -pin_names {clk rst_n ts_* tod_time*}
set_io_pin_constraint -region right:* -pin_names {evt_*}
set_io_pin_constraint -region bottom:$apb_low-$apb_high -pin_names {pclk presetn apb_*}
set_io_pin_constraint -region bottom:$test_low-$test_high -pin_names {test_mode scan_en scan_in* scan_out*}
