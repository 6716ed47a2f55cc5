{
  "top": "stirc_lane",
  "files": [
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
    "rtl/lane/stirc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "stirc_tb",
    "files": [
      "rtl/top/stirc.sv",
      "rtl/top/stirc_bist.sv",
      "rtl/top/stirc_dispatch.sv",
      "rtl/top/stirc_merge.sv",
      "rtl/top/stirc_regs.sv",
      "rtl/top/stirc_ring.sv",
      "rtl/top/stirc_tap.sv",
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
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/plan.rst",
  "model": "model/stirc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/stirc_lane/config.mk",
    "sdc": [
      "constraints/stirc_lane/func.sdc"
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