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

# the extraction changes the database, so it comes after every view written from it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
