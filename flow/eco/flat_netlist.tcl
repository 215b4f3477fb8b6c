set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
write_verilog $::env(FLAT_NETLIST)
