{
  "top": "nprach",
  "files": [
    "rtl/nprach_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/config_sync.sv",
    "rtl/cordic.sv",
    "rtl/corr_lane.sv",
    "rtl/estimator.sv",
    "rtl/hop_bank.sv",
    "rtl/hop_correlator.sv",
    "rtl/hop_pattern.sv",
    "rtl/hop_product.sv",
    "rtl/lane_scheduler.sv",
    "rtl/nprach.sv",
    "rtl/report_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/ring_regs.sv",
    "rtl/sample_input.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/stream_bank.sv",
    "rtl/sync_2ff.sv",
    "rtl/twiddle_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nprach_tb",
    "files": [
      "tb/nprach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=delay_sweep +ready=late",
      "+test=noise_only +ready=random +seed=3",
      "+test=burst +case=full_scale +ready=random +seed=5",
      "+test=leakage +send=gaps +ready=late +seed=6",
      "+test=repetitions +seed=8",
      "+test=ring +seed=9",
      "+test=resets +case=offsets +ready=random +verilator+rand+reset+2 +verilator+seed+11 +seed=11",
      "+test=backpressure +case=delay_sweep +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/detector.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/nprach/setup.tcl",
    "sdc": [
      "flow/nprach/nprach_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
