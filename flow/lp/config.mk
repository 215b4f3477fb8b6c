# the low-power build: the base's settings, with the build's netlist, tree and port buffer hooks
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../config.mk

LP_HOME ?= build/lp
export SYNTH_NETLIST_FILES = $(TSA_ROOT)/$(LP_HOME)/synth/tsa.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# floorplan: the channel mouths kept free of cells 70 um deep, as in the 143 MHz grade; at 40 um the first
# layout of revision 3's netlist left four global route overflows at checker bank 0's channel mouth
export TSA_CHANNEL_MOUTH = 70

# placement: the base's pins, each on its layer at the centre that the base's pin order gives, as in the grade
export TSA_ROOT
export PRE_IO_PLACEMENT_TCL = $(TSA_ROOT)/flow/g143/pins.tcl

# placement: each port's buffer beside its pin, before the pass-through street is legalized
export PRE_DETAIL_PLACE_TCL = $(TSA_ROOT)/flow/lp/detail_place_pre.tcl

# clock tree: the clock ports' root buffers beside their pins too
export POST_CTS_TCL = $(TSA_ROOT)/flow/lp/cts_post.tcl

# clock tree: the base's buffers and leaves of at most 8 pins, with the leaves' slew aim raised by half (125 ps
# at the slow corner, against 84) so that each leaf reaches its eight pins over a wider area. Leaves of the
# kit's 4x buffer under the same aim had taken twice as many leaves and 1.3 mW more (lp3, lp4)
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 800 -max_skew 0.15 \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} -load_ratio 0.9

# routing: the grade's share of Metal2 for the global router (0.20) and more of Metal3; at the base's layers the
# first layouts of the gated netlist left four edges a track over near the checker channels
export PRE_GLOBAL_ROUTE_TCL = $(TSA_ROOT)/flow/lp/route_layers.tcl
