include = ["signoff/tsa_lp.limits.toml", "signoff/tsa.power.toml", "signoff/tsa_modes.toml", "signoff/tsa_common.toml"]
design = "$lp/design.json"
patience = 3

# the low-power build: revision 3's function at 117.5 MHz, a new netlist and layout in the base's outline and pins
[vars]
lp = "build/lp"

[files]
synth = "$lp/synth/tsa.v"
def = "$lp/final/tsa.def"
gds = "$lp/final/tsa.gds"

[frozen]
start = "build/flow/final/tsa.def"
keep = ["pins", "pin_order", "outline"]
reason = "the top keeps its floorplan for the low-power build, so the block keeps the base's outline, pins and pin order"
