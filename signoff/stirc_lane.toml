include = ["signoff/stirc_lane.limits.toml", "signoff/lane_common.toml"]
design = "designs/stirc_lane.json"

[files]
synth = "build/stirc_lane/synth/stirc_lane.v"
def = "build/stirc_lane/flow/results/ihp-sg13g2/stirc_lane/base/6_final.def"
gds = "build/stirc_lane/flow/results/ihp-sg13g2/stirc_lane/base/6_final.gds"
