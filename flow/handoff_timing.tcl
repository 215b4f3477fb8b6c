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

write_timing_model -scene $corner -library_name tsa_$corner -cell_name tsa $::env(LIBERTY)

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
