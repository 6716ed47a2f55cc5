{
  "top": "stirc",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/rst_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/lane/lane_bist.sv",
    "rtl/lane/lane_cholesky.sv",
    "rtl/lane/lane_cholesky_divider.sv",
    "rtl/lane/lane_control.sv",
    "rtl/lane/lane_estimate.sv",
    "rtl/lane/lane_mac.sv",
    "rtl/lane/lane_mac_unit.sv",
    "rtl/lane/lane_sram.sv",
    "rtl/lane/lane_viterbi.sv",
    "rtl/lane/lane_viterbi_acs.sv",
    "rtl/lane/lane_viterbi_branch.sv",
    "rtl/lane/lane_viterbi_compare.sv",
    "rtl/lane/lane_viterbi_distance.sv",
    "rtl/lane/stirc_lane.sv",
    "rtl/top/stirc.sv",
    "rtl/top/stirc_bist.sv",
    "rtl/top/stirc_dispatch.sv",
    "rtl/top/stirc_merge.sv",
    "rtl/top/stirc_regs.sv",
    "rtl/top/stirc_ring.sv",
    "rtl/top/stirc_tap.sv",
    "rtl/top/sync_bit_clear.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 100.0,
      "target_ns": 100.0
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
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stirc_tb",
    "files": [
      "tb/stirc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rst_core",
      "+test=rst_ring",
      "+test=rst_tap",
      "+test=backpressure",
      "+test=malformed",
      "+test=ring",
      "+test=table_reset",
      "+test=bist",
      "+test=bist_traffic",
      "+test=stress"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/stirc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "stirc_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/stirc/config.mk",
    "sdc": [
      "constraints/stirc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
