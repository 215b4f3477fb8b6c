include = ["signoff/tsa_143.limits.toml", "signoff/tsa.power.toml", "signoff/tsa_143_modes.toml",
           "signoff/tsa_common.toml"]
design = "build/g143/design.json"
patience = 3

# the 143 MHz speed grade: revision 3's function, a new netlist and layout in the base's outline and pins
[files]
synth = "build/g143/synth/tsa.v"
def = "build/g143/final/tsa.def"
gds = "build/g143/final/tsa.gds"

[frozen]
start = "build/flow/final/tsa.def"
keep = ["pins", "pin_order", "outline"]
reason = "the top keeps its floorplan for the faster grade, so the block keeps the base's outline, pins and pin order"
