set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]
        && [regexp "(^|\[./\])${wrapper}\[./\]u_mem\$" [$inst getName]]} {
      return $inst
    }
  }
  error "no memory macro under $wrapper"
}

proc macro_width {wrapper} {
  expr {double([[[find_macro $wrapper] getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc on_sites {x} {
  expr {round($x / 0.48) * 0.48}
}

# a pair stands rotated with its pins facing each other across the channel
proc place_pair {west east x y channel} {
  set x [on_sites $x]
  place_macro -macro_name [[find_macro $west] getName] -location [list $x $y] -orientation R90
  set x [on_sites [expr {$x + [macro_width $west] + $channel}]]
  place_macro -macro_name [[find_macro $east] getName] -location [list $x $y] -orientation R270
  [find_macro $west] setPlacementStatus FIRM
  [find_macro $east] setPlacementStatus FIRM
  expr {$x + [macro_width $east]}
}

# rows along the north and south core edges
set channel 160.0
set street 130.0
set macro_height [expr {double([[[find_macro u_lookup_way0] getMaster] getWidth]) / $dbu}]
set north_y [expr {$core_ury - $macro_height}]
set south_y $core_lly
set lookup [expr {[macro_width u_lookup_way0] + [macro_width u_lookup_way1] + $channel}]
set pcr [expr {[macro_width u_pcr_state] + [macro_width u_pcr_hist] + $channel}]
set check [expr {[macro_width u_check_bank0_lo] + [macro_width u_check_bank0_hi] + $channel}]
set section [expr {[macro_width u_section_ram0] + [macro_width u_section_ram1] + $channel}]

# the spare width splits evenly into the west end, the gap between checker and section pairs, and the east end
set spare [expr {($core_urx - $core_llx - $lookup - $street - $check - $section) / 3.0}]
set street_x [expr {$core_llx + $spare + $lookup}]
set lookup_end [place_pair u_lookup_way0 u_lookup_way1 [expr {$street_x - $lookup}] $north_y $channel]
set pcr_end [place_pair u_pcr_state u_pcr_hist [expr {$street_x - $pcr}] $south_y $channel]
set check_x [on_sites [expr {max($lookup_end, $pcr_end) + $street}]]
set check_end [place_pair u_check_bank0_lo u_check_bank0_hi $check_x $north_y $channel]
place_pair u_check_bank1_lo u_check_bank1_hi $check_x $south_y $channel
set section_x [expr {$check_end + $spare}]
place_pair u_section_ram0 u_section_ram1 $section_x $north_y $channel
place_pair u_section_ram2 u_section_ram3 $section_x $south_y $channel

# no cells in the mouth of a pair's channel, 40 um on either side of the memories' inner edge and across the
# keep-outs, since the buffers that repair put there left a track of overflow on the vertical layers
set mouth 40.0
if {[info exists ::env(TSA_CHANNEL_MOUTH)]} {
  set mouth $::env(TSA_CHANNEL_MOUTH)
}
set keepout 10.0
foreach {west east} {u_lookup_way0 u_lookup_way1 u_pcr_state u_pcr_hist u_check_bank0_lo u_check_bank0_hi
                     u_check_bank1_lo u_check_bank1_hi u_section_ram0 u_section_ram1 u_section_ram2 u_section_ram3} {
  set west_box [[find_macro $west] getBBox]
  set east_box [[find_macro $east] getBBox]
  if {[$west_box yMin] > [$core yMin]} {
    set edge [$west_box yMin]
  } else {
    set edge [$west_box yMax]
  }
  set depth [expr {round($mouth * $dbu)}]
  set side [expr {round($keepout * $dbu)}]
  odb::dbBlockage_create $block [expr {[$west_box xMax] - $side}] [expr {$edge - $depth}] \
    [expr {[$east_box xMin] + $side}] [expr {$edge + $depth}]
}

# pass-through street, a region of its own from edge to edge
set region [odb::dbRegion_create $block street]
set street_x [expr {max($lookup_end, $pcr_end)}]
odb::dbBox_create $region [expr {round($street_x * $dbu)}] [$core yMin] [expr {round($check_x * $dbu)}] [$core yMax]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region street]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_passthru[./]} [$inst getName]]} {
    $region addInst $inst
    $group addInst $inst
    incr members
  }
}
puts [format "street: %.2f to %.2f um, %d cells" $street_x $check_x $members]
