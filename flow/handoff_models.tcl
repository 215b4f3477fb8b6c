source [file join [file dirname [info script]] clock_arrival.tcl]

set corner $::env(CORNER)
set memory_corner [string map {m40C m55C} $corner]
set side $::env(SIDE)
set out [open $::env(FIGURES) w]
puts $out "# $side $::env(MODE) $corner"
define_corners $corner
read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib

proc by_name {objects} {
  lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $objects
}

# flat: the routed block as signed off
if {$side eq "flat"} {
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/${macro}_$memory_corner.lib
  }
  read_db $::env(ODB)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $out "reference $name [mean_clock_arrival $name $corner]"
  }

  # clock arrival at every register and memory clock pin, midway between early and late; the driving cell's
  # delay on the clock port is still in it, and the comparison takes it off
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set slew [get_property [get_ports $name] slew_max_rise]
    set sinks {registers {} memories {}}
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
        dict lappend sinks memories [clock_arrival $pin $corner]
      } elseif {![string match *lgcp* [get_property $cell ref_name]]} {
        dict lappend sinks registers [clock_arrival $pin $corner]
      }
    }
    dict for {kind delays} $sinks {
      if {[llength $delays]} {
        puts $out "latency $name $kind [llength $delays] [tcl::mathfunc::min {*}$delays]\
          [tcl::mathfunc::max {*}$delays] $slew"
      }
    }
  }
}

# model: the block's Liberty model alone in a wrapper, under the port budgets that the top reads
if {$side eq "model"} {
  read_liberty -corner $corner $::env(MODEL)
  set buses {}
  foreach pin [get_lib_pins */tsa/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses [list $base $direction] $bit
    } else {
      dict set buses [list $name $direction] {}
    }
  }
  set wrapper [open $::env(WRAPPER) w]
  puts $wrapper "module tsa_wrapper ([join [lmap key [dict keys $buses] {lindex $key 0}] {, }]);"
  dict for {key bits} $buses {
    lassign $key base direction
    if {[llength $bits]} {
      puts $wrapper "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
    } else {
      puts $wrapper "  $direction $base;"
    }
  }
  set connections [lmap key [dict keys $buses] {string cat . [lindex $key 0] ( [lindex $key 0] )}]
  puts $wrapper "  tsa u_tsa ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $::env(WRAPPER)
  link_design tsa_wrapper

  # budgets count from the block's mean register arrival, which the flat session of this corner measured
  set reference {}
  set flat [open $::env(FLAT_FIGURES)]
  foreach line [split [read $flat] \n] {
    if {[regexp {^reference (\S+) (\S+)$} $line -> clock arrival]} {
      dict set reference $clock $arrival
    }
  }
  close $flat

  set budgets [open $::env(BUDGETS)]
  set rows {}
  foreach line [split [read $budgets] \n] {
    if {[regexp {^(\w+)\s+(\S+)\s+(input|output)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*(.*)$} $line -> mode port \
          direction clock max min driver load notes] && $mode eq $::env(MODE)} {
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> base high low]} {
        set ports {}
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend ports [get_ports $base\[$bit\]]
        }
      } else {
        set ports [get_ports $port]
      }
      lappend rows [list $ports $direction $clock $max $min $driver $load $notes]
    }
  }
  close $budgets
  if {![llength $rows]} {
    error "no port budgets of mode $::env(MODE) in $::env(BUDGETS)"
  }

  foreach row $rows {
    lassign $row ports direction clock max min driver load notes
    if {[regexp {clock (\w+), period ([0-9.]+) ns} $notes -> name period]} {
      create_clock -name $name -period $period $ports
    }
  }
  set_propagated_clock [all_clocks]

  # the top applies the derates of the mode's constraints; they reach the model's delay arcs and leave its
  # checks alone. Only top-level lines are taken, since a derate under a condition can't be applied here.
  set constraints [open $::env(SDC)]
  set derates {}
  foreach line [split [read $constraints] \n] {
    if {[regexp {^\s+set_timing_derate\M} $line]} {
      error "derate under a condition in $::env(SDC): [string trim $line]"
    }
    if {[regexp {^set_timing_derate\M} $line]} {
      lappend derates $line
    }
  }
  close $constraints
  if {![llength $derates]} {
    error "no set_timing_derate line in $::env(SDC)"
  }
  foreach derate $derates {
    puts "derate from $::env(SDC): $derate"
    eval $derate
  }

  foreach row $rows {
    lassign $row ports direction clock max min driver load notes
    if {[regexp {held at ([01])} $notes -> value]} {
      set_case_analysis $value $ports
    }
    if {$driver ne "-"} {
      lassign [split $driver /] cell pin
      set_driving_cell -lib_cell $cell -pin $pin $ports
    }
    if {$load ne "-"} {
      set_load [expr {$load / 1000.0}] $ports
    }
  }
  foreach row $rows {
    lassign $row ports direction clock max min driver load notes
    if {$clock eq "-"} {
      continue
    }
    set offset [dict get $reference $clock]
    if {$direction eq "input"} {
      set_input_delay -clock $clock -max [expr {$max + $offset}] $ports
      set_input_delay -clock $clock -min [expr {$min + $offset}] $ports
    } else {
      set_output_delay -clock $clock -max [expr {$max - $offset}] $ports
      set_output_delay -clock $clock -min [expr {$min - $offset}] $ports
    }
    if {[regexp {max delay ([0-9.]+) ns} $notes -> bound]} {
      set_max_delay $bound -ignore_clock_latency -from $ports
    }
    if {[string match "*no hold check*" $notes]} {
      set_false_path -hold -from $ports
    }
  }
}

# every port, the worst path from each input to each clock, and the arrivals at each output
foreach port [by_name [get_ports *]] {
  if {[get_property $port direction] ni {power ground}} {
    puts $out "port [get_full_name $port] [get_property $port direction]"
  }
}
foreach port [by_name [all_inputs]] {
  foreach clock [all_clocks] {
    foreach delay {max min} {
      with_output_to_variable paths {
        report_checks -from $port -to $clock -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
          -format json -digits 6
      }
      puts $out "paths [get_full_name $port] [get_name $clock] $delay"
      puts $out [string trim $paths]

      # the report rounds to four digits, so the times that the figures subtract are read again in full
      foreach end [find_timing_paths -from $port -to $clock -path_delay $delay -group_path_count 1 \
          -endpoint_path_count 1] {
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set pin [get_property $end endpoint_clock_pin]
        set early -
        set late -
        if {$pin ne ""} {
          with_output_to_variable arrivals {report_arrival -scene $corner -digits 6 $pin}
          regexp "\\([get_name $clock] \\^\\) r (\\S+):(\\S+)" $arrivals -> early late
        }
        puts $out "end [get_full_name $port] [get_name $clock] $delay [get_full_name [get_property $end endpoint]]\
          [get_property $end arrival] $start $early $late"
      }
    }
  }
}
foreach port [by_name [all_outputs]] {
  with_output_to_variable arrivals {report_arrival -scene $corner -digits 6 $port}
  foreach line [split [string trim $arrivals] \n] {
    puts $out "arrival [get_full_name $port] $line"
  }
}
close $out
