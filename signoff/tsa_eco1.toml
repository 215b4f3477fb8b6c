include = ["signoff/tsa.limits.toml", "signoff/tsa.power.toml", "signoff/tsa_common.toml"]
design = "build/eco1/design.json"
patience = 3

# revision 1, the discontinuity re-lock, carried by script onto the netlist-freeze layout
[files]
synth = "build/eco1/synth/tsa.v"
def = "build/eco1/tsa.def"
gds = "build/eco1/tsa.gds"

# the start is the netlist-freeze layout. Pins, their order, the outline and the clock tree stay as they are;
# the top layers hold the grid's TopMetal1 straps and nothing of the signals. Placement is not kept, since the
# patch removes cells of the changed cones, and the base layers not, since new cells and their fill go there
[frozen]
start = "build/flow/final/tsa.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
