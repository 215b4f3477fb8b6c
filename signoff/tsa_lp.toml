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

# the project's extra case of revision 3's function (eco/gen_extra_cases.py): each section context alone
# disabled and enabled again while its continuity counter is known, which the locked cases never do; it answers
# the survivor in the continuity gate's enable. An extra bench counts for coverage and mutants, not at a release
[[extra_bench]]
top = "tsa_tb"
files = ["$lp/tb/tsa_tb.sv"]
plusargs = ["+test=continuity +cases=tests/cases/eco3"]
