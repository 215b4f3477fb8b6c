# crowding on Metal2 slows detailed routing most, so global routing keeps part of it free; with more kept (0.35),
# the vertical edge at a memory's corner in the mouth of a channel stayed one track over after repair
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_routing_layers -signal Metal2-Metal5

# a congestion report is written only where a route overflows, so older ones go first
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt]
