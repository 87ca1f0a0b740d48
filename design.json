{
  "top": "cfr_top",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cfr_top_tb",
    "files": ["tb/cfr_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=freq_step",
      "+test=pullin",
      "+test=restore",
      "+test=power_step",
      "+test=collide",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=dft_peak"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfr_model.py",
  "macros": ["fakeram7_256x32", "cfr_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/cfr_top/config.mk", "sdc": ["constraints/cfr_top.sdc"]},
  "goal": {"figure": "bench_loop_latency_cycles", "claimed": 11},
  "lineage": {"kind": "own", "documents": []}
}
