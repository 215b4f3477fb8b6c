# the layout of the 143 MHz speed grade leaves scan_en and test_mode free, so that shift paths get hold repair
# along with the functional ones
set test_inputs_free 1
source constraints/tsa_143_func.sdc
source constraints/tsa_143_leads.tcl

# until the tree is built, each memory's clock pin is ideal and leads its registers by its planned lead
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  foreach {wrapper lead} $memory_leads {
    set_clock_latency [expr {-$lead}] [get_pins $wrapper/u_mem/A_CLK]
  }
}
