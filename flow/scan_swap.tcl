source [file join [file dirname [info script]] scan_cells.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# swap every flop for its scan twin under the same name
set swapped 0
foreach inst [$block getInsts] {
  set flop [[$inst getMaster] getName]
  if {![dict exists $scan_twin $flop]} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $flop]] $inst_name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable

  # each flop holds its own state until the chains are stitched
  set q [$scan findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block ${inst_name}_scan_q]
  }
  [$scan findITerm SCD] connect [$q getNet]
  incr swapped
}
puts "scan swap: $swapped flops"
