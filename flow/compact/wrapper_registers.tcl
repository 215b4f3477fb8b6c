# each memory's wrapper registers in the rows along its pin edge, under their own pins, held through global
# placement. Left to the placer, the registers of the east column followed the section logic into the band,
# up to 800 um from their pins, where the read path has about 1.2 ns for wire, setup and skew
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set halo [expr {round(10.0 * $dbu)}]
set mouth [expr {round($::env(TSA_CHANNEL_MOUTH_INSIDE) * $dbu)}]
set core [$block getCoreArea]

set orients [dict create]
foreach row [$block getRows] {
  dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
}

# the scan flop on the other side of a memory pin's net
proc wrapper_register {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {[$inst findITerm SCD] ne "NULL" && [[$other getMTerm] getName] in {D Q}} {
      return $inst
    }
  }
  return ""
}

set placed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set pins_up [expr {[$macro getOrient] eq "MX"}]
  set edge [expr {$pins_up ? [$box yMax] : [$box yMin]}]

  # rows nearest the pin edge first, beyond the halo
  set levels {}
  for {set level 0} {$level < 12} {incr level} {
    if {$pins_up} {
      set y [expr {[$core yMin] + int(ceil(double($edge + $halo - [$core yMin]) / $row_height) + $level) * $row_height}]
    } else {
      set y [expr {[$core yMin] + (int(floor(double($edge - $halo - [$core yMin]) / $row_height)) - 1 - $level) * $row_height}]
    }
    lappend levels $y
  }

  # the part of the edge clear of the channel's mouth, on the site grid
  set west_column [expr {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]}]
  set low [expr {$west_column ? [$box xMin] : [$box xMin] + $mouth}]
  set high [expr {$west_column ? [$box xMax] - $mouth : [$box xMax]}]
  set low [expr {[$core xMin] + (($low - [$core xMin] + $site - 1) / $site) * $site}]

  # registers in the order of their pins along the edge
  set registers {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set register [wrapper_register $iterm]
    if {$register ne "" && [lsearch -exact -index 1 $registers $register] < 0} {
      lappend registers [list [[$iterm getBBox] xCenter] $register]
    }
  }
  set registers [lsort -integer -index 0 $registers]

  # dealt out over as many rows as fill to three quarters, in pin order, so that the registers of one data bit
  # stand above each other; each row is packed toward the pins and then pushed back inside the edge
  set total 0
  foreach item $registers {
    incr total [[[lindex $item 1] getMaster] getWidth]
  }
  set count [expr {int(ceil($total / (0.75 * ($high - $low))))}]
  for {set level 0} {$level < $count} {incr level} {
    set row {}
    set end $low
    for {set index $level} {$index < [llength $registers]} {incr index $count} {
      lassign [lindex $registers $index] pin_x inst
      set width [[$inst getMaster] getWidth]
      set target [expr {[$core xMin] + round(double($pin_x - $width / 2 - [$core xMin]) / $site) * $site}]
      set x [expr {max($target, $end)}]
      lappend row [list $inst $x $width]
      set end [expr {$x + $width}]
    }
    set limit $high
    for {set index [expr {[llength $row] - 1}]} {$index >= 0} {incr index -1} {
      lassign [lindex $row $index] inst x width
      set x [expr {min($x, [$core xMin] + (($limit - $width - [$core xMin]) / $site) * $site)}]
      if {$x < $low} {
        error "wrapper registers: no room along the pin edge of [$macro getName]"
      }
      set y [lindex $levels $level]
      $inst setOrient [dict get $orients $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set limit $x
      incr placed
    }
  }
  puts [format "wrapper registers: %d of %s in %d rows" [llength $registers] [$macro getName] $count]
}
puts "wrapper registers: $placed placed along the pin edges"
