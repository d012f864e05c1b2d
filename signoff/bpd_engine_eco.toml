include = ["signoff/bpd_engine.limits.toml", "signoff/bpd_engine.coverage.toml", "signoff/bpd_engine.common.toml"]

[files]
synth = "build/bpd_engine/synth.v"
odb = "build/bpd_engine_eco/final.odb"
gds = "build/bpd_engine_eco/final.gds"

# The ECO starts from the routed engine of release 1.0, before fill. The top
# reuses that engine's LEF, so its pins and outline must not move, and the
# logic may differ only by buffers and swaps. Its clock tree and every placed
# cell stay where they were, since only hold buffers are added and swaps keep
# the footprint. The netlist and the base layers change by the new buffers and
# their wires, so they are not kept.
[frozen]
start = "build/bpd_engine/8_eco.odb"
keep = ["logic", "pins", "pin_order", "outline", "ports", "clock_tree", "placement"]
reason = "hold ECO on the released engine: threshold-voltage swaps and hold buffers only"

# The ECO's own targets. Hold at FF carries the margin for the register
# files' typical-only view and for flat timing, which reads hold inside a
# block up to 6 ps lower. Setup may give up margin, but not below 10 ps.
[[goal]]
figure = "hold_slack_ns"
min = 0.015

[[goal]]
figure = "setup_slack_ns"
min = 0.010
