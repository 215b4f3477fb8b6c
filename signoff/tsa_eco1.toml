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
  "u_pcr/u_update/_4824_",
  "u_pcr/u_update/_4827_",
  "u_pcr/u_update/_4828_",
  "u_pcr/u_update/_4829_",
  "u_pcr/u_update/_4831_",
  "u_pcr/u_update/_4833_",
  "u_pcr/u_update/_4834_",
  "u_pcr/u_update/_4835_",
  "u_pcr/u_update/_4836_",
  "u_pcr/u_update/_4837_",
  "u_pcr/u_update/_4838_",
  "u_pcr/u_update/_4840_",
  "u_pcr/u_update/_4841_",
  "u_pcr/u_update/_4842_",
  "u_pcr/u_update/_4843_",
  "u_pcr/u_update/_4844_",
  "u_pcr/u_update/_4846_",
  "u_pcr/u_update/_4847_",
  "u_pcr/u_update/_4848_",
  "u_pcr/u_update/_4849_",
  "u_pcr/u_update/_4850_",
  "u_pcr/u_update/_4851_",
  "u_pcr/u_update/_4852_",
  "u_pcr/u_update/_4853_",
  "u_pcr/u_update/_4854_",
  "u_pcr/u_update/_4855_",
  "u_pcr/u_update/_4856_",
  "u_pcr/u_update/_4857_",
  "u_pcr/u_update/_4858_",
  "u_pcr/u_update/_4859_",
  "u_pcr/u_update/_4860_",
  "u_pcr/u_update/_4863_",
]
reason = "cells of the changed cones that the patch removed"
