# written by scripts/lead_aims.py from the layout of flow/compact at its first routed floorplan and that layout's sign-off extraction (run compact-1); the builder's aim for each branch, the plan's
# 1.00 ns less what the signed-off lead gained over the builder's
set memory_leads {
  u_check/u_check_bank0_hi 0.887
  u_check/u_check_bank0_lo 0.960
  u_check/u_check_bank1_hi 0.823
  u_check/u_check_bank1_lo 0.972
  u_lookup/u_lookup_way0 0.880
  u_lookup/u_lookup_way1 0.920
  u_pcr/u_pcr_hist 0.983
  u_pcr/u_pcr_state 0.915
  u_section/u_section_ram0 0.894
  u_section/u_section_ram1 0.963
  u_section/u_section_ram2 1.079
  u_section/u_section_ram3 1.087
}
