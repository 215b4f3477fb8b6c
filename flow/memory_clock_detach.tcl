# the memories' clock pins leave the tree, which is then built for the registers alone, and hang on an earlier
# branch of it afterwards
set ::memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    lappend ::memory_clocks [$inst getName]
    $pin disconnect
  }
}
puts "memory clocks: [llength $::memory_clocks] pins taken off the tree"
source [file join [file dirname [info script]] clock_gates.tcl]
