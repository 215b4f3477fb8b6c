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

# scan_en is held by case analysis in both signed-off modes and changes only between shift patterns. The
# layout leaves it free for the hold of the shift paths, so its bound into the pclk registers is one pclk
# period, not the core period of the clock crossings
set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
