# the root buffers of the clock ports beside their pins, before the base's repair and legalization
set ::port_buffers_clocks 1
source [file join [file dirname [info script]] port_buffers.tcl]
set ::port_buffers_clocks 0

# on the build's layout of c246cca the signed-off leads read 0.016 to 0.092 ns longer than the second pass's,
# 0.048 ns on average, and checker bank 0 low and bank 1 high missed the plan's 1.1 ns, so the build's branches
# aim at 0.95 ns. The compact derivative, which runs this step too, keeps the aims it sets before the tree
if {![info exists ::memory_lead_plan]} {
  set ::memory_lead_plan {}
  foreach name $::memory_clocks {
    dict set ::memory_lead_plan [string range $name 0 end-[string length /u_mem]] 0.95
  }
}

source [file join [file dirname [info script]] .. cts_post.tcl]
