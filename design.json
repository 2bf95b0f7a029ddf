{
  "top": "forcepipe",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "forcepipe_tb",
    "files": ["tb/forcepipe_tb.sv"],
    "inc": [],
    "data": ["tests/cases", "microcode"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/forcepipe_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "tile"],
  "platform": "asap7",
  "flow": {"config": "flow/forcepipe/config.mk", "sdc": ["flow/constraints/forcepipe.sdc"]},
  "goal": {"figure": "bench_lane_cycles_per_interaction", "claimed": 48},
  "lineage": {"kind": "own", "documents": []}
}
