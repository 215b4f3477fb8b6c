include = ["signoff/tsa.limits.toml", "signoff/tsa.power.toml", "signoff/tsa_common.toml"]
design = "build/eco2/design.json"
patience = 3

# revision 2, the PCR interval limit select, carried by script onto the netlist-freeze layout
[files]
synth = "build/eco2/synth/tsa.v"
def = "build/eco2/tsa.def"
gds = "build/eco2/tsa.gds"

# the start is the netlist-freeze layout. Pins, their order, the outline and the clock tree stay as they are;
# the top layers hold the grid's TopMetal1 straps and nothing of the signals. Placement is not kept, since the
# patch removes cells of the changed cones, and the base layers not, since new cells and their fill go there
[frozen]
start = "build/flow/final/tsa.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
except = ["u_regs/ctrl_q[3]*", "u_regs/core_ctrl_q[3]*"]
reason = "the two flops of CTRL bit 4, its pclk register and the core's copy, are new sinks on existing clock leaf nets"
