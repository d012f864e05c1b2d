include = ["signoff/bpd_engine.limits.toml", "signoff/bpd_engine.coverage.toml", "signoff/bpd_engine.common.toml"]

[files]
synth = "build/bpd_engine/synth.v"
odb = "build/bpd_engine/final.odb"
gds = "build/bpd_engine/final.gds"
