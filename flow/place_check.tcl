set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow fast
foreach {corner suffix memory_suffix} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$suffix.lib
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty -corner $corner $platform/lib/${macro}_$memory_suffix.lib
  }
}
read_db $::env(ODB)
# a build with its own parasitics file reads it in place of the platform's
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $platform/setRC.tcl
}

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

# constraints: every name matches, and every endpoint is timed
# the queries are wrapped while the constraints are read, to count those that find nothing
set unmatched 0
foreach {command kind} {get_ports port get_pins pin get_cells instance get_nets net get_clocks clock} {
  rename $command original_$command
  proc $command {args} [format {
    set found [original_%s {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      global unmatched
      incr unmatched
      puts "FAIL %s matches nothing: [lindex $args end]"
    }
    return $found
  } $command $kind]
}
read_sdc $::env(TSA_FLOW_SDC)
foreach {command kind} {get_ports port get_pins pin get_cells instance get_nets net get_clocks clock} {
  rename $command {}
  rename original_$command $command
}
if {$unmatched > 0} {
  fail "$unmatched constraint names match nothing"
}
estimate_parasitics -placement
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock}
puts $setup_report
# the spare flops' clock pins are tied low until an ECO uses them
set listed {}
foreach line [split $setup_report "\n"] {
  if {[regexp {^  (\S+)$} $line -> pin] && ![string match spare_* $pin]} {
    lappend listed $pin
  }
}
if {[regexp {[1-9][0-9]* unconstrained endpoints} $setup_report] || [llength $listed] > 0} {
  fail "unconstrained endpoints or unclocked registers: [lrange $listed 0 9]"
}

# memories: placed, on the grid, inside the core, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % 5 || $y % 5} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
        && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      fail "$name overlaps [$other getName]"
    }
  }
}
if {[check_placement -verbose] > 0} {
  fail "placement is not legal"
}

# supplies: every pin on its net, every net one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net grid: $message"
  }
}

# results
report_design_area
puts [format "slow corner setup: worst slack %.3f ns, total negative slack %.3f ns" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts [format "fast corner hold: worst slack %.3f ns" [worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 3 -format end
if {[llength $failures] > 0} {
  puts "place check: fail, [llength $failures] faults"
} else {
  puts "place check: pass"
}
