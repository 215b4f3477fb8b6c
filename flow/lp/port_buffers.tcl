# the cells that each input port's net reaches first, and the driver of each output port's net, are moved to
# the free row site nearest their pin and made FIRM, so that legalization places the other cells around them.
# Clock ports are left out before the tree is built, since their nets still reach every register; after it,
# the hook runs again for their root buffers alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set near [expr {20 * $dbu}]
set ::port_reach [expr {100 * $dbu}]

# after the tree is built, only the clock ports' first cells that stand over 20 um from their pin move
set clocks_only [expr {[info exists ::port_buffers_clocks] && $::port_buffers_clocks}]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
if {[llength $clock_ports] == 0} {
  error "port buffers: no clock is defined, so the clock ports can't be told apart"
}

# rows, fixed cells, blockages and regions
# the flow sources its hooks inside a proc, so what the procs below read is kept in globals
set ::port_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::port_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set ::port_obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    lappend ::port_obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend ::port_obstacles [$blockage getBBox]
  }
}
set ::port_regions {}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "SUGGESTED"} {
    lappend ::port_regions $region [lindex [$region getBoundaries] 0]
  }
}
set ::port_taken [dict create]

proc overlaps {box x0 y0 x1 y1} {
  expr {min([$box xMax], $x1) > max([$box xMin], $x0) && min([$box yMax], $y1) > max([$box yMin], $y0)}
}

proc encloses {box x0 y0 x1 y1} {
  expr {$x0 >= [$box xMin] && $y0 >= [$box yMin] && $x1 <= [$box xMax] && $y1 <= [$box yMax]}
}

proc gap {x0 x1 value} {
  expr {max($x0 - $value, 0, $value - $x1)}
}

# a spot is free when no fixed or moved cell or blockage covers it, and it keeps to the regions: inside the
# cell's own one, outside every exclusive one that it may not join
proc free {x0 y0 x1 y1 own may_join} {
  foreach {x_low x_high} [dict get $::port_taken $y0] {
    if {$x_low < $x1 && $x_high > $x0} {
      return 0
    }
  }
  foreach box $::port_obstacles {
    if {[overlaps $box $x0 $y0 $x1 $y1]} {
      return 0
    }
  }
  foreach {region box} $::port_regions {
    if {$region eq $own} {
      if {![encloses $box $x0 $y0 $x1 $y1]} {
        return 0
      }
    } elseif {[$region getRegionType] eq "EXCLUSIVE" && [overlaps $box $x0 $y0 $x1 $y1]
              && !([lsearch -exact $may_join $region] >= 0 && [encloses $box $x0 $y0 $x1 $y1])} {
      return 0
    }
  }
  return 1
}

# nearest free site by the Manhattan distance from the pin to the cell, rows taken in order of their distance
proc nearest_spot {width pin_x pin_y own may_join} {
  set best {}
  set best_cost $::port_reach
  set order {}
  foreach row $::port_rows {
    lappend order [list [gap [lindex $row 0] [lindex $row 1] $pin_y] $row]
  }
  foreach item [lsort -integer -index 0 $order] {
    lassign $item row_cost row
    if {$row_cost >= $best_cost} {
      break
    }
    lassign $row y0 y1 x0 x1 orient step
    if {![dict exists $::port_taken $y0]} {
      dict set ::port_taken $y0 {}
    }
    set last [expr {($x1 - $x0 - $width) / $step}]
    if {$last < 0} {
      continue
    }
    set start [expr {min(max(($pin_x - $width / 2 - $x0) / $step, 0), $last)}]
    foreach direction {1 -1} {
      for {set site [expr {$direction > 0 ? $start : $start - 1}]} {$site >= 0 && $site <= $last} {incr site $direction} {
        set x [expr {$x0 + $site * $step}]
        set cost [expr {$row_cost + [gap $x [expr {$x + $width}] $pin_x]}]
        if {$cost >= $best_cost} {
          if {($direction > 0 && $x > $pin_x) || ($direction < 0 && $x + $width < $pin_x)} {
            break
          }
          continue
        }
        if {[free $x $y0 [expr {$x + $width}] $y1 $own $may_join]} {
          set best [list $x $y0 $orient]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq {}} {
    return {}
  }
  lappend best $best_cost
}

# regions that a cell's other nets reach, which it may join when its pin faces them
proc neighbour_regions {inst port_net} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq $port_net || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set region [[$other getInst] getRegion]
      if {$region ne "NULL" && [lsearch -exact $found $region] < 0} {
        lappend found $region
      }
    }
  }
  return $found
}

# first and last cells of the ports
set moved {}
set joined 0
set beyond 0
set without 0
set kept 0
set skipped {}
set farthest {0 none none}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  if {($name in $clock_ports) != $clocks_only} {
    lappend skipped $name
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  if {[llength $cells] == 0} {
    incr without
    continue
  }

  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach inst $cells {
    set place [$inst getBBox]
    set now [expr {[gap [$place xMin] [$place xMax] $pin_x] + [gap [$place yMin] [$place yMax] $pin_y]}]
    if {$clocks_only && $now <= $near} {
      continue
    }
    if {[dict exists $moved $inst] || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
      puts "port buffers: [$inst getName] of $name left where it is"
      continue
    }
    set own [$inst getRegion]
    set may_join [expr {$own eq "NULL" ? [neighbour_regions $inst $net] : {}}]
    set width [[$inst getMaster] getWidth]
    set spot [nearest_spot $width $pin_x $pin_y $own $may_join]
    if {$spot eq {}} {
      error "port buffers: no free site within [expr {$::port_reach / $dbu}] um of $name for [$inst getName]"
    }
    lassign $spot x y orient cost
    lassign [$inst getLocation] old_x old_y
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend ::port_taken $y $x [expr {$x + $width}]
    set placed [$inst getBBox]
    foreach region $may_join {
      set region_box [lindex $::port_regions [expr {[lsearch -exact $::port_regions $region] + 1}]]
      if {[encloses $region_box [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]]} {
        $region addInst $inst
        incr joined
        foreach group [$block getGroups] {
          if {[$group getRegion] eq $region} {
            $group addInst $inst
          }
        }
      }
    }
    set shift [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
    dict set moved $inst [list $name $cost $shift]
    if {$cost > [lindex $farthest 0]} {
      set farthest [list $cost $name [$inst getName]]
    }
    if {$cost > $near} {
      incr beyond
    }
  }

  # repair may not put a cell between the pin and its buffer, which would then be the port's first cell
  if {!$clocks_only} {
    $net setDoNotTouch 1
    incr kept
  }
}

set shifts [lsort -real [lmap {inst item} $moved {lindex $item 2}]]
puts [format "port buffers: %d cells moved (%.1f um on average, %.1f um at most), farthest from its pin %s (%s) at %.1f um" \
  [llength $shifts] [expr {[tcl::mathop::+ 0 {*}$shifts] / max(1, [llength $shifts])}] [lindex $shifts end] \
  [lindex $farthest 1] [lindex $farthest 2] [expr {[lindex $farthest 0] / double($dbu)}]]
puts "port buffers: $beyond cells over [expr {$near / $dbu}] um from their pin, $joined joined the region of the cells that they feed"
puts "port buffers: $without ports without a cell, [llength $skipped] ports left out ([join [lrange [lsort $skipped] 0 3] { }] ...)"
puts "port buffers: $kept port nets kept from repair"
