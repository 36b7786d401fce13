{
  "top": "t1d_lane",
  "files": [
    "rtl/common/t1d_pkg.sv",
    "rtl/common/clock_gate.sv",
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
    "rtl/lane/t1d_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.407,
      "target_ns": 7.407
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "t1d_lane_tb",
    "files": [
      "tb/t1d_lane_tb.sv"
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
      "+test=random +seed=2",
      "+test=limits",
      "+test=errors",
      "+test=directed",
      "+test=gaps",
      "+test=backpressure",
      "+test=ports",
      "+test=reset",
      "+test=bist"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/t1.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/t1d_lane_func.sdc"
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