kind = "block"
kit = "asap7"

# planned 14,000 cells of the top's own; the ceiling is twice that
cells = 28000

[limits]
# 3% per rail at 1.25 times peak power, of which the top's share is 2.125%;
# sign-off measures at peak power, so the bar is 2.125 / 1.25
ir_drop_pct = 1.7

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

[[timing.clock]]
name = ["clk_in"]
modes = ["func", "bist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["clk_in"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["tck"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.600]

[[timing.clock]]
name = ["tck"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.600]

# readout front end at the die edge
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# sequencer adjacent
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# tdo launches on the falling edge of tck and is strobed on the falling edge
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0 }

# longest slide of any engine in the sustained run at maximum noise
[[goal]]
figure = "bench_slide_cycles"
max = 3000

# outline at RTL freeze: two engine rows, the spine and the channel give a
# 2:1 die of 367.2 x 183.6 um
[[goal]]
figure = "die_area_um2"
max = 67418
