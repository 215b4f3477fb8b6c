source [file join [file dirname [info script]] clock_arrival.tcl]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow fast
foreach {corner suffix memory_suffix} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$suffix.lib
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty -corner $corner $platform/lib/${macro}_$memory_suffix.lib
  }
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(TSA_FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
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
  foreach corner {slow fast} {
    set arrivals [lmap pin $pins {clock_arrival $pin $corner}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "%-6s %-7s %5d  %.3f   %.3f   %.3f   %.3f" $clock $corner [llength $pins] $low \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $high [expr {$high - $low}]]
  }
}
report_clock_skew

# each memory against the flops of its wrapper
puts "\nmemory                               slow lead  fast lead  worst input hold slow / fast (ns)"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set wrapper [string range $name 0 end-[string length /u_mem]]
  set leads {}
  foreach corner {slow fast} {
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
  set holds [lmap corner {slow fast} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay min -to $inputs -scene $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    set worst
  }]
  puts [format "%-36s %6.3f     %6.3f     %6.3f / %6.3f" $name {*}$leads {*}$holds]
}

# hold cells, and those that end at a memory pin
set hold_cells 0
set at_memories 0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr hold_cells
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr at_memories
      break
    }
  }
}
puts "\nhold cells: $hold_cells, $at_memories of them at memory pins"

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

set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
set levels 0
while {[llength $nets] > 0} {
  incr levels
  set next {}
  foreach net $nets {
    set widest [expr {max($widest, [load_count $net])}]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
        incr buffers
        lappend next [[$cell findITerm [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
      }
    }
  }
  set nets $next
}
puts "scan enable tree: $buffers buffers in $levels levels, largest fanout $widest"

# slack
foreach corner {slow fast} {
  puts [format "%s corner: setup worst %.3f ns, total %.3f ns; hold worst %.3f ns, total %.3f ns" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_design_area
