{
  "top": "stirc_lane",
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
    "rtl/lane/stirc_lane.sv"
  ],
  "inc": [],
  "defines": [
    "STIRC_MAC_COUNT=2"
  ],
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
    "top": "stirc_lane_tb",
    "files": [
      "tests/unit/stirc_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "defines": [
      "PORTABLE_BENCH"
    ],
    "plusargs": [
      "+run=normal",
      "+run=pressure",
      "+run=malformed",
      "+run=bist",
      "+run=wrong_code",
      "+run=stress",
      "+run=reset",
      "+run=scan_reset"
    ]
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
    "config": "flow/stirc128_lane/config.mk",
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
