# the buffers that placement put at the ports are kept from the repair after the tree, which took the input
# buffer of ts_data[59] away and left the port on logic
set kept {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend kept [$inst getName]
    }
  }
}
set_dont_touch [get_cells $kept]
puts "port buffers: [llength $kept] kept from repair"

# on the base of mend-1 the signed-off extraction read every lead 0.01 to 0.11 ns longer than the tree's own
# estimate after repair, 0.04 ns on average, so its branches aim that much short of the plan's 1.0 ns
set ::memory_lead_aim 0.96

source [file join [file dirname [info script]] .. cts_post.tcl]
