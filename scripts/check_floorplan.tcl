set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
source flow/scan_trace.tcl

set failures 0
proc check {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# an item listed in signoff/pending is reported as open, not failed; a listed item that passes fails
set pending {}
if {[file exists signoff/pending]} {
  set rows [open signoff/pending]
  foreach line [split [read $rows] "\n"] {
    if {[regexp {^(\S+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $rows
}
proc check_open {key condition text} {
  global failures pending
  set listed [expr {[lsearch -exact $pending $key] >= 0}]
  if {[uplevel 1 [list expr $condition]]} {
    if {$listed} {
      puts "FAIL  $text passes, but $key is still listed in signoff/pending"
      incr failures
    } else {
      puts "ok    $text"
    }
  } elseif {$listed} {
    puts "OPEN  $text ($key, listed in signoff/pending)"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# flow settings; the compact derivative reads the low-power build's and its own on top of the base's
set plan [expr {[info exists ::env(FLOORPLAN_PLAN)] ? $::env(FLOORPLAN_PLAN) : "base"}]
set configs [dict get {base {flow/config.mk} compact {flow/config.mk flow/lp/config.mk flow/compact/config.mk}} $plan]
set settings [dict create]
foreach path $configs {
  set config [open $path]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $config
}
if {$plan eq "base"} {
  check {[dict get $settings TARGET_UTILIZATION] == 0.46} "utilization target 0.46"
  check {[dict get $settings TARGET_ASPECT_RATIO] == 1.4} "aspect ratio target 1.4"
}
check {[dict get $settings MIN_ROUTING_LAYER] eq "Metal2" && [dict get $settings MAX_ROUTING_LAYER] eq "Metal5"} \
  "signals routed on Metal2 to Metal5"
check {[dict get $settings SCAN_CHAINS] == 16} "16 scan chains"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" [expr {[[$block getDieArea] dx] / $dbu}] \
  [expr {[[$block getDieArea] dy] / $dbu}] $core_width $core_height]

# outline: the base's at 1.4:1; the compact derivative's the rectangle that its specification fixes, within
# three quarters of the base's die, on the grid, from 1:1 to 1.4:1
if {$plan eq "base"} {
  check {abs($core_width / $core_height - 1.4) <= 0.03} [format "core aspect ratio %.3f" [expr {$core_width / $core_height}]]
} else {
  set die_width [expr {[[$block getDieArea] dx] / $dbu}]
  set die_height [expr {[[$block getDieArea] dy] / $dbu}]
  check {$die_width * $die_height <= 4442400.0} [format "die area %.0f um2, at most 4,442,400" [expr {$die_width * $die_height}]]
  check {$die_width == 2433.12 && $die_height == 1825.74} [format "die %.2f x %.2f um, as specified 2,433.12 x 1,825.74" $die_width $die_height]
  foreach {name width height} [list die $die_width $die_height core $core_width $core_height] {
    check {$width >= $height && $width <= 1.4 * $height} [format "%s aspect ratio %.3f, from 1 to 1.4" $name [expr {$width / $height}]]
  }
  check {[$core xMin] == round(10.08 * $dbu) && [$core yMin] == round(11.34 * $dbu)
         && abs($core_width / 0.48 - round($core_width / 0.48)) < 1e-6 && abs($core_height / 3.78 - round($core_height / 3.78)) < 1e-6} \
    "core on the site and row grid"
}
set cell_area 0.0
set macro_area 0.0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_width / $core_height}]
if {$placed == 0} {
  set planned [dict get {base 0.46 compact 0.632} $plan]
  check {abs($utilization - $planned) <= 0.015} [format "utilization at the floorplan: %.1f%%, planned %.1f%%" \
    [expr {$utilization * 100}] [expr {$planned * 100}]]
} else {
  puts [format "note  utilization after placement %.1f%%" [expr {$utilization * 100}]]
}

proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]u_mem\$" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}
# the side of its box that a memory's signal pins lie on, across x or y
proc pin_side {inst {axis x}} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      set sum [expr {$sum + ($axis eq "x" ? [$box xCenter] : [$box yCenter])}]
      incr count
    }
  }
  set box [$inst getBBox]
  if {$axis eq "x"} {
    expr {$sum / $count > [$box xCenter] ? "east" : "west"}
  } else {
    expr {$sum / $count > [$box yCenter] ? "north" : "south"}
  }
}
set halo 10.0
if {$plan eq "base"} {
  # memories: rotated, in pairs facing each other, flush with the north and south core edges
  set rows {
    north {u_lookup_way0 u_lookup_way1 u_check_bank0_lo u_check_bank0_hi u_section_ram0 u_section_ram1}
    south {u_pcr_state u_pcr_hist u_check_bank1_lo u_check_bank1_hi u_section_ram2 u_section_ram3}
  }
  dict for {row wrappers} $rows {
    set previous ""
    foreach {west east} $wrappers {
      set west_macro [find_macro $west]
      set east_macro [find_macro $east]
      if {$west_macro eq "" || $east_macro eq ""} {
        check 0 "memories $west and $east found"
        continue
      }
      foreach inst [list $west_macro $east_macro] facing {east west} {
        set box [$inst getBBox]
        set name [$inst getName]
        check {[$box dx] == [[$inst getMaster] getHeight] && [pin_side $inst] eq $facing} \
          "$name rotated, orientation [$inst getOrient], pins face $facing"
        set edge [expr {$row eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
        check $edge "$name against the $row core edge"
      }
      set channel [expr {([[$east_macro getBBox] xMin] - [[$west_macro getBBox] xMax]) / $dbu}]
      check {abs($channel - 160) <= 1} [format "$west and $east around a %.1f um channel" $channel]
      if {$previous ne ""} {
        check {[[$west_macro getBBox] xMin] > $previous} "$west east of the pair before it"
      }
      set previous [[$east_macro getBBox] xMax]
    }
  }
  set band [expr {([[[find_macro u_lookup_way0] getBBox] yMin] - [[[find_macro u_pcr_state] getBBox] yMax]) / $dbu}]
  puts [format "note  center band %.1f um" $band]
} else {
  # memories: flat, in two columns against the west and east core edges, pairs facing across their channels
  set columns {
    west {u_lookup_way0 u_lookup_way1 u_section_ram2 u_section_ram3 u_check_bank0_lo u_check_bank0_hi}
    east {u_section_ram0 u_section_ram1 u_pcr_state u_pcr_hist u_check_bank1_lo u_check_bank1_hi}
  }
  set planned_channels {west 211.67 east 260.04}
  dict for {column wrappers} $columns {
    set previous ""
    foreach {upper lower} $wrappers {
      set upper_macro [find_macro $upper]
      set lower_macro [find_macro $lower]
      if {$upper_macro eq "" || $lower_macro eq ""} {
        check 0 "memories $upper and $lower found"
        continue
      }
      foreach inst [list $upper_macro $lower_macro] facing {south north} {
        set box [$inst getBBox]
        set name [$inst getName]
        check {[$box dx] == [[$inst getMaster] getWidth] && [pin_side $inst y] eq $facing} \
          "$name flat, orientation [$inst getOrient], pins face $facing"
        set edge [expr {$column eq "west" ? abs([$box xMin] - [$core xMin]) < $dbu
                                          : abs([$core xMax] - [$box xMax] - 40 * $dbu) < $dbu}]
        check $edge [expr {$column eq "west" ? "$name against the west core edge" : "$name 40 um from the east core edge"}]
      }
      set channel [expr {([[$upper_macro getBBox] yMin] - [[$lower_macro getBBox] yMax]) / $dbu}]
      check {abs($channel - [dict get $planned_channels $column]) <= 1} \
        [format "$upper and $lower around a %.2f um channel, planned %.2f" $channel [dict get $planned_channels $column]]
      if {$previous ne ""} {
        check {[[$upper_macro getBBox] yMax] < $previous} "$upper south of the pair before it"
      }
      set previous [[$lower_macro getBBox] yMin]
    }
    set top [find_macro [lindex $wrappers 0]]
    set bottom [find_macro [lindex $wrappers end]]
    check {[[$top getBBox] yMax] == [$core yMax] && [[$bottom getBBox] yMin] == [$core yMin]} \
      "$column column from the north to the south core edge"
  }
  set band [expr {([[[find_macro u_section_ram0] getBBox] xMin] - [[[find_macro u_lookup_way0] getBBox] xMax]) / $dbu}]
  puts [format "note  band between the columns %.1f um" $band]

  # a VDD strap on Metal5 over each memory's periphery bars, within 38.8 um of its pin edge
  set straps {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal5"} {
        lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set fed 0
  set memories 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr memories
    set box [$inst getBBox]
    set reach [expr {round(38.8 * $dbu)}]
    if {[pin_side $inst y] eq "south"} {
      set low [$box yMin]
      set high [expr {[$box yMin] + $reach}]
    } else {
      set low [expr {[$box yMax] - $reach}]
      set high [$box yMax]
    }
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$y0 >= $low && $y1 <= $high && min($x1, [$box xMax]) - max($x0, [$box xMin]) >= 0.9 * [$box dx]} {
        incr fed
        break
      }
    }
  }
  check {$fed == $memories && $memories == 12} "a VDD strap over the periphery bars of $fed of $memories memories"
}

# keep-outs: no row and no cell within the halo of a memory
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set margin [expr {round(($halo - 0.01) * $dbu)}]
  set low_x [expr {[$box xMin] - $margin}]
  set low_y [expr {[$box yMin] - $margin}]
  set high_x [expr {[$box xMax] + $margin}]
  set high_y [expr {[$box yMax] + $margin}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > $low_x && [$area xMin] < $high_x && [$area yMax] > $low_y && [$area yMin] < $high_y} {
      incr intruders
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
      incr intruders
    }
  }
}
check {$intruders == 0} "no row or cell within $halo um of a memory ($intruders found)"

# pass-through street: an exclusive region clear of memories from edge to edge, holding the pass-through alone
set region [$block findRegion street]
check {$region ne "NULL"} "street region"
if {$region ne "NULL"} {
  set street [lindex [$region getBoundaries] 0]
  set street_low [$street xMin]
  set street_high [$street xMax]
  check {abs(($street_high - $street_low) / $dbu - 130) <= 2 && [$street yMin] == [$core yMin] && [$street yMax] == [$core yMax]} \
    [format "street %.1f um wide from edge to edge" [expr {($street_high - $street_low) / $dbu}]]
  check {[$region getRegionType] eq "EXCLUSIVE"} "street is exclusive"
  set blocked 0
  set strangers 0
  set outside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set inside [expr {[$box xMax] > $street_low && [$box xMin] < $street_high}]
    set passthru [regexp {^u_passthru[./]} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
      incr blocked $inside
    } elseif {[$inst isPlaced]} {
      if {$inside && !$passthru && ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        incr strangers
      }
      if {$passthru && !$inside} {
        incr outside
      }
    }
  }
  check {$blocked == 0} "no memory in the street"
  check {$strangers == 0 && $outside == 0} "street holds the pass-through and its buffers ($strangers others, $outside outside)"
}

# pins
proc side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
set sides {
  {clk rst_n ts_* tod_time*} west
  {evt_*} east
  {pt_i_*} north
  {pt_o_* apb_* pclk presetn test_mode scan_en scan_in* scan_out*} south
}
set misplaced {}
set unplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    incr unplaced
    continue
  }
  foreach {patterns edge} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && [side $bterm] ne $edge} {
        lappend misplaced $name
      }
    }
  }
  if {[string match apb_* $name] || $name in {pclk presetn}} {
    if {$plan eq "base" && [[$bterm getBBox] xMin] < [[[find_macro u_section_ram3] getBBox] xMax]} {
      lappend misplaced $name
    }
    if {$plan eq "compact" && ([[$bterm getBBox] xMin] < $street_high
                               || [[$bterm getBBox] xMax] > [[[find_macro u_check_bank1_hi] getBBox] xMin])} {
      lappend misplaced $name
    }
  }
  if {$plan eq "compact" && ([string match scan_* $name] || $name eq "test_mode")} {
    if {[[$bterm getBBox] xMax] > $street_low || [[$bterm getBBox] xMin] < [[[find_macro u_check_bank0_hi] getBBox] xMax]} {
      lappend misplaced $name
    }
  }
}
if {$unplaced > 0} {
  puts "note  $unplaced pins not placed yet"
} else {
  check {[llength $misplaced] == 0} "pins on their sides ([llength $misplaced] off, [lrange $misplaced 0 4])"
  set gaps {}
  set columns 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^pt_i_(.*)$} [$bterm getName] -> bit]} {
      set out [$block findBTerm pt_o_$bit]
      set x [[$bterm getBBox] xCenter]
      lappend gaps $x
      set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
      if {$out ne "NULL" && [[$out getBBox] xCenter] == $x && $x > $street_low && $x < $street_high && $layer eq "Metal2"} {
        incr columns
      }
    }
  }
  set gaps [lsort -integer $gaps]
  set spread 1
  foreach a [lrange $gaps 0 end-1] b [lrange $gaps 1 end] {
    if {$b - $a != round(0.48 * $dbu)} {
      set spread 0
    }
  }
  check {$columns == [llength $gaps] && $spread} "pt_i_* over pt_o_* inside the street, one Metal2 track apart"
}

# layers: signal pins and wires up to Metal5, supply pins on TopMetal1, nothing on TopMetal2
set layers [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
check {[dict exists $layers Metal1] && [dict exists $layers Metal5] && [dict exists $layers TopMetal1]} \
  "grid of Metal1 rails, Metal5 and TopMetal1 straps"
check {![dict exists $layers TopMetal2]} "no grid on TopMetal2"
set pin_layers [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_layers [$bterm getSigType] [[$box getTechLayer] getName] 1
    }
  }
}
if {$unplaced == 0} {
  check {[lsort [dict keys [dict get $pin_layers SIGNAL]]] eq {Metal2 Metal3}} "signal pins on Metal2 and Metal3"
}
check {[dict keys [dict get $pin_layers POWER]] eq {TopMetal1} && [dict keys [dict get $pin_layers GROUND]] eq {TopMetal1}} \
  "supply pins on TopMetal1"

# scan chains, once stitched; spare flops join a chain only when an ECO uses them
set flops 0
set plain 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[$inst findITerm SCD] ne "NULL"} {
    incr flops
  } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
    incr plain
  }
}
check {$plain == 0} "every flop a scan flop ($flops scan, $plain plain)"
proc next_flop {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return ""
}
proc source_flop {net} {
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set stitched 0
set chained 0
set lengths {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set last [source_flop [[$block findBTerm "scan_out\[$index\]"] getNet]]
  if {$last eq ""} {
    continue
  }
  incr stitched
  set chain {}
  set flop [next_flop [[$block findBTerm "scan_in\[$index\]"] getNet]]
  while {$flop ne "" && [llength $chain] <= $flops} {
    lappend chain $flop
    set flop [next_flop [[$flop findITerm Q] getNet]]
  }
  set domains [lsort -unique [lmap inst $chain { clock_root [[$inst findITerm CLK] getNet] }]]
  check {[llength $domains] == 1 && [lindex $chain end] eq $last && ![first_stage $last]} \
    "chain $index: [llength $chain] flops on $domains, ends on [$last getName]"
  dict lappend lengths $domains [llength $chain]
  incr chained [llength $chain]
}
if {$stitched == 0} {
  puts "note  scan chains not stitched yet"
} else {
  check {$stitched == 16 && $chained == $flops} "16 chains hold all $flops scan flops ($chained chained)"
  # chains are balanced within each clock domain; a pattern shifts in as many cycles as the longest has flops
  dict for {domain counts} $lengths {
    set longest [tcl::mathfunc::max {*}$counts]
    set mean [expr {double([tcl::mathop::+ {*}$counts]) / [llength $counts]}]
    check_open scan_chain_length {$longest <= 1.02 * $mean} [format \
      "%s: %d chains, longest %d flops, %.1f%% over the mean of %.1f (at most 2%%), %.1f us a pattern at 25 MHz" \
      $domain [llength $counts] $longest [expr {100 * ($longest / $mean - 1)}] $mean [expr {$longest / 25.0}]]
  }
  set fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]
  check {$fanout <= 8} "scan_en drives a buffer tree ($fanout loads at the port)"
}

puts "check_floorplan: $failures faults"
if {$failures > 0} {
  exit 1
}
