source [file join [file dirname [info script]] .. route_layers.tcl]

# Metal5 is the only horizontal layer over the memories and reaches no pin there, so the global router keeps
# none of it free: at 0.1 the repair's buffers on the PCR state memory's read data, whose registers stand in
# the pair's channel and whose loads lie west of it, left three edges over the memory a track over
set_global_routing_layer_adjustment Metal5 0.0

# a twentieth of Metal4 kept free, as in the base: with the mended RTL one vertical edge at the lower pins of
# the checker's bank 0 low memory stayed a track over after repair
set_global_routing_layer_adjustment Metal4 0.05
