source [file join [file dirname [info script]] .. route_layers.tcl]

# a tenth more of Metal3: with the grade's layers the build left two to four horizontal edges a track over at
# the mouths of the checker channels
set_global_routing_layer_adjustment Metal3 0.25
