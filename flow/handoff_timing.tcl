source [file join [file dirname [info script]] clock_arrival.tcl]

# the kit has no memory view at -40 C, so the fast corner takes the memories' -55 C view
set corner $::env(CORNER)
set memory_corner [string map {m40C m55C} $corner]
define_corners $corner
read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/${macro}_$memory_corner.lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set mode $::env(MODE)
set library [expr {$mode eq "func" ? "tsa_$corner" : "tsa_${mode}_$corner"}]
write_timing_model -scene $corner -library_name $library -cell_name tsa $::env(LIBERTY)

# the top reads how the model stands to the block's derates from its first lines
set file [open $::env(LIBERTY)]
set written [read $file]
close $file
set file [open $::env(LIBERTY) w]
puts $file "/*
 * tsa, timing model of the [dict get {func functional shift "scan shift"} $mode] mode (tsa_$mode.sdc) at $corner,
 * written from the routed block and this corner's parasitics with the clocks propagated.
 *
 * The setup and hold tables hold the block's own 5% derates (0.95 early, 1.05 late, on cell and net
 * delays). The top must not derate them again: it sets no -cell_check derate on this cell.
 *
 * The clock-to-output arcs carry no derate. The top's -cell_delay derates of 0.95 early and 1.05 late
 * must reach this cell as they reach any other, and the outputs then match the block's flat timing.
 * The clock tree arcs give the insertion delay midway between early and late, for the top's own
 * balancing. The timer takes no delay from them.
 *
 * The checks from rst_n and presetn count from the clock at this cell's pin, like every other check,
 * while their budget is a max delay that ignores clock latency. The top takes the block's insertion
 * delay off that bound, and the max clock tree arc of clk serves for it.
 *
 * make handoff compares this model with the block's flat timing, port by port.
 */"
puts -nonewline $file $written
close $file

# insertion delay to the flops and to each memory clock pin, clock gates aside
set out [open $::env(LATENCY) w]
puts $out "# $corner: clock arrival in ns from an ideal edge at the port, midway between early and late"
puts $out [format "%-5s  %-45s  %5s  %6s  %6s  %6s" clock sinks count min mean max]
foreach clock {clk pclk} {
  set registers {}
  set memories {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
      lappend memories $pin
    } elseif {![string match *lgcp* [get_property $cell ref_name]]} {
      lappend registers $pin
    }
  }
  set rows [list registers $registers "memory clock pins" $memories]
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $memories] {
    lappend rows [get_full_name $pin] [list $pin]
  }
  foreach {label pins} $rows {
    if {[llength $pins] == 0} {
      continue
    }
    set arrivals [lmap pin $pins {clock_arrival $pin $corner}]
    puts $out [format "%-5s  %-45s  %5d  %6.3f  %6.3f  %6.3f" $clock $label [llength $pins] \
      [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [tcl::mathfunc::max {*}$arrivals]]
  }
}
close $out
