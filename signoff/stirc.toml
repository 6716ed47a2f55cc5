include = "signoff/stirc.limits.toml"
design = "designs/stirc.json"

[files]
synth = "build/stirc/synth/stirc.v"

[[mode]]
name = "func"
sdc = ["constraints/stirc/func.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/stirc/jtag.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/stirc/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stirc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/stirc/capture.sdc"]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "stirc_lane"
lef = "build/stirc_lane/views/stirc_lane.lef"
gds = "build/stirc_lane/views/stirc_lane.gds"
lib = { slow = "build/stirc_lane/views/stirc_lane_slow.lib", typical = "build/stirc_lane/views/stirc_lane_typ.lib", fast = "build/stirc_lane/views/stirc_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first global placement"
