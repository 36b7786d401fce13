{
  "top": "t1d_array",
  "files": [
    "rtl/common/t1d_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/tie_low.sv",
    "rtl/common/tie_high.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_1p_256x32.sv",
    "rtl/common/sram_2p_256x16.sv",
    "rtl/common/sram_1p_256x48.sv",
    "rtl/lane/lane_ingest.sv",
    "rtl/lane/lane_bytes.sv",
    "rtl/lane/lane_mq_step.sv",
    "rtl/lane/lane_mq.sv",
    "rtl/lane/lane_ctx.sv",
    "rtl/lane/lane_seq.sv",
    "rtl/lane/lane_update.sv",
    "rtl/lane/lane_readout.sv",
    "rtl/lane/lane_bist.sv",
    "rtl/lane/t1d_lane.sv",
    "rtl/top/top_gate.sv",
    "rtl/top/top_feeder.sv",
    "rtl/top/top_gather.sv",
    "rtl/top/top_regs.sv",
    "rtl/top/top_mbist.sv",
    "rtl/top/t1d_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "clk_ahb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "t1d_array_tb",
    "files": [
      "tb/t1d_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=budget",
      "+test=random",
      "+test=limits",
      "+test=errors",
      "+test=directed",
      "+test=sparse",
      "+test=reset_core",
      "+test=reset_ahb,ahb_reset_bus,ahb_reset_cut,ahb_reset_first_read",
      "+test=bist",
      "+test=backpressure",
      "+test=regs,block_done,block_done_pairs,block_done_resets,block_done_irq,sync_bounds,block_done_alive"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/t1.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "t1d_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/t1d_array_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}