# crowding on Metal2 slows detailed routing most, so global routing keeps part of it free. With more kept, two to
# four vertical edges at the lower pins of the checker's bank 0 low memory, where its write data and mask
# registers and the pair's read data registers meet in the channel, stayed one track over after repair
set_global_routing_layer_adjustment Metal2 0.20
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_routing_layers -signal Metal2-Metal5

# a congestion report is written only where a route overflows, so older ones go first
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt]
