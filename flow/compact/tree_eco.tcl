# clock skew ECO on the derivative's routed database, judged as sign-off reads the tree: the flow's extraction
# with every capacitance 1.12 times nominal at the slow corner. With the west channels closed to the placer the
# wrapper registers of section memories 2 and 3 sit alone on short leaf nets beside their pins; after routing
# they arrive about 0.04 ns before the rest of the tree, which the tree's own estimate does not show. A leaf
# buffer whose every sink lies under the skew floor is swapped for the shortest delay cell that lifts all its
# sinks over the floor and keeps them under the latest register. A weaker buffer does not serve: it unloads its
# parent and drives a load of one or two registers, so its sinks arrive earlier still. The delay cells are
# narrower than the buffers they replace and keep their origin; only their nets reroute.
# the flow sources this inside a procedure, so the settings that the procedures read are global
source $::env(TSA_ROOT)/flow/clock_arrival.tcl
# the floor under the latest register, and the room kept under that register
set ::tree_eco_skew 0.23
set ::tree_eco_room 0.02
set ::tree_eco_delays {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
proc tree_eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  set in [open $spef]
  set text [read $in]
  close $in
  if {[regsub -line {^\*C_UNIT 1 PF$} $text {*C_UNIT @ PF} text] != 1} {
    error "tree eco: $spef has no capacitance unit line of 1 PF"
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef]_$corner.spef
    set out [open $scaled w]
    puts -nonewline $out [string map [list {*C_UNIT @ PF} "*C_UNIT $scale PF"] $text]
    close $out
    read_spef -corner $corner $scaled
  }
}

# slow corner arrival at the clock pin of every flop of clk, memories and clock gates left out as the tree
# check leaves them
proc tree_eco_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[regexp {^RM_IHPSG13_|lgcp} [get_property [$pin instance] ref_name]]} {
      continue
    }
    dict set arrivals [get_full_name $pin] [clock_arrival $pin slow]
  }
  return $arrivals
}

proc tree_eco_report {label arrivals} {
  set values [dict values $arrivals]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "tree eco %s: clk slow %.3f to %.3f ns, skew %.3f ns" $label $low $high [expr {$high - $low}]]
  foreach scene {slow fast} {
    puts [format "tree eco %s: %s setup worst %.3f ns, hold worst %.3f ns" $label $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return [expr {$high - $low}]
}

proc tree_eco_sinks {leaf} {
  return [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/X]] -filter "direction == input"]
}

tree_eco_extract $::env(RESULTS_DIR)/tree_eco_start.spef
set arrivals [tree_eco_arrivals]
set skew [tree_eco_report start $arrivals]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set floor [expr {$latest - $::tree_eco_skew}]
set ceiling [expr {$latest - $::tree_eco_room}]

# leaf buffers that drive a register under the floor; each of their sinks must be such a register
set leaves [dict create]
dict for {pin arrival} $arrivals {
  if {$arrival >= $floor} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set leaf [get_full_name $cell]
  puts [format "tree eco: %s at %.3f ns, behind %s (%s)" $pin $arrival $leaf [get_property $cell ref_name]]
  if {![string match sg13g2_buf_* [get_property $cell ref_name]]} {
    error "tree eco: $pin under the floor is driven by $leaf, which is no buffer"
  }
  dict set leaves $leaf 1
}
foreach leaf [dict keys $leaves] {
  foreach sink [tree_eco_sinks $leaf] {
    set name [get_full_name $sink]
    if {![dict exists $arrivals $name] || [dict get $arrivals $name] >= $floor} {
      error "tree eco: $leaf also drives $name, which is not under the floor"
    }
  }
}
puts [format "tree eco: %d leaf buffers drive registers under %.3f ns" [dict size $leaves] $floor]

# the shortest delay cell for each, chosen on the extraction before the swap
set chosen [dict create]
foreach leaf [dict keys $leaves] {
  set original [get_property [get_cells $leaf] ref_name]
  foreach master $::tree_eco_delays {
    replace_cell $leaf [lindex [get_lib_cells */$master] 0]
    set times [lmap sink [tree_eco_sinks $leaf] {clock_arrival $sink slow}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "tree eco: %s as %s, sinks at %.3f to %.3f ns" $leaf $master $low $high]
    if {$low >= $floor && $high <= $ceiling} {
      dict set chosen $leaf $master
      break
    }
  }
  replace_cell $leaf [lindex [get_lib_cells */$original] 0]
  if {![dict exists $chosen $leaf]} {
    error "tree eco: no delay cell puts the sinks of $leaf between [format %.3f $floor] and [format %.3f $ceiling] ns"
  }
}

# the swap, each cell at its origin, and the nets of the swapped cells rerouted
global_route -start_incremental
set rerouted 0
dict for {leaf master} $chosen {
  puts "tree eco: $leaf from [get_property [get_cells $leaf] ref_name] to $master"
  replace_cell $leaf [lindex [get_lib_cells */$master] 0]
  foreach iterm [[$block findInst $leaf] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
global_connect
puts "tree eco: [dict size $chosen] leaf buffers swapped, wires of $rerouted nets removed for rerouting"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_tree_eco.rpt -droute_end_iter 64 -verbose 1

tree_eco_extract $::env(RESULTS_DIR)/tree_eco_final.spef
set after [tree_eco_report final [tree_eco_arrivals]]
if {$after >= $skew} {
  error "tree eco: the skew went from [format %.3f $skew] to [format %.3f $after] ns"
}
foreach scene {slow fast} {
  if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
    error "tree eco: the $scene corner misses after the ECO"
  }
}
