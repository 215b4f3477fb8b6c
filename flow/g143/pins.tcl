# the base's pins, each on its layer at the centre that the base's pin order gives, so that the top's
# floorplan serves the grade unchanged
set order [open $::env(TSA_ROOT)/handoff/pin_order.txt]
set placed 0
foreach line [split [read $order] "\n"] {
  if {[regexp {^(west|east|south|north)\s+\d+\s+(\S+)\s+(\S+)\s+([\d.]+)\s+([\d.]+)$} $line -> edge pin layer x y]} {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    incr placed
  }
}
close $order
if {$placed != [llength [get_ports -quiet *]] - 2} {
  error "pins: $placed placed from the base's pin order, for [llength [get_ports *]] ports"
}
puts "pins: $placed placed as in the base"
