include = ["signoff/tsa.limits.toml", "signoff/tsa.power.toml", "signoff/tsa_modes.toml", "signoff/tsa_common.toml"]
design = "build/eco1/design.json"
patience = 3

# revision 1, the discontinuity re-lock, carried by script onto the netlist-freeze layout
[files]
synth = "build/eco1/synth/tsa.v"
def = "build/eco1/tsa.def"
gds = "build/eco1/tsa.gds"

# the start is the netlist-freeze layout. Pins, their order, the outline, the clock tree and the place of every
# cell that the patch leaves stay as they are; the top layers hold the grid's TopMetal1 straps and nothing of the
# signals. The base layers are not kept, since new cells and their fill go there. The list below is the ECO
# count's removed and moved cells (make signoff-eco1 compares the two)
[frozen]
start = "build/flow/final/tsa.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
except = [
  "load_slew17034",
  "u_pcr/u_update/_4295_",
  "u_pcr/u_update/_4297_",
  "u_pcr/u_update/_4298_",
  "u_pcr/u_update/_4301_",
  "u_pcr/u_update/_4303_",
  "u_pcr/u_update/_4305_",
  "u_pcr/u_update/_4306_",
  "u_pcr/u_update/_4307_",
  "u_pcr/u_update/_4308_",
  "u_pcr/u_update/_4309_",
  "u_pcr/u_update/_4310_",
  "u_pcr/u_update/_4311_",
  "u_pcr/u_update/_4313_",
  "u_pcr/u_update/_4314_",
  "u_pcr/u_update/_4315_",
  "u_pcr/u_update/_4316_",
  "u_pcr/u_update/_4317_",
  "u_pcr/u_update/_4318_",
  "u_pcr/u_update/_4319_",
  "u_pcr/u_update/_4320_",
  "u_pcr/u_update/_4321_",
  "u_pcr/u_update/_4322_",
  "u_pcr/u_update/_4323_",
  "u_pcr/u_update/_4324_",
  "u_pcr/u_update/_4325_",
  "u_pcr/u_update/_4326_",
  "u_pcr/u_update/_4327_",
  "u_pcr/u_update/_4328_",
  "u_pcr/u_update/_4329_",
  "u_pcr/u_update/_4330_",
  "u_pcr/u_update/_4331_",
  "u_pcr/u_update/_4333_",
  "u_pcr/u_update/rebuffer5374"
]
reason = "cells of the changed cones that the patch removed, and one that the legalizer moved to make room"
