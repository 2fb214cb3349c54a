{
  "top": "wcb_top",
  "files": [
    "rtl/wcb_pkg.sv",
    "rtl/wcb_slice_pkg.sv",
    "rtl/wcb_sram_2p_256x32.sv",
    "rtl/wcb_sram_2p_512x32.sv",
    "rtl/wcb_clock_gate.sv",
    "rtl/wcb_reset_sync.sv",
    "rtl/wcb_slice_lane_mask.sv",
    "rtl/wcb_slice_sample_update.sv",
    "rtl/wcb_slice_history.sv",
    "rtl/wcb_slice_free_map.sv",
    "rtl/wcb_slice_plan.sv",
    "rtl/wcb_slice_update.sv",
    "rtl/wcb_slice.sv",
    "rtl/wcb_sync.sv",
    "rtl/wcb_clear_cdc.sv",
    "rtl/wcb_snapshot_cdc.sv",
    "rtl/wcb_span_queue.sv",
    "rtl/wcb_distributor.sv",
    "rtl/wcb_feeder.sv",
    "rtl/wcb_collector.sv",
    "rtl/wcb_cov_merge.sv",
    "rtl/wcb_tex_pipe.sv",
    "rtl/wcb_ahb_regs.sv",
    "rtl/wcb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "wcb_tb",
    "files": [
      "tb/wcb_tb_pkg.sv",
      "tb/wcb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stalls +seed=3",
      "+test=pool +seed=4",
      "+test=resets +seed=5",
      "+test=cdc +seed=6",
      "+test=registers +seed=7",
      "+test=latency",
      "+test=workload",
      "+test=vectors",
      "+test=resets +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wcb_ref.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "wcb_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wcb_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
