include = ["signoff/longan_bpd.limits.toml", "signoff/longan_bpd.sources.toml", "signoff/longan_bpd.coverage.toml", "signoff/longan_bpd.common.toml"]

[files]
synth = "build/longan_bpd/synth.v"
odb = "build/longan_bpd/final.odb"
gds = "build/longan_bpd/final.gds"

[[macro]]
name = "bpd_engine"
lef = "build/bpd_engine/bpd_engine.lef"
gds = "build/bpd_engine/final.gds"
lib = { slow = "build/bpd_engine/bpd_engine_ss.lib", typical = "build/bpd_engine/bpd_engine_tt.lib", fast = "build/bpd_engine/bpd_engine_ff.lib" }
