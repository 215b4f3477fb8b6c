include = ["signoff/tsa.limits.toml", "signoff/tsa.power.toml", "signoff/tsa_modes.toml", "signoff/tsa_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/tsa.v"
def = "build/flow/final/tsa.def"
gds = "build/flow/final/tsa.gds"
