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

source [file join [file dirname [info script]] .. cts_post.tcl]
