include = ["signoff/tsa_compact.limits.toml", "signoff/tsa_compact.power.toml", "signoff/tsa_modes.toml",
           "signoff/tsa_common.toml"]
design = "$compact/design.json"
patience = 3

# the compact derivative: the low-power build's function and netlist in an outline of its own, with new pin
# positions and order on the base's edges
[vars]
compact = "build/compact"

[files]
synth = "$compact/synth/tsa.v"
def = "$compact/final/tsa.def"
gds = "$compact/final/tsa.gds"
