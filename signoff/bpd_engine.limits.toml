kind = "block"
kit = "asap7"

# planned 24,000 cells; the ceiling is twice that
cells = 48000

[limits]
# 3% per rail at 1.25 times peak power, of which the engine's share is 0.875%;
# sign-off measures at peak power, so the bar is 0.875 / 1.25
ir_drop_pct = 0.7

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_64x64 = 1.5, fakeregfile_128x64 = 2.0 }

# outline at RTL freeze: 54% utilization of the first scan netlist gives
# 178.416 x 68.58 um
[[goal]]
figure = "die_area_um2"
max = 12236
