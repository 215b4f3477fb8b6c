# the compact derivative of tsa: the low-power build's function and power at 117.5 MHz (8.51 ns at slow,
# 1.08 V, 125 C) with the same twelve memories, in a new outline at most three quarters of the base's area
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.51

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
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

# functional port budgets
[[timing.port]]
name = "tod_*"
modes = ["func"]
input_ns = [0.0, 4.6]

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 15

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 15

# sustained packet rate
[[goal]]
figure = "bench_cycles_per_packet"
max = 24.0

# outline at most 75% of the base's die (2,875.20 x 2,060.10 um, 5,923,200 um2); the specification fixes
# the rectangle, at least as wide as it is tall and at most 1.4:1
[[goal]]
figure = "die_area_um2"
max = 4442400.0

# power on the bench's sustained-traffic run, in the functional mode at the typical corner, over the whole
# run, as the low-power build's 16.59 mW was measured; at most 5% above it
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 17.4
