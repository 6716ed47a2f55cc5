include = ["signoff/stirc128.limits.toml", "signoff/top_common.toml"]
design = "designs/stirc128.json"

# the merged top holds four lanes: DRC and LVS run far longer than at a lane
patience = 3

[vars]
lane_report = "build/signoff/stirc128_lane/report.json"
lane_views = "build/stirc128/stirc_lane/views"
lane_timing = "build/stirc128/views/stirc_lane"
layout = "build/stirc128/stirc/flow/results/ihp-sg13g2/stirc/base"

[files]
synth = "build/stirc128/stirc/synth/stirc.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"
