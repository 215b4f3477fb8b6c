# the platform's fitted wire values with two corrections that the signed-off extraction makes: the cut
# resistances of the technology LEF, where the platform sets a tenth of them, and each corner's capacitance
# scaled as that extraction scales it. The flow's trees had been built to leads 28 to 89 ps short (run tree-2)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
set scales [dict create slow 1.12 typ 1.0 fast 0.88]

# the platform's values, read from its own file and given again for each corner
set layer_values {}
set wire_values {}
set file [open $platform/setRC.tcl]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    lappend layer_values $layer $resistance $capacitance
  } elseif {[regexp {^\s*set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
    lappend wire_values $kind $resistance $capacitance
  }
}
close $file
if {[llength $layer_values] != 15 || [llength $wire_values] != 6} {
  error "parasitics: unexpected wire values in $platform/setRC.tcl"
}
foreach scene [get_scenes] {
  set corner [get_name $scene]
  if {![dict exists $scales $corner]} {
    error "parasitics: no capacitance scale for corner $corner"
  }
  set scale [dict get $scales $corner]
  foreach {layer resistance capacitance} $layer_values {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach {kind resistance capacitance} $wire_values {
    set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}

# cut resistances in ohms from the technology LEF, given in kilohms
set cut ""
set cuts 0
set file [open $platform/lef/sg13g2_tech.lef]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*LAYER (\S+)\s*$} $line -> layer]} {
    set cut $layer
  } elseif {[regexp {^\s*TYPE\s+CUT} $line] && [regexp {^(Top)?Via\d$} $cut]} {
    set cut_layer $cut
  } elseif {[info exists cut_layer] && [regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
    set_layer_rc -via $cut_layer -resistance [expr {$ohms / 1000.0}]
    incr cuts
    unset cut_layer
  } elseif {[regexp {^\s*END (\S+)} $line -> layer] && [info exists cut_layer] && $layer eq $cut_layer} {
    unset cut_layer
  }
}
close $file
if {$cuts < 6} {
  error "parasitics: $cuts cut resistances read from the technology LEF"
}
