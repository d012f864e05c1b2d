{
  "top": "longan_bpd",
  "files": ["rtl/lib/*.sv", "rtl/engine/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_in", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_in_n", "active": "low", "sync": true},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "longan_bpd_tb",
    "files": ["tb/tdo_edge_monitor.sv", "tb/longan_bpd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=low_noise",
      "+test=config",
      "+test=backpressure",
      "+test=resets",
      "+test=reset_length",
      "+test=reset_length +seed=5",
      "+test=tap",
      "+test=bist",
      "+test=directed",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/longan_model.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64", "fakeram_256x64", "bpd_engine"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/longan_bpd.sdc"]},
  "goal": {"figure": "bench_slide_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
