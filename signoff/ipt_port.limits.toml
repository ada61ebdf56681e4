# Port partition: specification limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeram7_256x32 = 0.6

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

# Outline at RTL freeze: 54% starting utilization (13,056 um2), with room for one report-driven RTL
# change
[[goal]]
figure = "die_area_um2"
max = 13500
