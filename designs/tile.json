{
  "top": "tile",
  "files": [
    "rtl/tile.sv",
    "rtl/lane.sv",
    "rtl/register_file.sv",
    "rtl/accumulator_bank.sv",
    "rtl/nearest_neighbor.sv",
    "rtl/fp32_mul.sv",
    "rtl/fp32_add.sv",
    "rtl/lane_frontend.sv",
    "rtl/rsqrt_seed_rom.sv",
    "rtl/fp32_to_fixed.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "forcepipe_tb",
    "files": [
      "rtl/forcepipe.sv",
      "tb/forcepipe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "microcode"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/forcepipe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "flow/constraints/tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles_per_interaction",
    "claimed": 48
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
