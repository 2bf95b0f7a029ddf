{
  "top": "forcepipe_dual",
  "files": [
    "build/dual/source/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "forcepipe_tb",
    "files": [
      "build/dual/source/tb/forcepipe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/dual",
      "microcode"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +hclk_phase_ps=370",
      "+test=host_gaps,kernel_bubbles +seed=2,13 +hclk_phase_ps=913,547",
      "+test=back_to_back +hclk_phase_ps=1531",
      "+test=reset_clk,start_after_reset_clk +seed=4,14 +hclk_phase_ps=1777,1867",
      "+test=reset_ahb,ahb_first_cycle_after_reset,hresetn_start_sweep +seed=5,16,17 +hclk_phase_ps=623,2203,1693",
      "+test=backpressure,two_lanes +seed=6,19 +hclk_phase_ps=1163,1613",
      "+test=values,custom_kernel +seed=7,18 +hclk_phase_ps=2341,1187",
      "+test=ahb_errors,start_queue_full +seed=8,15 +hclk_phase_ps=1009,431",
      "+test=mixed +seed=9 +hclk_ps=2511 +hclk_phase_ps=779",
      "+test=slow_clk +seed=10 +clk_ps=4000 +hclk_phase_ps=1234",
      "+test=no_epilogue +seed=11 +hclk_phase_ps=1447",
      "+test=reset_clk_ahb_abort +seed=12 +hclk_ps=2833 +hclk_phase_ps=1301"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/forcepipe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "tile_dual"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/forcepipe/config.mk",
    "sdc": [
      "flow/constraints/forcepipe.sdc",
      "flow/constraints/forcepipe_scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_interactions_per_48_cycles",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
