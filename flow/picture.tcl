set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# the grid is left out, since it would hide the cells
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true}]

# the congestion picture shows the routing demand that the placement implies, memories counting as full
if {[info exists ::env(CONGESTION)]} {
  gui::set_heatmap RUDY ShowLegend 1
  lappend options -display_option [list {Heat Maps/Estimated Congestion (RUDY)} true]
}
save_image -width 2400 {*}$options $::env(PNG)
