read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $::env(PLATFORM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
write_sdc -digits 4 $::env(WRITTEN_SDC)
