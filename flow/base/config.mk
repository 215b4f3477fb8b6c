# the base: the shared settings, with the pins of the hand-off pin order and the port buffers kept
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../config.mk
export TSA_ROOT

# placement: the pins where handoff/pin_order.txt puts them, which the top's floorplan takes. flow/pins.tcl
# placed them by interface up to commit fb3e851, whose layout the order was written from; on a new netlist it
# moves them
export PRE_IO_PLACEMENT_TCL = $(TSA_ROOT)/flow/g143/pins.tcl

# clock tree: the port buffers kept from the repair after it
export POST_CTS_TCL = $(TSA_ROOT)/flow/base/cts_post.tcl

# global route: the base's layer reserves
export PRE_GLOBAL_ROUTE_TCL = $(TSA_ROOT)/flow/base/route_layers.tcl
