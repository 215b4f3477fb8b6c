source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

# the flow's report takes both corners in one session on its own extraction; the signed-off measurement takes
# one corner a session on the sign-off run's parasitics, since several corners in one session mix their delays
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corners {slow fast}
if {[info exists ::env(SIGNED_SPEF)]} {
  set corners [list $::env(TREE_CORNER)]
}
define_corners {*}$corners
foreach {corner suffix memory_suffix} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  if {$corner ni $corners} {
    continue
  }
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$suffix.lib
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty -corner $corner $platform/lib/${macro}_$memory_suffix.lib
  }
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(TSA_FLOW_SDC)
set_propagated_clock [all_clocks]
# a build with its own parasitics file reads it in place of the platform's
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $platform/setRC.tcl
}
if {[info exists ::env(SIGNED_SPEF)]} {
  read_spef $::env(SIGNED_SPEF)
} elseif {[info exists ::env(SPEF)]} {
  # the extraction is written out and read back for each corner, because in a session of two corners it
  # reached only part of the timing and gave about half the clock latency that sign-off finds
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SPEF)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# insertion delay and skew at the flops, clock gates and memories aside
puts "clock  corner  sinks  min     mean    max     skew (ns)"
foreach clock {clk pclk} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {![regexp {^RM_IHPSG13_|lgcp} [get_property $cell ref_name]]} {
      lappend pins $pin
    }
  }
  foreach corner $corners {
    set arrivals [lmap pin $pins {clock_arrival $pin $corner}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "%-6s %-7s %5d  %.3f   %.3f   %.3f   %.3f" $clock $corner [llength $pins] $low \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $high [expr {$high - $low}]]
  }
}
report_clock_skew

# each memory against the flops of its wrapper
puts "\nmemory                               [join [lmap corner $corners {format "%-9s" "$corner lead"}] {  }]  worst input hold [join $corners { / }] (ns)"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set wrapper [string range $name 0 end-[string length /u_mem]]
  set leads {}
  foreach corner $corners {
    set arrivals {}
    foreach flop [$block getInsts] {
      if {[string first "$wrapper/" [$flop getName]] == 0 && [$flop findITerm SCD] ne "NULL"} {
        lappend arrivals [clock_arrival [get_pins "[$flop getName]/CLK"] $corner]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend leads [expr {$mean - [clock_arrival [get_pins $name/A_CLK] $corner]}]
  }
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set holds [lmap corner $corners {
    set worst 1e9
    foreach path [find_timing_paths -path_delay min -to $inputs -scene $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    set worst
  }]
  puts [format "%-36s [join [lrepeat [llength $corners] %6.3f] {     }]     [join [lrepeat [llength $corners] %6.3f] { / }]" \
    $name {*}$leads {*}$holds]
}

# hold cells by the pins that they delay: memory inputs, scan data, clock gate enables and other data
proc hold_cell {inst} {
  regexp {(^|/)hold[0-9]+$} [$inst getName]
}

proc endpoints {inst} {
  set pins {}
  set nets [list [[$inst findITerm X] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[hold_cell $load] || [string match {sg13g2_buf_*} [[$load getMaster] getName]]} {
          lappend next [[$load findITerm X] getNet]
        } else {
          lappend pins $iterm
        }
      }
    }
    set nets $next
  }
  return $pins
}

set causes [dict create memory 0 scan 0 gate 0 data 0]
set hold_cells 0
foreach inst [$block getInsts] {
  if {![hold_cell $inst]} {
    continue
  }
  incr hold_cells
  set cause ""
  foreach iterm [endpoints $inst] {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$load getMaster] isBlock]} {
      set cause memory
    } elseif {$cause ne "memory" && [string match *lgcp* [[$load getMaster] getName]]} {
      set cause gate
    } elseif {$cause eq "" && $pin eq "SCD"} {
      set cause scan
    } elseif {$pin ne "SCD" && $cause in {"" scan}} {
      set cause data
    }
  }
  if {$cause ne ""} {
    dict incr causes $cause
  }
}
puts "\nhold cells: $hold_cells; memory inputs [dict get $causes memory], scan data [dict get $causes scan],\
  clock gate enables [dict get $causes gate], other data [dict get $causes data]"

# fanout on the clock nets and the scan enable tree
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set gates 0
set widest 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set widest [expr {max($widest, [load_count $net])}]
  }
}
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    incr gates
  }
}
puts "clock gates: $gates, largest clock net fanout $widest"

# buffer trees of the scan enable and the synchronized resets; a level is a net, the port's own included
proc buffer_tree {net} {
  set nets [list $net]
  set buffers 0
  set widest 0
  set levels 0
  set loads 0
  while {[llength $nets] > 0} {
    incr levels
    set next {}
    foreach net $nets {
      set widest [expr {max($widest, [load_count $net])}]
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
          incr buffers
          lappend next [[$cell findITerm [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
        } else {
          incr loads
        }
      }
    }
    set nets $next
  }
  format "%5d loads, %4d buffers in %2d levels, largest fanout %d" $loads $buffers $levels $widest
}

puts [format "%-24s %s" "scan enable tree:" [buffer_tree [[$block findBTerm scan_en] getNet]]]
set reset_roots [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict incr reset_roots $net
}
dict for {net count} $reset_roots {
  if {$count > 64} {
    puts [format "%-24s %s" "reset tree [$net getName]:" [buffer_tree $net]]
  }
}

# slack
foreach corner $corners {
  puts [format "%s corner: setup worst %.3f ns, total %.3f ns; hold worst %.3f ns, total %.3f ns" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# margin left for the ECOs at the registers whose next state they change: the PCR loop update's results,
# its interval compare, and the register file
set results {next_frequency next_phase next_drift phase_error histogram_bin histogram_count record_send
  accuracy_error repetition_error discontinuity_error lock_lost frequency_error}
set margins [list \
  "PCR loop update results" [lmap result $results {string cat u_pcr/u_update/ $result *}] \
  "PCR interval compare" {u_pcr/u_update/repetition_q*} \
  "register file" {u_regs/*}]
if {"slow" ni $corners} {
  set margins {}
}
foreach {name patterns} $margins {
  set pins {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend pins [get_pins "[$inst getName]/D"]
        break
      }
    }
  }
  set path [lindex [find_timing_paths -path_delay max -to $pins -scene slow -group_path_count 1] 0]
  puts [format "ECO margin, %-24s %4d registers: setup worst %.3f ns at the slow corner" $name [llength $pins] \
    [get_property $path slack]]
}
report_design_area
