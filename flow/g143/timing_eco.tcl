# timing ECO on the grade's routed database, judged on the extraction corners that sign-off reads: the flow's
# extraction with every capacitance 1.12 times nominal at the slow corner and 0.88 times at the fast one
# (resistance and via resistance as extracted). The window read paths of the register file and the clock gate
# enables behind evt_ready pass weak cells that drive long wires, whose slack falls by up to half a nanosecond
# between the nominal and the slow extraction. Ends under the margin at the slow corner, clock gate enables
# included, are repaired; memory inputs whose slew passes the memories' limit get a stronger driver. Every
# other end is left out, only changed cells move and only their nets reroute.
# the flow sources this inside a procedure, so the settings that the procedures read are global
set ::timing_eco_margin 0.1
# the memories' input transition limit in their slow view, with 5% kept for the sign-off delay calculation
set ::timing_eco_memory_slew [expr {0.5952 * 0.95}]
set ::timing_eco_scale {slow 1.12 fast 0.88}
set margin $::timing_eco_margin
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
# one extraction, written once for each corner with its capacitance unit scaled
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  set in [open $spef]
  set text [read $in]
  close $in
  if {[regsub -line {^\*C_UNIT 1 PF$} $text {*C_UNIT @ PF} text] != 1} {
    error "timing eco: $spef has no capacitance unit line of 1 PF"
  }
  dict for {corner scale} $::timing_eco_scale {
    set scaled [file rootname $spef]_$corner.spef
    set out [open $scaled w]
    puts -nonewline $out [string map [list {*C_UNIT @ PF} "*C_UNIT $scale PF"] $text]
    close $out
    read_spef -corner $corner $scaled
  }
}

# ends under the margin at the slow corner
proc weak_ends {} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $::timing_eco_margin] {
    lappend ends [get_full_name [get_property $path endpoint]]
    puts [format "timing eco: %s slack %.3f ns from %s" [lindex $ends end] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
  return $ends
}

# memory input pins whose slew passes the limit at the slow corner, with their drivers
proc slow_memory_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew > $::timing_eco_memory_slew} {
        set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1} {
          error "timing eco: [get_full_name $pin] has [llength $drivers] drivers"
        }
        lappend found [get_full_name $pin] [get_full_name [get_cells -of_objects $drivers]] $slew
      }
    }
  }
  return $found
}

# the next drive strength of a cell's family in the library, or nothing
proc stronger {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
    return ""
  }
  foreach next {2 4 8 16} {
    if {$next > $drive && [llength [get_lib_cells -quiet */${family}_$next]] > 0} {
      return ${family}_$next
    }
  }
  return ""
}

proc report_worst {label} {
  foreach scene {slow fast} {
    puts [format "timing eco %s: %s setup worst %.3f ns, hold worst %.3f ns" $label $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

# one round: the memory inputs' drivers get their next drive strength, the ends are repaired with every other end
# left out, the changed cells alone move, and their nets reroute
proc repair_round {round ends pins} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  foreach {pin driver slew} $pins {
    set master [[[$block findInst $driver] getMaster] getName]
    set next [stronger $master]
    if {$next eq ""} {
      error "timing eco: $driver ($master) at $pin has no stronger cell"
    }
    puts [format "timing eco: %s slew %.3f ns, %s from %s to %s" $pin $slew $driver $master $next]
    replace_cell $driver [lindex [get_lib_cells */$next] 0]
  }

  set others {}
  if {[llength $ends] > 0} {
    set kept [dict create]
    foreach end $ends {
      dict set kept $end 1
    }
    foreach end [concat [all_registers -data_pins] [all_registers -async_pins] [all_outputs]] {
      if {![dict exists $kept [get_full_name $end]]} {
        lappend others $end
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend others {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
      } elseif {[$inst findITerm GCLK] ne "NULL" && ![dict exists $kept [$inst getName]/GATE]} {
        lappend others [get_pins [$inst getName]/GATE]
      }
    }
    set_false_path -to $others
    repair_timing -setup -setup_margin $::timing_eco_margin -skip_cell_moves
  }

  # changed cells move alone, the rest stay locked
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set changed $name [$inst getLocation]
    }
  }
  puts "timing eco round $round: [dict size $changed] cells changed: [lsort [dict keys $changed]]"
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set rerouted 0
  dict for {name location} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  puts "timing eco round $round: wires of $rerouted nets removed for rerouting"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco$round.rpt -droute_end_iter 64 -verbose 1

  extract $::env(RESULTS_DIR)/timing_eco_$round.spef
  if {[llength $others] > 0} {
    unset_path_exceptions -to $others
  }
}

extract $::env(RESULTS_DIR)/timing_eco_start.spef
report_worst start
set ends [weak_ends]
set pins [slow_memory_pins]
puts "timing eco: [llength $ends] ends to repair, [expr {[llength $pins] / 3}] memory inputs over the slew limit"

# a reroute can move a memory input over the limit that was under it, so rounds of the memory inputs alone follow
# while one is over, three rounds at most
set round 0
while {[llength $ends] > 0 || [llength $pins] > 0} {
  incr round
  if {$round > 3} {
    break
  }
  repair_round $round $ends $pins
  set missed 0
  foreach end $ends {
    set slack [get_property [lindex [find_timing_paths -to [get_pins $end] -path_delay max -scene slow] 0] slack]
    puts [format "timing eco: %s slack %.3f ns after round %d" $end $slack $round]
    if {$slack < 0} {
      incr missed
    }
  }
  if {$missed > 0} {
    error "timing eco: $missed repaired ends still miss setup at the slow corner"
  }
  set ends {}
  set pins [slow_memory_pins]
  foreach {pin driver slew} $pins {
    puts [format "timing eco: %s slew %.3f ns after round %d" $pin $slew $round]
  }
}
report_worst final
if {[llength $pins] > 0} {
  error "timing eco: [expr {[llength $pins] / 3}] memory inputs still over the slew limit after three rounds"
}
foreach scene {slow fast} {
  if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
    error "timing eco: the $scene corner misses after the ECO"
  }
}
