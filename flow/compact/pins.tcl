set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# the flow sources its hooks inside a proc, so what the procs below read is kept in globals
set ::die_top [expr {double([$die yMax]) / $dbu}]
set ::die_right [expr {double([$die xMax]) / $dbu}]
set street [lindex [[$block findRegion street] getBoundaries] 0]
set street_low [expr {double([$street xMin]) / $dbu}]
set street_high [expr {double([$street xMax]) / $dbu}]
set ::halo 10.0

proc macro_box {wrapper} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]u_mem\$" [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
  }
  error "no memory macro under $wrapper"
}

# rows of a channel's mouth on the die edge, between the pair's halos
proc channel_span {upper lower} {
  list [expr {[lindex [macro_box $lower] 3] + $::halo}] [expr {[lindex [macro_box $upper] 1] - $::halo}]
}

proc bus {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# pins in the given order, centred in a span on whole tracks, as far apart as the span allows
proc spread {pins edge layer low high track} {
  set count [llength $pins]
  set pitch [expr {$count > 1 ? floor(($high - $low) / ($count - 1) / $track) * $track : 0}]
  if {$count > 1 && $pitch < $track} {
    error "pins: [llength $pins] pins do not fit between $low and $high um"
  }
  set start [expr {round((($low + $high) / 2 - $pitch * ($count - 1) / 2) / $track) * $track}]
  if {$edge in {west east}} {
    set start [expr {$high - ($high - $low - $pitch * ($count - 1)) / 2}]
    set start [expr {floor($start / $track) * $track}]
    set pitch [expr {-$pitch}]
  }
  set position $start
  foreach pin $pins {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $::die_right $position] }
      south { set location [list $position 0] }
      north { set location [list $position $::die_top] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  puts [format "pins: %d on the %s edge from %.2f um, %.2f um apart" $count $edge $start [expr {abs($pitch)}]]
}

# pass-through bits cross the street straight, pt_i_* on the north edge above pt_o_* on the south edge, one
# Metal2 track apart
set track 0.48
set bits valid
for {set bit 0} {$bit < [llength [get_ports {pt_i_data[*]}]]} {incr bit} {
  lappend bits "data\[$bit\]"
}
set x [expr {ceil((($street_low + $street_high) / 2 - [llength $bits] * $track / 2) / $track) * $track}]
foreach bit $bits {
  place_pin -pin_name pt_i_$bit -layer Metal2 -location [list $x $::die_top] -force_to_die_boundary
  place_pin -pin_name pt_o_$bit -layer Metal2 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $track}]
}

# west edge: the stream into the lookup channel's mouth, the clock and reset at the middle of the middle
# channel's, the time of day into checker bank 0's
lassign [channel_span u_lookup_way0 u_lookup_way1] low high
spread [concat ts_valid ts_ready ts_sop ts_eop [bus ts_tag 3 0] [bus ts_data 63 0]] west Metal3 $low $high 0.42
lassign [channel_span u_section_ram2 u_section_ram3] low high
set middle [expr {($low + $high) / 2}]
spread {clk rst_n} west Metal3 [expr {$middle - 5}] [expr {$middle + 5}] 0.42
lassign [channel_span u_check_bank0_lo u_check_bank0_hi] low high
spread [bus tod_time 63 0] west Metal3 $low $high 0.42

# east edge: events from the mouth of the north channel, where the event queue settles
lassign [channel_span u_section_ram0 u_section_ram1] low high
spread [concat evt_valid evt_ready [bus evt_data 63 0]] east Metal3 $low $high 0.42

# south edge, in the band: test pins west of the street, the APB side east of it
set band_low [expr {[lindex [macro_box u_check_bank0_hi] 2] + 2 * $::halo}]
set band_high [expr {[lindex [macro_box u_check_bank1_hi] 0] - 2 * $::halo}]
set test {test_mode scan_en}
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
  lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread $test south Metal2 $band_low [expr {$street_low - 2 * $::halo}] 0.48
set apb [concat pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr [bus apb_paddr 11 0] \
  [bus apb_pwdata 31 0] [bus apb_prdata 31 0]]
spread $apb south Metal2 [expr {$street_high + 2 * $::halo}] $band_high 0.48

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "pins: $unplaced signal pins left unplaced"
}
