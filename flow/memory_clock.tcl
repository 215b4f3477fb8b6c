source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a memory is clocked this much ahead of its interface registers at the slow corner, which covers most of the
# hold that its inputs need and adds the same to the read margin
set lead 1.0
set buffer_cell sg13g2_buf_8
set trim_cells {sg13g2_buf_8 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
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

# the pin of a net nearest a point: one of its cells, or its port
proc nearest_pin {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set distance [expr {abs([$box xMax] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$box xMax] [$box yMin]]
    }
  }
  lrange $best 1 2
}

# the branch leaves the tree's net through a tap buffer at the net's pin nearest the memory, so that the tree
# carries one pin and a short wire more, and runs to the trim cell through a repeater every 1,000 um
proc hang_branch {wrapper net trim} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[string match $wrapper/memory_clock_tap* [$inst getName]]} {
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  lassign [$trim getLocation] x y
  lassign [nearest_pin $net $x $y] tap_x tap_y
  set length [expr {(abs($x - $tap_x) + abs($y - $tap_y)) / double($dbu)}]
  set spacing [expr {[info exists ::memory_repeater_spacing] ? $::memory_repeater_spacing : 1000.0}]
  set stages [expr {1 + int($length / $spacing)}]
  set input $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] $wrapper/memory_clock_tap_$stage]
    $buffer setLocation [expr {round($tap_x + ($x - $tap_x) * $stage / double($stages))}] \
      [expr {round($tap_y + ($y - $tap_y) * $stage / double($stages))}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $wrapper/memory_clock_tap_${stage}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set input $output
  }
  [$trim findITerm A] disconnect
  [$trim findITerm A] connect $input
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
  # a speed grade plans a lead for each memory
  if {[info exists ::memory_lead_plan]} {
    set lead [dict get $::memory_lead_plan $wrapper]
  }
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

  # and a trim cell ahead of it, a buffer or a delay cell, whose output keeps a sharp edge through the buffer
  set trim [odb::dbInst_create $block [$db findMaster [lindex $trim_cells 0]] $wrapper/memory_clock_trim]
  $trim setLocation $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $trim setPlacementStatus PLACED
  set trim_net [odb::dbNet_create $block $wrapper/memory_clock_trim_out]
  $trim_net setSigType CLOCK
  [$trim findITerm X] connect $trim_net
  [$buffer findITerm A] connect $trim_net

  # walk up the men_q branch, over nets of the right polarity and free fanout, and take the net and trim cell
  # that come nearest the lead; the delay cells fill the gaps of up to 0.5 ns between branch points
  set best ""
  set candidates [tree_path $reference]
  if {[info exists ::memory_trunk_nets]} {
    foreach trunk $::memory_trunk_nets {
      lappend candidates $trunk 0
    }
  }
  foreach {candidate inverted} $candidates {
    if {$inverted || [load_count $candidate] >= $fanout_limit} {
      continue
    }
    hang_branch $wrapper $candidate $trim
    set earliest ""
    foreach cell $trim_cells {
      $trim swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
      set arrival [clock_arrival [get_pins $name/A_CLK] slow]
      if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
        set best $candidate
        set best_cell $cell
        set best_arrival $arrival
      }
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
    if {$earliest <= $target - 1.0} {
      break
    }
  }
  hang_branch $wrapper $best $trim
  $trim swapMaster [$db findMaster $best_cell]
  lappend table [format "%-36s %6.3f %6.3f %6.3f %s %s" $name $registers $best_arrival \
    [expr {$registers - $best_arrival}] [$best getName] $best_cell]
}
estimate_parasitics -placement

puts "memory clocks: slow corner arrivals in ns"
puts [format "%-36s %6s %6s %6s %s" memory flops pin lead "branch, trim cell"]
puts [join $table "\n"]
