# the planned lead of each memory's clock pin ahead of the mean of its wrapper's registers, in ns at the slow
# corner, for the 143 MHz speed grade. The section memories at the east end take less, since their branches
# from the clock root are the longest and their read data registers stand beside their pins
set memory_leads {
  u_lookup/u_lookup_way0 1.5
  u_lookup/u_lookup_way1 1.5
  u_check/u_check_bank0_lo 1.5
  u_check/u_check_bank0_hi 1.5
  u_check/u_check_bank1_lo 1.5
  u_check/u_check_bank1_hi 1.5
  u_pcr/u_pcr_state 1.5
  u_pcr/u_pcr_hist 1.5
  u_section/u_section_ram0 1.2
  u_section/u_section_ram1 1.2
  u_section/u_section_ram2 1.2
  u_section/u_section_ram3 1.2
}
