# the compact derivative: the low-power build's netlist and settings in an outline of its own
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../lp/config.mk

COMPACT_HOME ?= build/compact
export SYNTH_NETLIST_FILES = $(TSA_ROOT)/$(COMPACT_HOME)/synth/tsa.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# floorplan: a rectangle on the grid 156 um2 under three quarters of the base's die, two columns of flat
# memory pairs beside the west and east edges and the street in the band between them
export DIE_AREA = 0 0 2433.12 1825.74
export CORE_AREA = 10.08 11.34 2423.04 1814.40
export MACRO_PLACEMENT_TCL = $(TSA_ROOT)/flow/compact/macro_place.tcl
export PDN_TCL = $(TSA_ROOT)/flow/compact/pdn.tcl
# channel mouths free of cells 40 um on both sides of the column's edge, as in the base, and on the band's
# side 40 um past the memories' corners too, where the wires turn along the column. Without the corners one
# to three vertical edges beside them stayed over after repair; deeper mouths (70 um into the band, or
# inside) and shallower ones (20 um inside) left 35 to 54 edges over
export TSA_CHANNEL_MOUTH = 40
export TSA_CHANNEL_MOUTH_INSIDE = 40
export TSA_CHANNEL_CORNER = 40
# the middle 70 um of every channel left to the wires that leave it, and the street 80 um west of the band's
# middle, so that the east part has room for the PCR and checker logic that leaves those channels. With the
# street in the middle that part held 64% and one edge beside a mouth stayed full, and at 60 um four edges at
# the PCR channel's west mouth stayed a track over
export TSA_CHANNEL_SOFT = 70
# the west channels closed to the placer over their whole height, as the kit's 40 um halos had left them. Open
# to it with 10 um halos, they took 39 to 41% of their rows against the plan's 35%, and lookup logic that spread
# into the section channel wired past two memories along the die's west edge, where one vertical edge stayed a
# track over
export TSA_WEST_CHANNEL_SOFT = 212
export TSA_STREET_OFFSET = 280
# the east column 40 um off the core's east edge, a strip without cells for the wires that pass between its
# channels' outer mouths; flush, and at 20 and 30 um, one to five vertical edges there stayed a track over
export TSA_EAST_STRIP = 40
# memory halos of 10 um, the rows' keep-out. With the kit's 40 um the macro stage blocked 40 um along each column
# and at each channel's memory edges, so the placer had 1,295,637 of about 1,730,000 um2 of open rows, the band
# filled to 74 to 77% and most of its 100 um bins held over 80%
export MACRO_PLACE_HALO = 10 10

# placement: pins by interface at the channels' mouths and in the band
export PRE_IO_PLACEMENT_TCL = $(TSA_ROOT)/flow/compact/pins.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TSA_ROOT)/flow/compact/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(TSA_ROOT)/flow/compact/place_post.tcl

# clock tree: the low-power build's with a skew bound of 0.10 ns, since at 0.15 the first routed tree's
# signed-off skew was 0.271 ns against the plan's 0.25; the memory branches aim at leads that put the
# signed-off ones at the plan's 1.0 ns
export PRE_CTS_TCL = $(TSA_ROOT)/flow/compact/cts_pre.tcl
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 800 -max_skew 0.10 \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} -load_ratio 0.9

# after routing, leaf buffers whose every register arrives early take a delay cell (tree_eco.tcl). The tree's
# skew bound does not reach them: its estimate put the clk skew at 0.160 ns, and the routed tree read 0.278 ns
export POST_DETAIL_ROUTE_TCL = $(TSA_ROOT)/flow/compact/tree_eco.tcl

# estimates and the flow's extraction with the LEF's cut resistances and each corner's capacitance scale
export LAYER_PARASITICS_FILE = $(TSA_ROOT)/flow/parasitics.tcl
