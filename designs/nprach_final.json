{
  "top": "nprach",
  "files": [
    "build/nprach_final/src/rtl/nprach_pkg.sv",
    "build/nprach_final/src/rtl/clock_gate.sv",
    "build/nprach_final/src/rtl/config_sync.sv",
    "build/nprach_final/src/rtl/cordic.sv",
    "build/nprach_final/src/rtl/corr_lane.sv",
    "build/nprach_final/src/rtl/estimator.sv",
    "build/nprach_final/src/rtl/hop_bank.sv",
    "build/nprach_final/src/rtl/hop_correlator.sv",
    "build/nprach_final/src/rtl/hop_pattern.sv",
    "build/nprach_final/src/rtl/hop_product.sv",
    "build/nprach_final/src/rtl/lane_scheduler.sv",
    "build/nprach_final/src/rtl/nprach.sv",
    "build/nprach_final/src/rtl/report_fifo.sv",
    "build/nprach_final/src/rtl/reset_sync.sv",
    "build/nprach_final/src/rtl/ring_node.sv",
    "build/nprach_final/src/rtl/ring_regs.sv",
    "build/nprach_final/src/rtl/sample_input.sv",
    "build/nprach_final/src/rtl/sram_1p_512x64.sv",
    "build/nprach_final/src/rtl/sram_2p_512x32.sv",
    "build/nprach_final/src/rtl/stream_bank.sv",
    "build/nprach_final/src/rtl/sync_2ff.sv",
    "build/nprach_final/src/rtl/twiddle_table.sv"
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
      "build/nprach_final/src/tb/nprach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload +revision=final",
      "+test=delay_sweep +ready=late +revision=final",
      "+test=noise_only +ready=random +seed=3 +revision=final",
      "+test=burst +case=full_scale +ready=random +seed=5 +revision=final",
      "+test=leakage +send=gaps +ready=late +seed=6 +revision=final",
      "+test=repetitions +seed=8 +revision=final",
      "+test=ring +seed=9 +revision=final",
      "+test=resets +case=offsets +ready=random +verilator+rand+reset+2 +verilator+seed+11 +seed=11 +revision=final",
      "+test=backpressure +case=delay_sweep +seed=12 +revision=final",
      "+test=final_offsets_r2 +ready=late +seed=13 +revision=final",
      "+test=final_offsets_r4 +send=gaps +ready=random +seed=14 +revision=final",
      "+test=offset_writes +case=final_limit +next=final_offsets_r1 +ready=random +seed=15 +revision=final"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/nprach_final/src/model/detector.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/nprach/setup.tcl",
    "sdc": [
      "flow/nprach_final/nprach_func.sdc"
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
