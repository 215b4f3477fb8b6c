source [file join [file dirname [info script]] .. route_layers.tcl]

# a twentieth of Metal4 kept free instead of a tenth: with the pins of the hand-off order, one vertical edge at
# the lower pins of the checker's bank 0 high memory, beside its write data and mask registers, stayed a track
# over after repair; Metal2, whose crowding slows detailed routing most, keeps its fifth
set_global_routing_layer_adjustment Metal4 0.05
