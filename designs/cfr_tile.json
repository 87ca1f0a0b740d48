{
  "top": "cfr_tile",
  "files": [
    "rtl/cfr_tile.sv",
    "rtl/phasor_gen.sv",
    "rtl/phasor_table.sv",
    "rtl/derotator.sv",
    "rtl/quartic.sv",
    "rtl/freq_detector.sv",
    "rtl/lane_power.sv",
    "rtl/cfr_round_sat.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "cfr_tile_tb",
    "files": ["tb/cfr_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": ["+test=lanes", "+test=extremes", "+test=reset"]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/cfr_tile/config.mk", "sdc": ["constraints/cfr_tile.sdc"]},
  "goal": {"figure": "bench_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
