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

# The top of release 1.0 is reused as routed, and its final stage, run again
# with the ECO engine's views, writes a database byte-equal to release 1.0's:
# the engine is an abstract there, and its LEF is unchanged. A [frozen] table
# would compare that database with itself, which signoff refuses ("frozen.start
# is the final layout itself"), and the routed database before the final stage
# does not read back as Verilog, since that stage renames nets. The top's
# freeze is therefore the byte equality of its database, which the release
# 1.1 build records, and only the engine's views, GDS and netlist change
# under it.
