include = ["signoff/stirc.limits.toml", "signoff/top_common.toml"]
design = "designs/stirc.json"

# the merged top holds four lanes: DRC and LVS run far longer than at a lane
patience = 3

[vars]
lane_report = "build/signoff/stirc_lane/report.json"
lane_views = "build/stirc_lane/views"
lane_timing = "build/views/stirc_lane"
layout = "build/stirc/flow/results/ihp-sg13g2/stirc/base"

[files]
synth = "build/stirc/synth/stirc.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"
