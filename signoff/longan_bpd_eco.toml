include = ["signoff/longan_bpd.limits.toml", "signoff/longan_bpd.sources.toml", "signoff/longan_bpd.coverage.toml", "signoff/longan_bpd.common.toml"]

[files]
synth = "build/longan_bpd/synth.v"
odb = "build/longan_bpd_eco/final.odb"
gds = "build/longan_bpd_eco/final.gds"

# the engine after its hold ECO, passed in its own run
[[macro]]
name = "bpd_engine"
lef = "build/bpd_engine_eco/bpd_engine.lef"
gds = "build/bpd_engine_eco/final.gds"
lib = { slow = "build/bpd_engine_eco/bpd_engine_ss.lib", typical = "build/bpd_engine_eco/bpd_engine_tt.lib", fast = "build/bpd_engine_eco/bpd_engine_ff.lib" }
report = "build/signoff/bpd_engine_eco/report.json"

# The top of release 1.0 is reused as routed. Only the engine's views, GDS
# and netlist change under it.
[frozen]
start = "build/longan_bpd/final.odb"
keep = ["netlist", "logic", "placement", "base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "the released top with the engine of the hold ECO"
