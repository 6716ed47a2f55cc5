# The lane's modes, port budgets, crossings and inserted ports, which both
# products' lanes share; each product's lane configuration includes this file.

# resets shorter than a cycle in scan mode, swept over stage B's start,
# which the design bench reaches only at random points
[[extra_bench]]
top = "stirc_lane_reset_tb"
files = ["tests/unit/stirc_lane_reset_tb.sv"]
plusargs = ["+pulse=narrow", "+pulse=wide"]

# The lane is over 10,000 cells: the kit's extra DRC rules are left out here,
# as the sign-off command leaves them out of a release of this size.
[decks]
extra_rules = false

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

[[timing.port]]
name = ["smp_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["dec_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["cfg_*", "sts_*", "bist_*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 19.0]
output_ns = [0.0, 19.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# The lane reset is asserted at once and released through the lane's own
# two-flop synchronizer; in the test modes the pin bypasses it.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1", "u_rst_sync.stage2"]
modes = ["func", "bist"]
reason = "asynchronous assertion, release through the two-flop synchronizer u_rst_sync"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first global placement"
