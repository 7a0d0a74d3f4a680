{
  "top": "hfu",
  "files": [
    "rtl/hfu_sync.sv",
    "rtl/hfu_reset_sync.sv",
    "rtl/hfu_clock_gate.sv",
    "rtl/hfu_lb_ram.sv",
    "rtl/hfu_cal_ram.sv",
    "rtl/hfu_beat_ctrl.sv",
    "rtl/hfu_projector.sv",
    "rtl/hfu_fuse.sv",
    "rtl/hfu_lane.sv",
    "rtl/hfu_apb.sv",
    "rtl/hfu_regs.sv",
    "rtl/hfu_accum.sv",
    "rtl/hfu_divider.sv",
    "rtl/hfu_offsets.sv",
    "rtl/hfu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hfu_tb",
    "files": [
      "tb/hfu_model.sv",
      "tb/hfu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=calibration",
      "+test=offsets,short_frames",
      "+test=arithmetic",
      "+test=malformed",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=reset_short"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hfu_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hfu_func.sdc"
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
