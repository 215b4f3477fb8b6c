source [file join [file dirname [info script]] scan_cells.tcl]

if {![info exists ::env(DIE_AREA)] || ![info exists ::env(CORE_AREA)]} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # synthesized area with every flop as its scan twin
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
      set master [$db findMaster [dict get $scan_twin [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # core at the target utilization and aspect ratio, on the site and row grid
  set core_area [expr {($cell_area + $macro_area) / $::env(TARGET_UTILIZATION)}]
  foreach lib [$db getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} {
      set site [$lib findSite CoreSite]
    }
  }
  set site_width [expr {double([$site getWidth]) / $dbu}]
  set row_height [expr {double([$site getHeight]) / $dbu}]
  set core_width [expr {round(sqrt($core_area * $::env(TARGET_ASPECT_RATIO)) / $site_width) * $site_width}]
  set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]

  # margin of whole Metal2 and Metal3 tracks, and whole rows below the core
  set margin_x 10.08
  set margin_y 11.34
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]

  set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 $die_width $die_height]
  puts [format "outline: cells %.0f um2 with scan, macros %.0f um2, core %.0f um2" $cell_area $macro_area [expr {$core_width * $core_height}]]
  puts "outline: core $::env(CORE_AREA), die $::env(DIE_AREA)"
}
