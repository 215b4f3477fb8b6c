source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a memory is clocked this much ahead of its interface registers at the slow corner, which covers most of the
# hold that its inputs need and adds the same to the read margin
set lead 0.8
set buffer_cell sg13g2_buf_4
set fanout_limit 8

# clock nets from a register's clock pin up to the port, each with its polarity against the register's
proc tree_path {iterm} {
  set path {}
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend path $net $inverted
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    if {[string match {sg13g2_inv_*} [[$cell getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set table {}
foreach name $::memory_clocks {
  set macro [$block findInst $name]
  set wrapper [string range $name 0 end-[string length /u_mem]]

  # interface registers: every flop of the wrapper
  set arrivals {}
  set reference ""
  foreach inst [$block getInsts] {
    if {[string first "$wrapper/" [$inst getName]] != 0 || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    lappend arrivals [clock_arrival [get_pins "[$inst getName]/CLK"] slow]
    if {[string match */men_q* [$inst getName]]} {
      set reference [$inst findITerm CLK]
    }
  }
  set registers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$registers - $lead}]

  # own buffer beside the clock pin, outside the keep-out
  set pin_box [[$macro findITerm A_CLK] getBBox]
  set macro_box [$macro getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set step [expr {round(12.0 * $dbu)}]
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] $wrapper/memory_clock_buffer]
  if {$pin_x - [$macro_box xMin] > [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMax] + $step}]
  } else {
    set x [expr {[$macro_box xMin] - $step - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $wrapper/memory_clock]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  [$macro findITerm A_CLK] connect $net

  # walk up the men_q branch to the latest net of the right polarity and free fanout that is early enough
  set best ""
  foreach {candidate inverted} [tree_path $reference] {
    if {$inverted || [load_count $candidate] >= $fanout_limit} {
      continue
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $candidate
    estimate_parasitics -placement
    set arrival [clock_arrival [get_pins $name/A_CLK] slow]
    if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
      set best $candidate
      set best_arrival $arrival
    }
    if {$arrival <= $target} {
      break
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best
  lappend table [format "%-36s %6.3f %6.3f %6.3f %s" $name $registers $best_arrival \
    [expr {$registers - $best_arrival}] [$best getName]]
}
estimate_parasitics -placement

puts "memory clocks: slow corner arrivals in ns"
puts [format "%-36s %6s %6s %6s %s" memory flops pin lead branch]
puts [join $table "\n"]
