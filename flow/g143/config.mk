# the 143 MHz speed grade: the base's settings, with the grade's netlist, constraints and hooks
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../config.mk

export SYNTH_NETLIST_FILES = $(TSA_ROOT)/build/g143/synth/tsa.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(TSA_ROOT)/constraints/tsa_143_flow.sdc
export TSA_FLOW_SDC = $(SDC_FILE)

# clock tree: the memory leads of the grade's plan
export TSA_ROOT
export PRE_CTS_TCL = $(TSA_ROOT)/flow/g143/cts_pre.tcl
export POST_CTS_TCL = $(TSA_ROOT)/flow/g143/cts_post.tcl

# floorplan: the channel mouths kept free of cells 70 um deep, not 40: in four runs one to four vertical
# edges 5 to 30 um above the 40 um band at checker bank 0 stayed a track over after repair
export TSA_CHANNEL_MOUTH = 70

# placement: the base's pins, read data registers beside their memory pins
export PRE_IO_PLACEMENT_TCL = $(TSA_ROOT)/flow/g143/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(TSA_ROOT)/flow/g143/place_post.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TSA_ROOT)/flow/g143/route_layers.tcl
export POST_DETAIL_ROUTE_TCL = $(TSA_ROOT)/flow/g143/timing_eco.tcl
export POST_RESIZE_TCL = $(TSA_ROOT)/flow/g143/resize_post.tcl
