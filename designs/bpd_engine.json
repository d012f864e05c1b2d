{
  "top": "bpd_engine",
  "files": ["rtl/lib/bpd_clock_gate.sv", "rtl/lib/bpd_regfile_64x64.sv", "rtl/lib/bpd_regfile_128x64.sv", "rtl/engine/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": {
    "top": "longan_bpd_tb",
    "files": [
      "models/fakeram_256x64.v",
      "rtl/lib/bpd_ram_256x64.sv",
      "rtl/lib/bpd_reset_sync.sv",
      "rtl/lib/bpd_sync.sv",
      "rtl/top/*.sv",
      "tb/tdo_edge_monitor.sv",
      "tb/longan_bpd_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_engine0",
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
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/bpd_engine.sdc"]},
  "goal": {"figure": "bench_slide_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
