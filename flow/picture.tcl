set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# the grid is left out, since it would hide the cells
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} $::env(PNG)
