# as the base's, with a twentieth more of Metal2 for the global router: at 0.30 the vertical edge beside the
# south-east corner of the checker's bank 0 low memory stayed one track over after repair
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_routing_layers -signal Metal2-Metal5

# a congestion report is written only where a route overflows, so older ones go first
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt]
