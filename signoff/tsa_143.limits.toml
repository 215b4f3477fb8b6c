# the 143 MHz speed grade of tsa: the function of revision 3 in the same outline, pins and memories,
# with the core clock at 7.00 ns (142.9 MHz) at slow, 1.08 V, 125 C
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# functional port budgets: the 117.5 MHz budgets scaled by 7.00 / 8.51 and rounded up to 10 ps,
# since the neighbours keep their share of the faster cycle; APB stays on its 50 MHz clock
[[timing.port]]
name = "tod_*"
modes = ["func"]
input_ns = [0.0, 3.79]

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 3.54]
output_ns = [0.0, 3.54]

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 3.13]
output_ns = [0.0, 3.13]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_2"
load_ff = 15

# scan shift, unchanged at 25 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 15

# sustained packet rate in cycles, as at 117.5 MHz: 5.95 million packets a second, about 9.0 Gb/s
[[goal]]
figure = "bench_cycles_per_packet"
max = 24.0

# the outline of the 117.5 MHz block: die 2,875.20 x 2,060.10 um
[[goal]]
figure = "die_area_um2"
min = 5923190.0
max = 5923210.0
