{
  "top": "tile_dual",
  "files": [
    "build/dual/source/rtl/arith_pkg.sv",
    "build/dual/source/rtl/tile_dual.sv",
    "build/dual/source/rtl/tile.sv",
    "build/dual/source/rtl/lane.sv",
    "build/dual/source/rtl/register_file.sv",
    "build/dual/source/rtl/accumulator_bank.sv",
    "build/dual/source/rtl/nearest_neighbor.sv",
    "build/dual/source/rtl/fp32_mul.sv",
    "build/dual/source/rtl/fp32_add.sv",
    "build/dual/source/rtl/lane_frontend.sv",
    "build/dual/source/rtl/rsqrt_seed_rom.sv",
    "build/dual/source/rtl/fp32_to_fixed.sv",
    "build/dual/source/rtl/clock_gate.sv"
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
      "build/dual/source/rtl/forcepipe_dual.sv",
      "build/dual/source/rtl/sequencer.sv",
      "build/dual/source/rtl/pass_queue.sv",
      "build/dual/source/rtl/host_distributor.sv",
      "build/dual/source/rtl/spine_column.sv",
      "build/dual/source/rtl/reduction_column.sv",
      "build/dual/source/rtl/result_port.sv",
      "build/dual/source/rtl/ahb_slave.sv",
      "build/dual/source/rtl/clk_crossing.sv",
      "build/dual/source/rtl/clk_registers.sv",
      "build/dual/source/rtl/sync_2ff.sv",
      "build/dual/source/rtl/reset_sync.sv",
      "build/dual/source/rtl/jbuf_ram.sv",
      "build/dual/source/rtl/ucode_ram.sv",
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
    ],
    "instance": "dut.u_tile_0"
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
