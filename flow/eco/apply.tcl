set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/scan_cells.tcl
source $flow_dir/scan_trace.tcl
source $flow_dir/eco/chains.tcl

set_thread_count 8
set out_dir $::env(ECO_OUT)
file mkdir $out_dir

# corners and the routed start
set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach {corner suffix memory_suffix} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$suffix.lib
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty -corner $corner $platform/lib/${macro}_$memory_suffix.lib
  }
}
read_db $::env(START_ODB)
set ::clock_tree_built 1
read_sdc $::env(TSA_FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set new_insts {}
set touched [dict create]
set attached {}

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc net_named {name} {
  global block prefix
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match ${prefix}_* $name]} {
      error "eco: net $name is not in the start database"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc inst_named {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]]
  }
  if {$inst eq "NULL"} {
    error "eco: instance $name is not in the start database"
  }
  return $inst
}

proc attach {inst pin net} {
  global attached
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  $iterm disconnect

  # the planned scan enable and reset trees are kept from repair, and take the new pin all the same
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  touch $net
  lappend attached $iterm
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# worst paths through the touched pins, by corner
proc touched_timing {label pins} {
  global out_dir
  set report [open $out_dir/timing_$label.txt w]
  set worst [dict create]
  foreach scene {slow fast} {
    foreach {kind delay} {setup max hold min} {
      set slack 1e9
      set paths [find_timing_paths -through $pins -path_delay $delay -scene $scene -group_path_count 5]
      foreach path $paths {
        set slack [expr {min($slack, [get_property $path slack])}]
        puts $report [format "%-5s %-5s %8.3f  %s -> %s" $scene $kind [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
      dict set worst $scene $kind $slack
      puts [format "eco %s: %s %s worst %.3f ns over %d paths" $label $scene $kind $slack [llength $paths]]
    }
  }
  close $report
  foreach scene {slow fast} {
    report_checks -through $pins -path_delay min_max -scene $scene -fields {fanout cap slew} -digits 3 \
      > $out_dir/paths_${label}_$scene.txt
  }
  return $worst
}

# only new and resized cells move; the rest are locked and set back after
proc place_changed {moving} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set far 0
  dict for {name start} $moving {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $start ne ""} {
      lassign [$inst getLocation] x y
      set far [expr {max($far, abs($x - [lindex $start 0]) + abs($y - [lindex $start 1]))}]
    }
  }
  puts [format "eco: %d cells placed, %d locked, farthest %.1f um from its estimate" [dict size $moving] \
    [llength $locked] [expr {$far / double([$block getDbUnitsPerMicron])}]]
}

# rerouting of every net whose pins changed or moved
proc reroute_touched {} {
  global touched
  set count 0
  dict for {name net} $touched {
    if {[catch {$net getName}]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: wires of $count nets removed for rerouting"
  global_route -end_incremental
}

# chain order before the change
set chains_before [scan_chains $block]
write_chains $chains_before $out_dir/chains_start.txt

remove_fillers
source $flow_dir/route_layers.tcl
global_route -start_incremental

# the edit list: removals, new cells and flops, then reconnections
set edits [open $::env(EDITS)]
set deferred {}
set flops {}
set removed 0
while {[gets $edits line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || [string index $line 0] eq "#"} {
    continue
  }
  set kind [lindex $fields 0]
  switch $kind {
    remove {
      set inst [inst_named [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    cell - flop {
      lassign $fields kind name master
      if {$kind eq "flop" && [dict exists $scan_twin $master]} {
        set master [dict get $scan_twin $master]
      }
      set library_cell [$db findMaster $master]
      if {$library_cell eq "NULL"} {
        error "eco: no cell $master"
      }
      # the layout's names of registers hold their bit index in escaped brackets, as the new flops must
      set name [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
      set inst [odb::dbInst_create $block $library_cell $name]
      lappend new_insts $inst
      if {$kind eq "flop"} {
        lappend flops $inst
      }
      foreach connection [lrange $fields 3 end] {
        regexp {^([^=]+)=(.*)$} $connection -> pin nets
        set nets [split $nets |]
        if {[string index $nets 0] eq "@"} {
          dict set deferred $inst $pin $nets
        } elseif {[llength $nets] == 1} {
          attach $inst $pin [net_named [lindex $nets 0]]
        } else {
          dict set deferred $inst $pin $nets
        }
      }
    }
    connect {
      lassign $fields kind name pin nets
      set inst [inst_named $name]
      set nets [split $nets |]
      if {[llength $nets] == 1} {
        attach $inst $pin [net_named [lindex $nets 0]]
      } else {
        dict set deferred $inst $pin $nets
      }
    }
    default {
      error "eco: unknown edit $kind"
    }
  }
}
close $edits

puts "eco: $removed cells removed, [llength $new_insts] cells and [llength $flops] flops added"

# new cells start at the mean of what they connect to; a few rounds settle cells that only meet each other
set estimate [dict create]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set others [$net getITerms]
      if {[llength $others] > 24} {
        set others [lmap other $others {expr {[$other isOutputSignal] ? $other : [continue]}}]
      }
      foreach other $others {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $estimate [$neighbour getName]]} {
          lassign [dict get $estimate [$neighbour getName]] x y
        } elseif {[$neighbour getPlacementStatus] ne "NONE" && [lsearch -exact $new_insts $neighbour] < 0} {
          lassign [center $neighbour] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] > 0} {
      dict set estimate [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}

# of nets that carry the same value, the nearest with room for one more load
proc distance_to {net point} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    lassign [center [$driver getInst]] x y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  return $count
}

proc nearest {nets point} {
  global block
  set best ""
  set unit [$block getDbUnitsPerMicron]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name is not in the start database"
    }
    set cost [distance_to $net $point]
    if {[load_count $net] >= 8} {
      set cost [expr {$cost + 1000 * $unit}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# clock leaves of each root, for new flops
proc clock_nets {root} {
  global block
  set leaves {}
  set trunks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [leaf_root $net] ne $root} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    } else {
      lappend trunks $net
    }
  }
  return [list $leaves $trunks]
}

proc leaf_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set insertions {}
dict for {inst pins} $deferred {
  set point [expr {[dict exists $estimate [$inst getName]] ? [dict get $estimate [$inst getName]] : [center $inst]}]
  dict for {pin nets} $pins {
    if {[string index $nets 0] eq "@"} {
      lassign [clock_nets [string range $nets 1 end]] leaves trunks
      if {[llength $leaves] == 0} {
        error "eco: no clock leaf under $nets for [$inst getName]"
      }
      # Liberty's fanout limit of 8 binds the tree too: where every leaf is full, the flop joins the nearest
      # net of the tree above the leaves that has room
      set open [lmap net [concat $leaves $trunks] {expr {[load_count $net] < 8 ? $net : [continue]}}]
      set open_leaves [lmap net $open {expr {[lsearch -exact $leaves $net] >= 0 ? $net : [continue]}}]
      if {[llength $open_leaves] > 0} {
        set leaves $open_leaves
      } elseif {[llength $open] > 0} {
        set leaves $open
      }
      set net [nearest [lmap leaf $leaves {$leaf getName}] $point]
      # the flop sits with the other sinks of its leaf
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks [center [$iterm getInst]]
        }
      }
      set x [expr {([lindex $point 0] + [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / double([llength $sinks])) / 2}]
      set y [expr {([lindex $point 1] + [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks])) / 2}]
      dict set estimate [$inst getName] [list [expr {round($x)}] [expr {round($y)}]]
      set point [dict get $estimate [$inst getName]]
      attach $inst $pin $net
      puts "eco: [$inst getName] clocked from [$net getName], [load_count $net] loads with it"
    } else {
      attach $inst $pin [nearest $nets $point]
    }
  }
}

# scan: each new flop goes into a chain of its clock, just ahead of the nearest flop
foreach flop $flops {
  set point [dict get $estimate [$flop getName]]
  set domain [clock_root [[$flop findITerm CLK] getNet]]
  set best ""
  foreach inst [$block getInsts] {
    if {$inst eq $flop || [lsearch -exact $flops $inst] >= 0 || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    if {[[$inst findITerm SCD] getNet] eq "NULL" || [clock_root [[$inst findITerm CLK] getNet]] ne $domain} {
      continue
    }
    lassign [center $inst] x y
    set cost [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "eco: no scan flop on $domain for [$flop getName]"
  }
  set shift_in [[$best findITerm SCD] getNet]
  attach $flop SCD $shift_in
  attach $flop SCE [[$best findITerm SCE] getNet]
  attach $best SCD [[$flop findITerm Q] getNet]
  lappend insertions "[$flop getName] ahead of [$best getName]"
}

# drop the nets that lost their driver; antenna diodes on them go too
dict for {name net} $touched {
  if {[catch {$net getName}]} {
    dict unset touched $name
    continue
  }
  set driven [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    }
  }
  if {$driven} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match *antenna* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } else {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is left on the undriven net $name"
    }
  }
  dict unset touched $name
  odb::dbNet_destroy $net
}
# a spare of the same cell near a new gate's place takes its connections, and the new gate goes; spares are
# placed cells named spare_* whose inputs are all tied low
set reach [expr {$::env(ECO_SPARE_REACH) * [$block getDbUnitsPerMicron]}]
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [$inst findITerm SCD] ne "NULL"} {
    continue
  }
  set free 1
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
      set driver [expr {[$iterm getNet] eq "NULL" ? "" : [driver_of [$iterm getNet]]}]
      if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
        set free 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free && $inputs > 0} {
    lappend spares $inst
  }
}
set used_spares {}
set kept {}
foreach inst $new_insts {
  if {[lsearch -exact $flops $inst] >= 0 || ![dict exists $estimate [$inst getName]]} {
    lappend kept $inst
    continue
  }
  set point [dict get $estimate [$inst getName]]
  set master [[$inst getMaster] getName]
  set best ""
  foreach spare $spares {
    if {[[$spare getMaster] getName] ne $master} {
      continue
    }
    lassign [center $spare] x y
    set cost [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$cost <= $reach && ($best eq "" || $cost < $best_cost)} {
      set best $spare
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    lappend kept $inst
    continue
  }
  set spares [lsearch -all -inline -not -exact $spares $best]
  $best setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      attach $best [[$iterm getMTerm] getName] $net
    }
  }
  lappend used_spares "[$best getName] for [$inst getName] ($master)"
  dict unset estimate [$inst getName]
  odb::dbInst_destroy $inst
}
set new_insts $kept
puts "eco: [llength $used_spares] spares used, [llength $spares] left free"

# Liberty's fanout limit of 8: where the edits took a net over it, the new loads go behind buffers if that
# is enough, and otherwise all loads get a tree of buffers, eight to a buffer in order of x
proc place_of {inst} {
  global estimate
  set name [$inst getName]
  expr {[dict exists $estimate $name] ? [dict get $estimate $name] : [center $inst]}
}

proc buffer_loads {net loads} {
  global block prefix new_insts estimate
  set unit [$block getDbUnitsPerMicron]

  # a full leaf of the planned scan enable or reset trees gets the buffer too, and stays kept
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [place_of [$a getInst]] 0] - [lindex [place_of [$b getInst]] 0]}
  }}} $loads]
  set count 0
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set part [lrange $loads $first [expr {$first + 7}]]
    set pins [get_pins [lmap iterm $part {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
    set points [lmap iterm $part {place_of [$iterm getInst]}]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins \
      -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
      -buffer_name ${prefix}_fanout -net_name ${prefix}_fanout]
    set inst [$block findInst [get_full_name $buffer]]
    lappend new_insts $inst
    dict set estimate [$inst getName] [list $x $y]
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    incr count
  }
  $net setDoNotTouch $kept
  return $count
}

set buffered 0
dict for {name net} $touched {
  if {[catch {$net getName}] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= 8} {
    continue
  }
  set new_loads [lmap iterm $loads {expr {[lsearch -exact $attached $iterm] >= 0 ? $iterm : [continue]}}]
  if {[llength $new_loads] == 0} {
    continue
  }
  set left [expr {[llength $loads] - [llength $new_loads] + ([llength $new_loads] + 7) / 8}]
  if {$left <= 8} {
    incr buffered [buffer_loads $net $new_loads]
    continue
  }
  while {[load_count $net] > 8} {
    incr buffered [buffer_loads $net [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  }
}
puts "eco: $buffered buffers for nets that the edits took over the fanout limit"

# place, legalize and route the touched nets
set moving [dict create]
foreach inst $new_insts {
  set point [expr {[dict exists $estimate [$inst getName]] ? [dict get $estimate [$inst getName]] : ""}]
  if {$point eq ""} {
    error "eco: no place for [$inst getName], which connects to nothing placed"
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  dict set moving [$inst getName] $point
}
global_connect
place_changed $moving
reroute_touched

# repair where a touched path misses
set touched_pins {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND CLOCK}} {
      lappend touched_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$net getSigType] ne "CLOCK"} {
      lappend touched_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
}
set touched_pins [lsort -unique $touched_pins]
set pin_file [open $out_dir/touched_pins.txt w]
puts $pin_file [join $touched_pins "\n"]
close $pin_file

estimate_parasitics -global_routing
foreach scene {slow fast} {
  puts [format "eco global_route: %s whole design setup worst %.3f ns, hold worst %.3f ns" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
set worst [touched_timing global_route [get_pins $touched_pins]]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_miss [expr {min([dict get $worst slow setup], [dict get $worst fast setup]) < $setup_margin}]
set hold_miss [expr {min([dict get $worst slow hold], [dict get $worst fast hold]) < $hold_margin}]
if {$setup_miss || $hold_miss} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set touched [dict create]
  global_route -start_incremental

  # only the touched ends under the margins are repaired: every other end is out of timing from here on
  set kept [dict create]
  foreach scene {slow fast} {
    foreach {delay margin} [list max $setup_margin min $hold_margin] {
      foreach path [find_timing_paths -through [get_pins $touched_pins] -path_delay $delay -scene $scene \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
        dict set kept [get_full_name [get_property $path endpoint]] 1
      }
    }
  }
  set ends [concat [all_registers -data_pins] [all_registers -async_pins] [all_outputs]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend ends {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      lappend ends [get_pins [$inst getName]/GATE]
    }
  }
  set hidden [lmap end $ends {expr {[dict exists $kept [get_full_name $end]] ? [continue] : $end}}]
  set_false_path -to $hidden
  puts "eco: [dict size $kept] touched ends under the margins are repaired, [llength $hidden] others are left out"
  if {$setup_miss} {
    repair_timing -setup -setup_margin $setup_margin -few_cells -skip_cell_moves
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
  }
  set repaired [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set repaired $name ""
      lappend new_insts $inst
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  puts "eco: timing repair changed [dict size $repaired] cells"
  global_connect
  place_changed $repaired
  reroute_touched
  estimate_parasitics -global_routing
  touched_timing repaired_ends [get_pins $touched_pins]
}

detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# the router reroutes neighbours of the touched nets too, and a detour can break a slew limit (a memory data pin
# went from 0.4 to 1.7 ns): a buffer or inverter that drives such a pin is made larger and its nets are routed
# again, and a limit still broken after that stops the ECO
define_process_corner -ext_model_index 0 X
proc slew_violators {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  with_output_to_variable text {report_check_types -max_slew -violators}
  regexp -all -inline -line {^\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\))} $text
}

set violators [lsort -unique [slew_violators $out_dir/route.spef]]
if {[llength $violators] > 0} {
  set touched [dict create]
  set resized [dict create]
  global_route -start_incremental
  foreach name $violators {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(sg13g2_(?:buf|inv)_)(\d+)$} [[$driver getMaster] getName] -> family size]} {
      error "eco: slew over the limit at $name, whose driver is no buffer or inverter"
    }
    $driver swapMaster [$db findMaster ${family}[expr {$size < 4 ? 4 : 8}]]
    dict set resized [$driver getName] [list {*}[$driver getLocation]]
    foreach iterm [$driver getITerms] {
      touch [$iterm getNet]
    }
    lappend new_insts $driver
  }
  puts "eco: [llength $violators] pins over the slew limit after routing, [dict size $resized] drivers made larger"
  global_connect
  place_changed $resized
  reroute_touched
  detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
  set violators [slew_violators $out_dir/route.spef]
  if {[llength $violators] > 0} {
    error "eco: slew still over the limit at $violators"
  }
}
puts "eco: no pin over its slew limit after routing"

filler_placement $::env(FILL_CELLS)
global_connect

set chains_after [scan_chains $block]
write_chains $chains_after $out_dir/chains.txt
set record [open $out_dir/scan_insertions.txt w]
puts $record [join $insertions "\n"]
close $record
set record [open $out_dir/spares_used.txt w]
puts $record [join $used_spares "\n"]
close $record
set flops_before [llength [concat {*}$chains_before]]
set flops_after [llength [concat {*}$chains_after]]
if {[llength $chains_after] != [llength $chains_before] || $flops_after != $flops_before + [llength $flops]} {
  error "eco: [llength $chains_before] scan chains of $flops_before flops before the change,\
    [llength $chains_after] of $flops_after after, with [llength $flops] new flops"
}
puts "eco: [llength $chains_after] scan chains of $flops_after flops"

write_db $::env(ECO_ODB)
