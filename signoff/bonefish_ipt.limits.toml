# Tile top: specification limits
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "lnk*_rx_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "lnk*_cr_*"
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "rb*_*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "xb*_cr_*"
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

[[goal]]
figure = "bench_port_gbps"
min = 128.0

[[goal]]
figure = "bench_cycles_per_decision"
max = 2.0

[[goal]]
figure = "bench_rowbus_latency_cycles"
max = 13

# Outline at RTL freeze: the L that 54% starting utilization in each partition and channels of at
# most 12 um give (405.22 x 312.66 um bounding box, 126,696 um2), with room for one report-driven
# RTL change
[[goal]]
figure = "die_area_um2"
max = 130000
