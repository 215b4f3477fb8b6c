include = ["signoff/tsa.limits.toml", "signoff/tsa.power.toml", "signoff/tsa_modes.toml", "signoff/tsa_common.toml"]
design = "build/eco3/design.json"
patience = 3

# revision 3, CTRL bit 5, carried by spare cells and metal alone onto revision 2's layout
[files]
synth = "build/eco3/synth/tsa.v"
def = "build/eco3/tsa.def"
gds = "build/eco3/tsa.gds"

# the start is revision 2's layout. Every cell, fill and tap keeps its place and size, so the base layers are
# kept whole, and with them the pins, their order, the outline and the clock tree
[frozen]
start = "build/eco2/tsa.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_regs_4_13", "spare_regs_1_13", "rebuffer19109", "rebuffer19106"]
reason = "the two spare flops beside the register file carry CTRL bit 5, its pclk register and the core's copy, and are new sinks on existing clock leaf nets; the two buffers whose nets held their clock pins low with the tied inputs of their groups stay in place, and their nets hold no other pin now"

# the spare flops keep their names, so the applied registers' entry does not reach them
[[crossing]]
scheme = "qualified"
from = ["spare_regs_1_13"]
to = ["spare_regs_4_13"]
reason = "spare_regs_1_13 holds CTRL bit 5 on pclk like the other applied registers: it is held during an apply request, and spare_regs_4_13, its core copy, loads it at one clk edge after the synchronized request"
