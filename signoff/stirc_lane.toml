include = "signoff/stirc_lane.limits.toml"
design = "designs/stirc_lane.json"

[files]
synth = "build/stirc_lane/synth/stirc_lane.v"

[[mode]]
name = "func"
sdc = ["constraints/stirc_lane/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/stirc_lane/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stirc_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/stirc_lane/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first global placement"
