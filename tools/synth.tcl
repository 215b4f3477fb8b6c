set platform $::env(PLATFORM_DIR)
set out_dir $::env(SYNTH_DIR)

set_thread_count 4

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
  read_lef $platform/lef/$macro.lef
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# scan flops come in after the floorplan
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer sg13g2_buf_1

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units keep their names, logic is optimized across them
set_keep_hierarchy -all -across

read_rtl -top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# a speed grade may ask for more effort (SYNTH_OPTIONS, synthesize's own options); the base uses none
set options [expr {[info exists ::env(SYNTH_OPTIONS)] ? $::env(SYNTH_OPTIONS) : {}}]
synthesize -stages $out_dir/stages {*}$options
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt

# cells and registers of each unit, by which the event queue depth is sized
set cells [dict create]
set registers [dict create]
foreach cell [get_cells -hierarchical *] {
  set path [split [get_full_name $cell] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
  dict incr cells $unit
  dict incr registers $unit [string match sg13g2_*df* [get_property $cell ref_name]]
}
set table [open $out_dir/cells_by_unit.txt w]
puts $table [format "%-12s %8s %10s" unit cells registers]
foreach unit [lsort [dict keys $cells]] {
  puts $table [format "%-12s %8d %10d" $unit [dict get $cells $unit] [dict get $registers $unit]]
}
puts $table [format "%-12s %8d %10d" total [expr [join [dict values $cells] +]] [expr [join [dict values $registers] +]]]
close $table
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$::env(DESIGN_NAME).v
