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

proc macro_height {wrapper} {
  expr {double([[[find_macro $wrapper] getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc macro_width {wrapper} {
  expr {double([[[find_macro $wrapper] getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# the placer moves a memory so that its pins meet the routing tracks, which can push it a fraction of a track
# past the core's east edge; it then steps west a track at a time
proc place_inside {wrapper x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  set inst [find_macro $wrapper]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  while {[[$inst getBBox] xMax] > [$core xMax]} {
    set x [expr {$x - 0.48}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
}

# columns of flat pairs, north to south; the upper memory of a pair keeps its pins on its south edge and the
# lower one is mirrored, so that both pin edges face the channel between them
set columns {
  west {u_lookup_way0 u_lookup_way1 u_section_ram2 u_section_ram3 u_check_bank0_lo u_check_bank0_hi}
  east {u_section_ram0 u_section_ram1 u_pcr_state u_pcr_hist u_check_bank1_lo u_check_bank1_hi}
}
set gap 10.0
set channels [dict create]
dict for {column wrappers} $columns {
  set memories 0.0
  foreach wrapper $wrappers {
    set memories [expr {$memories + [macro_height $wrapper]}]
  }
  set channel [expr {floor(($core_ury - $core_lly - $memories - 2 * $gap) / 3 * 100) / 100}]
  dict set channels $column $channel
  set y $core_ury
  foreach {upper lower} $wrappers {
    set width [macro_width $upper]
    set x [expr {$column eq "west" ? $core_llx : $core_urx - $::env(TSA_EAST_STRIP) - $width}]
    set y [expr {$y - [macro_height $upper]}]
    place_inside $upper $x $y R0
    set y [expr {$y - $channel - [macro_height $lower]}]
    if {$lower eq [lindex $wrappers end]} {
      set y $core_lly
    }
    place_inside $lower $x $y MX
    [find_macro $upper] setPlacementStatus FIRM
    [find_macro $lower] setPlacementStatus FIRM
    set y [expr {$y - $gap}]
  }
  puts [format "memories: %s column, channels of %.2f um" $column $channel]
}

# the east column stands off the core's east edge by a strip that carries the wires between its channels' outer
# mouths, on Metal2 and Metal4 which the memories block, and holds no cells
set strip [expr {round($::env(TSA_EAST_STRIP) * $dbu)}]
if {$strip > 0} {
  odb::dbBlockage_create $block [expr {[$core xMax] - $strip}] [$core yMin] [$core xMax] [$core yMax]
}

# no cells at the inner mouth of a channel, so that buffers do not crowd the wires where they leave it: inside,
# across the keep-outs, where the wires of the whole pin edge gather, and in the band past the memories'
# corners too, where they turn along the column's edge
set depth [expr {round($::env(TSA_CHANNEL_MOUTH) * $dbu)}]
set inside [expr {round($::env(TSA_CHANNEL_MOUTH_INSIDE) * $dbu)}]
set side [expr {round(10.0 * $dbu)}]
set corner [expr {round($::env(TSA_CHANNEL_CORNER) * $dbu)}]
dict for {column wrappers} $columns {
  foreach {upper lower} $wrappers {
    set upper_box [[find_macro $upper] getBBox]
    set lower_box [[find_macro $lower] getBBox]
    set edge [expr {$column eq "west" ? [$upper_box xMax] : [$upper_box xMin]}]
    set outward [expr {$column eq "west" ? 1 : -1}]
    set low_y [expr {[$lower_box yMax] - $side}]
    set high_y [expr {[$upper_box yMin] + $side}]
    odb::dbBlockage_create $block [expr {min($edge, $edge - $outward * $inside)}] $low_y \
      [expr {max($edge, $edge - $outward * $inside)}] $high_y
    odb::dbBlockage_create $block [expr {min($edge, $edge + $outward * $depth)}] [expr {$low_y - $corner}] \
      [expr {max($edge, $edge + $outward * $depth)}] [expr {$high_y + $corner}]
  }
}

# the middle of each channel is kept for the wires that leave it: the placer avoids it and legalization may
# still use it. Filled to the placer's density with their units' logic, the channels of whichever column held
# the lookup, PCR and checker memories overflowed on their horizontal tracks at the mouths
set soft [expr {round($::env(TSA_CHANNEL_SOFT) * $dbu)}]
set west_soft [expr {round($::env(TSA_WEST_CHANNEL_SOFT) * $dbu)}]
dict for {column wrappers} $columns {
  foreach {upper lower} $wrappers {
    set upper_box [[find_macro $upper] getBBox]
    set lower_box [[find_macro $lower] getBBox]
    set middle [expr {([$upper_box yMin] + [$lower_box yMax]) / 2}]
    if {$column eq "west"} {
      set low_x [$upper_box xMin]
      set high_x [expr {[$upper_box xMax] - $inside}]
    } else {
      set low_x [expr {[$upper_box xMin] + $inside}]
      set high_x [$upper_box xMax]
    }
    set width [expr {$column eq "west" ? $west_soft : $soft}]
    [odb::dbBlockage_create $block $low_x [expr {$middle - $width / 2}] $high_x [expr {$middle + $width / 2}]] setSoft
  }
}

# pass-through street, a region of its own from edge to edge
set street_offset $::env(TSA_STREET_OFFSET)
set street_width 130.08
set west_edge [expr {double([[[find_macro u_lookup_way0] getBBox] xMax]) / $dbu}]
set street_x [expr {round(($west_edge + $street_offset) / 0.48) * 0.48}]
set region [odb::dbRegion_create $block street]
odb::dbBox_create $region [expr {round($street_x * $dbu)}] [$core yMin] \
  [expr {round(($street_x + $street_width) * $dbu)}] [$core yMax]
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
puts [format "street: %.2f to %.2f um, %d cells" $street_x [expr {$street_x + $street_width}] $members]

