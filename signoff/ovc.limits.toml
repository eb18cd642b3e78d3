# Otago-OVC limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 210000                      # ceiling: twice the planned 105,000 instances

[limits]
ir_drop_pct = 1.6                   # 2% per rail at 1.25 times virus power; static drop scales with current

[power]
workload = "test=virus"             # every lane busy, every coefficient nonzero, output never stalled
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[routing]
top_layer = "TopMetal1"             # signals on Metal1 to TopMetal1
top_supply_layer = "TopMetal2"      # TopMetal2 for power only

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist"]
period_ns = 7.8125                  # 128 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func", "mbist"]
period_ns = 15.625                  # 64 MHz, divided from clk_core
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 40.0                    # scan shift, and stuck-at capture, at the tester's 25 MHz
uncertainty_ns = [0.05, 0.25]

# PORTS
[[timing.port]]
name = ["fig_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["shot_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["axi_*", "irq"]
modes = ["func", "mbist"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# GOALS
[[goal]]
figure = "bench_figure_interval_cycles"   # a figure every two cycles with two vertex lanes
max = 2.0

[[goal]]
figure = "bench_max_latency_cycles"       # figure accepted to its first shot out
max = 36

[[goal]]
figure = "die_area_um2"                   # outline at RTL freeze: 62% utilization, 1.6:1, die 3,083.52 x 1,939.14 um
max = 5979400
