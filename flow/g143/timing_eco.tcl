# timing ECO on the grade's routed database. The window read paths of the register file pass weak cells
# that drive long wires with slews near 1 ns, and there the signed-off extraction reads about a tenth more
# capacitance than the flow's: the response register's setup was +0.170 ns on the flow's extraction and
# -0.375 ns at sign-off. Ends under the margin whose path has a slew over the limit are repaired against the
# flow's extraction; every other end is left out, and only changed cells move and only their nets reroute
# the flow sources this inside a procedure, so the settings that the procedures read are global
set ::timing_eco_margin 0.6
set ::timing_eco_slew 0.75
set margin $::timing_eco_margin
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# ends under the margin at the slow corner whose path has a slew over the limit
proc weak_ends {} {
  set margin $::timing_eco_margin
  set slew_limit $::timing_eco_slew
  set ends {}
  foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set worst 0.0
    foreach point [get_property $path points] {
      set worst [expr {max($worst, [get_property [get_property $point pin] slew_max])}]
    }
    if {$worst > $slew_limit} {
      lappend ends [get_full_name [get_property $path endpoint]]
      puts [format "timing eco: %s slack %.3f ns, slew up to %.3f ns" [lindex $ends end] [get_property $path slack] $worst]
    }
  }
  return $ends
}

proc report_worst {label} {
  foreach scene {slow fast} {
    puts [format "timing eco %s: %s setup worst %.3f ns, hold worst %.3f ns" $label $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

extract $::env(RESULTS_DIR)/timing_eco_start.spef
report_worst start
set ends [weak_ends]
puts "timing eco: [llength $ends] ends to repair"

if {[llength $ends] > 0} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  set kept [dict create]
  foreach end $ends {
    dict set kept $end 1
  }
  set others {}
  foreach end [concat [all_registers -data_pins] [all_registers -async_pins] [all_outputs]] {
    if {![dict exists $kept [get_full_name $end]]} {
      lappend others $end
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend others {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      lappend others [get_pins [$inst getName]/GATE]
    }
  }
  set_false_path -to $others
  repair_timing -setup -setup_margin $margin -skip_cell_moves

  # changed cells move alone, the rest stay locked
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set changed $name [$inst getLocation]
    }
  }
  puts "timing eco: [dict size $changed] cells changed: [dict keys $changed]"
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
  puts "timing eco: wires of $rerouted nets removed for rerouting"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -droute_end_iter 64 -verbose 1

  # the repaired ends on the new routes
  extract $::env(RESULTS_DIR)/timing_eco_final.spef
  set missed 0
  foreach end $ends {
    set slack [get_property [lindex [find_timing_paths -to [get_pins $end] -path_delay max -scene slow] 0] slack]
    puts [format "timing eco: %s slack %.3f ns after" $end $slack]
    if {$slack < 0} {
      incr missed
    }
  }
  if {$missed > 0} {
    error "timing eco: $missed repaired ends still miss setup at the slow corner"
  }
  unset_path_exceptions -to $others
  report_worst final
}
