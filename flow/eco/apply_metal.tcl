set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/scan_cells.tcl
source $flow_dir/scan_trace.tcl
source $flow_dir/eco/chains.tcl

set_thread_count 4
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
set unit [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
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

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  return $count
}

# from the nearest pin of a net; a net that feeds buffers, the trunk of a tree, counts as far
proc distance_to {net point} {
  global unit
  set best ""
  set trunk 0
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set trunk 1
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set distance [expr {abs([$box xMin] - [lindex $point 0]) + abs([$box yMin] - [lindex $point 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  expr {$best + $trunk * 500 * $unit}
}

# of nets that carry the same value, the nearest with room for one more load
proc nearest {nets point} {
  global block unit
  set best ""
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

# nets of one value: the listed nets and every net that buffers drive from them, such as a reset tree's
proc buffered {names} {
  global block
  set found {}
  set work $names
  while {[llength $work] > 0} {
    set work [lassign $work name]
    if {[lsearch -exact $found $name] >= 0} {
      continue
    }
    lappend found $name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend work [$output getName]
        }
      }
    }
  }
  return $found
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

# clock leaves of a root: nets of the tree that clock scan flops
proc clock_leaves {root} {
  global block
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [leaf_root $net] ne $root} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

proc wire_length {net} {
  global unit
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  expr {[$wire getLength] / double($unit)}
}

# worst paths through the touched pins, by corner
proc touched_timing {label pins} {
  global out_dir
  set report [open $out_dir/timing_$label.txt w]
  foreach scene {slow fast} {
    foreach {kind delay} {setup max hold min} {
      set slack 1e9
      set paths [find_timing_paths -through $pins -path_delay $delay -scene $scene -group_path_count 5]
      foreach path $paths {
        set slack [expr {min($slack, [get_property $path slack])}]
        puts $report [format "%-5s %-5s %8.3f  %s -> %s" $scene $kind [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
      puts [format "eco %s: %s %s worst %.3f ns over %d paths" $label $scene $kind $slack [llength $paths]]
    }
    report_checks -through $pins -path_delay min_max -scene $scene -fields {fanout cap slew} -digits 3 \
      > $out_dir/paths_${label}_$scene.txt
  }
  close $report
}

set chains_before [scan_chains $block]
write_chains $chains_before $out_dir/chains_start.txt
set cells_before [llength [$block getInsts]]

source $flow_dir/route_layers.tcl
global_route -start_incremental

# the edit list: spare cells take the patch's connections, then the changed endpoints move
set edits [open $::env(EDITS)]
set crowded {}
set deferred {}
set spares {}
set flops {}
while {[gets $edits line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || [string index $line 0] eq "#"} {
    continue
  }
  switch [lindex $fields 0] {
    spare {
      lassign $fields kind name master
      set inst [inst_named $name]
      if {[[$inst getMaster] getName] ne $master || ![string match spare_* $name]} {
        error "eco: $name is no spare $master"
      }
      $inst setDoNotTouch 0
      lappend spares $inst
      if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
      }
      foreach connection [lrange $fields 3 end] {
        regexp {^([^=]+)=(.*)$} $connection -> pin nets
        set nets [split $nets |]
        if {[string index $nets 0] eq "@" || [llength $nets] > 1} {
          dict set deferred $inst $pin $nets
        } elseif {[load_count [net_named [lindex $nets 0]]] >= 8} {
          lappend crowded $inst $pin [lindex $nets 0]
        } else {
          attach $inst $pin [net_named [lindex $nets 0]]
        }
      }
    }
    connect {
      lassign $fields kind name pin net
      attach [inst_named $name] $pin [net_named $net]
    }
    default {
      error "eco: a metal-only change has no edit [lindex $fields 0]"
    }
  }
}
close $edits

# an input on a net that already has 8 loads: the nearest free spare buffer hangs on the net, and the new input
# and the net's load nearest that buffer move behind it
foreach {inst pin name} $crowded {
  set net [net_named $name]
  set point [center $inst]
  set buffer ""
  foreach spare [$block getInsts] {
    if {![string match spare_* [$spare getName]] || [[$spare getMaster] getName] ne "sg13g2_buf_2" ||
        [lsearch -exact $spares $spare] >= 0} {
      continue
    }
    set output [[$spare findITerm X] getNet]
    if {$output ne "NULL" && [load_count $output] > 0} {
      continue
    }
    lassign [center $spare] x y
    set cost [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$buffer eq "" || $cost < $buffer_cost} {
      set buffer $spare
      set buffer_cost $cost
    }
  }
  if {$buffer eq ""} {
    error "eco: $name has 8 loads and no spare buffer is free"
  }
  $buffer setDoNotTouch 0
  lappend spares $buffer
  lassign [center $buffer] x y
  set moved ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $buffer} {
      continue
    }
    lassign [center [$iterm getInst]] load_x load_y
    set cost [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$moved eq "" || $cost < $moved_cost} {
      set moved $iterm
      set moved_cost $cost
    }
  }
  set output [[$buffer findITerm X] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${prefix}_split_[llength $spares]]
    [$buffer findITerm X] connect $output
  }
  set moved_inst [$moved getInst]
  set moved_pin [[$moved getMTerm] getName]
  attach $buffer A $net
  attach $moved_inst $moved_pin $output
  attach $inst $pin $output
  puts "eco: $name at 8 loads: [$buffer getName] takes [$inst getName]/$pin and [$moved_inst getName]/$moved_pin"
}

# clocks and resets of the spare flops: the leaf of their domain nearest to them with room, and the nearest
# net of the reset tree with room
set insertions {}
dict for {inst pins} $deferred {
  set point [center $inst]
  dict for {pin nets} $pins {
    if {[string index $nets 0] eq "@"} {
      set leaves [clock_leaves [string range $nets 1 end]]
      set open [lmap net $leaves {expr {[load_count $net] < 8 ? $net : [continue]}}]
      if {[llength $open] == 0} {
        error "eco: every clock leaf under $nets is full, so [$inst getName] needs a buffer"
      }
      set net [nearest [lmap net $open {$net getName}] $point]
      attach $inst $pin $net
      puts "eco: [$inst getName] clocked from [$net getName], [load_count $net] loads with it"
    } else {
      set net [nearest [buffered $nets] $point]
      attach $inst $pin $net
      puts "eco: [$inst getName]/$pin on [$net getName], [load_count $net] loads with it"
    }
  }
}

# scan: each spare flop goes into a chain of its clock, ahead of the nearest flop on the same leaf if there is one
foreach flop $flops {
  set point [center $flop]
  set leaf [[$flop findITerm CLK] getNet]
  set domain [clock_root $leaf]
  set best ""
  foreach inst [$block getInsts] {
    if {$inst eq $flop || [lsearch -exact $flops $inst] >= 0 || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set shift_in [[$inst findITerm SCD] getNet]
    if {$shift_in eq "NULL" || [string match spare_* [$inst getName]] || [clock_root [[$inst findITerm CLK] getNet]] ne $domain} {
      continue
    }
    lassign [center $inst] x y
    set cost [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {[[$inst findITerm CLK] getNet] ne $leaf} {
      set cost [expr {$cost + 1000 * $unit}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "eco: no scan flop on $domain for [$flop getName]"
  }
  attach $flop SCD [[$best findITerm SCD] getNet]
  attach $flop SCE [[$best findITerm SCE] getNet]
  attach $best SCD [[$flop findITerm Q] getNet]
  lappend insertions "[$flop getName] ahead of [$best getName]"
}
foreach inst $spares {
  if {[lsearch -exact $flops $inst] < 0} {
    $inst setDoNotTouch 1
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  error "eco: the cell count went from $cells_before to [llength [$block getInsts]]"
}
puts "eco: [llength $spares] spares taken, [llength $flops] of them flops"

# only the touched nets are routed again
set length_before 0.0
set count 0
set listing [open $out_dir/nets_rerouted.txt w]
dict for {name net} $touched {
  set before [wire_length $net]
  set length_before [expr {$length_before + $before}]
  dict set lengths $name $before
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr count
}
puts "eco: wires of $count nets removed for rerouting"
global_route -end_incremental

set touched_pins {}
dict for {name net} $touched {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$net getSigType] ne "CLOCK"} {
      lappend touched_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
}
set touched_pins [lsort -unique $touched_pins]

estimate_parasitics -global_routing
foreach scene {slow fast} {
  puts [format "eco global_route: %s whole design setup worst %.3f ns, hold worst %.3f ns" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
touched_timing global_route [get_pins $touched_pins]

detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

# wire added, and timing on the extracted wires
set length_after 0.0
dict for {name net} $touched {
  set after [wire_length $net]
  set length_after [expr {$length_after + $after}]
  puts $listing [format "%-48s %9.1f %9.1f" $name [dict get $lengths $name] $after]
}
close $listing
puts [format "eco: %d nets rerouted, wire %.1f um before and %.1f um after, %+.1f um" $count $length_before \
  $length_after [expr {$length_after - $length_before}]]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/route.spef
}
foreach scene {slow fast} {
  puts [format "eco detailed_route: %s whole design setup worst %.3f ns, hold worst %.3f ns" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
touched_timing detailed_route [get_pins $touched_pins]
with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
puts "eco: limits after routing\n$text"

global_connect
set chains_after [scan_chains $block]
write_chains $chains_after $out_dir/chains.txt
set record [open $out_dir/scan_insertions.txt w]
puts $record [join $insertions "\n"]
close $record
set flops_before [llength [concat {*}$chains_before]]
set flops_after [llength [concat {*}$chains_after]]
if {[llength $chains_after] != [llength $chains_before] || $flops_after != $flops_before + [llength $flops]} {
  error "eco: [llength $chains_before] scan chains of $flops_before flops before the change,\
    [llength $chains_after] of $flops_after after, with [llength $flops] spare flops taken"
}
puts "eco: [llength $chains_after] scan chains of $flops_after flops"

write_db $::env(ECO_ODB)
