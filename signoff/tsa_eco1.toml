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
  "u_pcr/u_update/_4357_",
  "u_pcr/u_update/_4360_",
  "u_pcr/u_update/_4361_",
  "u_pcr/u_update/_4362_",
  "u_pcr/u_update/_4364_",
  "u_pcr/u_update/_4365_",
  "u_pcr/u_update/_4366_",
  "u_pcr/u_update/_4367_",
  "u_pcr/u_update/_4368_",
  "u_pcr/u_update/_4369_",
  "u_pcr/u_update/_4370_",
  "u_pcr/u_update/_4372_",
  "u_pcr/u_update/_4374_",
  "u_pcr/u_update/_4375_",
  "u_pcr/u_update/_4376_",
  "u_pcr/u_update/_4377_",
  "u_pcr/u_update/_4378_",
  "u_pcr/u_update/_4379_",
  "u_pcr/u_update/_4382_",
  "u_pcr/u_update/_4383_",
  "u_pcr/u_update/_4384_",
  "u_pcr/u_update/_4385_",
  "u_pcr/u_update/_4386_",
  "u_pcr/u_update/_4387_",
  "u_pcr/u_update/_4388_",
  "u_pcr/u_update/_4389_",
  "u_pcr/u_update/_4390_",
  "u_pcr/u_update/_4391_",
  "u_pcr/u_update/_4392_",
  "u_pcr/u_update/_4393_",
  "u_pcr/u_update/_4394_",
  "u_pcr/u_update/_4395_",
  "u_pcr/u_update/rebuffer14054"
]
reason = "cells of the changed cones that the patch removed"
