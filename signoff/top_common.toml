# The top's modes, macro, inserted ports, allowances and crossings, which both
# products' tops share; each product's top configuration includes this file
# and names its lane's views and layout in [vars].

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
lef = "$lane_views/stirc_lane.lef"
gds = "$lane_views/stirc_lane.gds"
# timed by the lane's hand-off views, whose slow and fast corners take
# sign-off's RC corners; the top was laid out with the nominal ones
lib = { slow = "$lane_timing/stirc_lane_slow.lib", typical = "$lane_timing/stirc_lane_typ.lib", fast = "$lane_timing/stirc_lane_fast.lib" }
# the product's lane sign-off, which must pass on the same GDS and RTL
report = "$lane_report"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, where a chain leaves a lane for the top's flops (on clk) and where it passes from ring flops to core flops (on the ring clock); each passes data on the falling edge of the clock of the flop before it, and its reset is tied off"

# crossings between the core, ring and TAP domains

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage1", "u_rst_core.stage2"]
reason = "the core reset is asserted asynchronously and released through the two-flop synchronizer u_rst_core"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_rst_ring.stage1", "u_rst_ring.stage2"]
reason = "the ring reset is asserted asynchronously and released through the two-flop synchronizer u_rst_ring"

[[crossing]]
scheme = "other"
from = ["u_rst_core.stage2"]
to = ["u_ring.req", "u_ring.pending", "u_ring.req_op*", "u_ring.req_addr*", "u_ring.req_data*", "u_tap.start_q"]
modes = ["func", "jtag", "bist"]
reason = "the synchronized core reset clears the ring node's request toggle, fields and pending flag with the core side that reads them, so that a ring reset alone never changes them, and clears the TAP's start pulse with the BIST controller that takes it, so that a TAP reset can't cut it short; its release changes none of them, because the ring node issues no request until u_ring.u_core_sync has passed the release two ring cycles later, and a start that meets the release is taken or not, as one that meets the core synchronizer's release"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.stage2"]
gated_by = ["u_tap.start_q"]
reason = "the synchronized core reset clears u_ring.u_core_sync, u_ring.u_ack_sync and u_tap.u_done_sync at once, as it clears the core side; the ring domain sees its release two ring cycles later, so that the ring node answers accesses with an error status while the core is in reset, and the TAP reads BIST status as not done from the reset on; the TAP's start pulse also clears u_tap.u_done_sync, in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req", "u_regs.ack", "u_tap.start_q"]
reason = "the ring request and acknowledge toggles and the BIST start pulse each enter the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done"]
gated_by = ["u_tap.start_q"]
reason = "the BIST done flag enters the TAP through the two-flop synchronizer u_tap.u_done_sync, which the TAP's own start pulse clears, so that done is seen again only once the core has cleared it for the new run, even if TCK stops for the whole run"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_addr", "u_ring.req_op", "u_ring.req_data"]
reason = "the request fields are set in the ring domain before the request toggles and hold until the acknowledge is seen there, since only the core reset, which clears the core side with them, resets them; the core reads them only when u_regs.u_req_sync shows the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ans_data", "u_regs.ans_status"]
reason = "the answer is set in the core domain before the acknowledge toggles and holds until the next request, and the ring node takes it only when u_ring.u_ack_sync shows the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail", "u_bist.passed"]
reason = "the BIST flags are set before done rises and hold until the next start or core reset; the TAP copies them into u_tap.flags_q only while u_tap.u_done_sync shows done not yet seen, and holds the copy from the edge that sees it, so the copy taken with done is a stable one; the core reset and the start pulse both clear u_tap.u_done_sync, so a capture shows the flags that came with the last run's done or none, whether or not TCK ran during the run"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "TRST resets and releases the TAP controller and instruction register directly, as IEEE 1149.1 expects, because a synchronizer would swallow the first TCK edges; TMS is held high while TRST rises, so the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "in the scan modes scan_mode bypasses the reset synchronizers, so rst_n and ring_rst_n reach every register as tester inputs, timed against clk like the other scan inputs"
