SYNTH_TOOL = gatesyn
PNR_TOOL = /usr/local/bin/laypnr

# synthesis: the script reads its inputs from the environment
synth_command = DESIGN_NAME=$(DESIGN) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
  SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_TOOL) tools/synth.tcl

# layout: the stock flow and our own scripts run on the place-and-route tool
orfs_tools = OPENROAD_EXE=$(PNR_TOOL) PNR_TOOL=laypnr
pnr_command = $(PNR_TOOL) -exit -no_splash

# simulation: four states, and the kit's models without their timing
SIM_TOOL = poppy
sim_run = $(SIM_TOOL) sim --threads 4 -nospecify --top $(1)
