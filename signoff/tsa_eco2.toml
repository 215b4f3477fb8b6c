include = ["signoff/tsa.limits.toml", "signoff/tsa.power.toml", "signoff/tsa_modes.toml", "signoff/tsa_common.toml"]
design = "build/eco2/design.json"
patience = 3

# revision 2, the PCR interval limit select, carried by script onto the netlist-freeze layout
[files]
synth = "build/eco2/synth/tsa.v"
def = "build/eco2/tsa.def"
gds = "build/eco2/tsa.gds"

# the start is the netlist-freeze layout. Pins, their order, the outline, the clock tree and the place of every
# cell that the patch leaves stay as they are; the top layers hold the grid's TopMetal1 straps and nothing of the
# signals. The base layers are not kept, since new cells and their fill go there. The list below holds the two
# new flops and the ECO count's removed cells (make signoff-eco2 compares the latter)
[frozen]
start = "build/flow/final/tsa.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
except = [
  "u_pcr/u_update/_7798_",
  "u_pcr/u_update/_7873_",
  "u_pcr/u_update/_7874_",
  "u_pcr/u_update/_7875_",
  "u_pcr/u_update/_7876_",
  "u_pcr/u_update/_7878_",
  "u_pcr/u_update/_7879_",
  "u_pcr/u_update/_7880_",
  "u_regs/ctrl_q[3]*",
  "u_regs/core_ctrl_q[3]*",
]
reason = "the two flops of CTRL bit 4, its pclk register and the core's copy, are new sinks on existing clock leaf nets, and the other cells are those of the changed cones that the patch removed"
