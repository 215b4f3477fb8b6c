# setup slack at placement of the clock gates whose enables come late in the cycle: from a port within the cycle
# or from deep logic. Fails where one is under GATE_MIN_SLACK (ns)
set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(ODB)
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set least $::env(GATE_MIN_SLACK)
set failed 0
set count 0
foreach pattern $::env(GATE_PINS) {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    puts "FAIL  $pattern: no such gate pin"
    incr failed
  }
  foreach pin $pins {
    set slack [get_property [find_timing_paths -to $pin -path_delay max] slack]
    set verdict [expr {$slack < $least ? "FAIL" : "ok  "}]
    puts [format "%s  %-50s setup slack %.3f ns" $verdict [get_full_name $pin] $slack]
    incr failed [expr {$slack < $least}]
    incr count
  }
}
puts "gate enables: $count checked, $failed under $least ns"
exit [expr {$failed > 0}]
