TSA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = tsa
export DESIGN_NICKNAME = tsa
export PLATFORM = ihp-sg13g2
export NUM_CORES = 4

# netlist and constraints
export SYNTH_NETLIST_FILES = $(TSA_ROOT)/build/flow/synth/tsa.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(TSA_ROOT)/constraints/tsa_flow.sdc
export TSA_FLOW_SDC = $(SDC_FILE)

# memories
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# floorplan
export PRE_FLOORPLAN_TCL = $(TSA_ROOT)/flow/outline.tcl
export POST_FLOORPLAN_TCL = $(TSA_ROOT)/flow/floorplan_post.tcl
export MAKE_TRACKS = $(TSA_ROOT)/flow/tracks.tcl
export MACRO_PLACEMENT_TCL = $(TSA_ROOT)/flow/macro_place.tcl
export TAPCELL_TCL = $(TSA_ROOT)/flow/keepout.tcl
export PDN_TCL = $(TSA_ROOT)/flow/pdn.tcl
export TARGET_UTILIZATION = 0.46
export TARGET_ASPECT_RATIO = 1.4

# outline frozen at RTL freeze: 46.0% of the scan netlist's cells and macros, 1.40:1
export DIE_AREA = 0 0 2875.20 2060.10
export CORE_AREA = 10.08 11.34 2865.12 2048.76
export REMOVE_ABC_BUFFERS = 1

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TSA_ROOT)/flow/passthru.tcl
export POST_GLOBAL_PLACE_TCL = $(TSA_ROOT)/flow/passthru_release.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TSA_ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(TSA_ROOT)/flow/pins.tcl
export POST_RESIZE_TCL = $(TSA_ROOT)/flow/resize_post.tcl
export PRE_DETAIL_PLACE_TCL = $(TSA_ROOT)/flow/street.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = 16
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# timing repair
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1
# the last setup steps may skew the clock on purpose, which spread the registers' arrivals by 0.45 ns
export SKIP_LAST_GASP = 1

# clock tree
export PRE_CTS_TCL = $(TSA_ROOT)/flow/memory_clock_detach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TSA_ROOT)/flow/cts_post.tcl
# the tree is built of the two largest buffers, with repeaters up to 800 um apart. Inverters and small cells in
# the trunk, and repeaters every 151 um (the builder's floor for 100), had made ways of 13 to 32 cells and 2.5 to
# 3.2 ns of insertion delay; with this and the gates beside their registers it was 1.9 ns at placement
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 800 -max_skew 0.15 \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16}

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TSA_ROOT)/flow/route_layers.tcl
export PRE_DETAIL_ROUTE_TCL = $(TSA_ROOT)/flow/route_gate.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
