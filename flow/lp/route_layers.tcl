source [file join [file dirname [info script]] .. route_layers.tcl]

# a tenth more of Metal3: with the grade's layers the build left two to four horizontal edges a track over at
# the mouths of the checker channels
set_global_routing_layer_adjustment Metal3 0.25

# none of Metal5 kept free, as in the grade: with the build's branches aimed at 0.95 ns the repair's buffers on
# the PCR state memory's read data left three horizontal edges over that memory a track over, where Metal5 is
# the only horizontal layer and reaches no pin
set_global_routing_layer_adjustment Metal5 0.0
