# supply pins of cells and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, whose TopMetal1 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# flat memories have their Metal4 bars upright, along the TopMetal1 straps, so Metal5 straps cross them.
# VDD straps 19 um, 99 um and 179 um from the lower edge cross the periphery bars (within 38.8 um of the pin
# edge) and the array bars (beyond 45.5 um) of both sizes, drawn or mirrored; VSS bars span the whole height
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_.*} -starts_with POWER
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 80.0 -spacing 38.0 -offset 18.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
