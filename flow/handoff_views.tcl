read_db $::env(ODB)
set block [ord::get_db_block]
set views $::env(VIEWS)

# netlists with and without the cells that hold no logic
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "physical cells: $physical"
write_verilog $views/tsa_physical.v
write_verilog -remove_cells $physical $views/tsa.v

write_abstract_lef -bloat_occupied_layers $views/tsa.lef
