# supply pins of cells and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, whose TopMetal1 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# x range that every Metal4 bar of a memory supply pin spans
proc bar_range {inst pin} {
  set low -1e9
  set high 1e9
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "Metal4"} {
        continue
      }
      set rect [$shape getBox]
      [$inst getTransform] apply $rect
      set low [expr {max($low, double([$rect xMin]) / $dbu)}]
      set high [expr {min($high, double([$rect xMax]) / $dbu)}]
    }
  }
  list $low $high
}

# the periphery bars (VDD!) lie within 39 um of the pin edge and the array bars (VDDARRAY!) beyond 45 um, so each
# memory gets one VDD strap over each group and one VSS strap, clear of the regular straps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_llx [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_width [expr {double([[$block getCoreArea] dx]) / $dbu}]
set straps {}
for {set x [expr {$core_llx + $strap_offset}]} {$x < $core_llx + $core_width} {set x [expr {$x + $strap_pitch / 2}]} {
  lappend straps $x
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach {pin net} {VDD! VDD VDDARRAY! VDD VSS! VSS} {
    lassign [bar_range $inst $pin] low high
    set center [expr {round(($low + $high) / 2 / 0.01) * 0.01}]
    set chosen ""
    for {set step 0} {$step < ($high - $low) / 0.48} {incr step} {
      foreach x [list [expr {$center + $step * 0.48}] [expr {$center - $step * 0.48}]] {
        set clear [expr {$x - $strap_width / 2 - 1.0 >= $low && $x + $strap_width / 2 + 1.0 <= $high}]
        foreach other $straps {
          if {abs($x - $other) < $strap_width + 4.0} {
            set clear 0
          }
        }
        if {$clear} {
          set chosen $x
          break
        }
      }
      if {$chosen ne ""} {
        break
      }
    }
    if {$chosen eq ""} {
      error "no room for a $net strap over [$inst getName] $pin"
    }
    lappend straps $chosen
    add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $core_width \
      -offset [format %.2f [expr {$chosen - $core_llx}]] -nets $net -number_of_straps 1
  }
}

# memories: stacked vias from the straps down to the Metal4 bars, tied across on Metal5
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 80.0 -offset 20.0
add_pdn_connect -grid memories -layers {Metal4 TopMetal1}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
