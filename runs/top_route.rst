Top clock tree and routing
==========================

The placed top of ``top_place.rst`` was taken through the clock tree, hold
repair at both corners, global and detailed routing, antenna diodes, fill and
the GDS merge (``make gds-top``). Runs T06 to T09 used the stand-in views of
the lane. T11 and T12 used the views that the lane wrote from its clock-tree
database, with the lane's routed GDS merged. Their figures are estimates
until the lane's views of its routed database replace them.

Clock tree
----------

The tree takes each lane clock pin as a sink with the latency of the lane's
view (``max_clock_tree_path``), so the top's registers are balanced to the
lane flops. With the stand-in's open TopMetal1 the trunk started at the clock
pin in the middle of the south edge and ran north along the die's centre
line, and the pin of each lane was driven from a buffer in the channel below
it (``u_lane0`` from the south strip). Insertion and skew are measured by
``make build/stirc/STAGE.clock.rpt`` over every register and latch of the
top and every lane, taken as its clock pin plus the lane's latency at the
slew there, one corner a session and without the derates.

T06 built the tree on the placement's plain wire values and routed the
trunk on Metal5 and TopMetal1. On the global routes the lanes' pins came 0.2
to 0.3 ns later than the top's registers, a skew of 0.37 ns against the
top's share of 0.3 ns. T07 retuned the tree by skew on the global routes
(0.20 ns slow, 0.28 ns fast), but after the scan change below it was lost
again (0.59 ns): the retune's first round was taken back because the ring
clock got worse, and nothing was left of it. T08 set the trunk's layers and the extraction rules
before the tree is built, so that it prices the wires as they will be
routed, and kept the retune after global routing.

========= ================================ ============= ============
run       tree                             skew slow     skew fast
                                           (ns)          (ns)
========= ================================ ============= ============
T06       plain wire values                0.371         0.352
T07       T06 and retune on global routes  0.199         0.283
T07b      T07 after the scan change below  0.593         0.439
T08       extraction rules, then retune    0.112         0.218
T09       T08 on the 1.6:1 outline         0.168         0.190
T11       T09 on the lane's views          0.158         0.111
T12       T11 with the ring delay cells    0.149         0.084
========= ================================ ============= ============

Scan change
-----------

Sign-off's check of slack on T06's layout failed hold in shift
and capture by 0.05 ns from ``scan_in[39]`` to ``u_ring.stage_issued[1]/SCD``,
and the electrical check found nine scan ports with no buffer. The flow's
constraints clock the ring flops from ``ring_clk``, so the scan port to a
ring flop was a crossing with no hold check there. The stitching had also
joined the first flop to the port's own net, beside the port buffer. Ring
flops now come last in their chains behind a lockup latch on clk, so every
scan port feeds a core flop, a chain of ring flops alone swaps one of them
for a core flop, and each chain starts behind its port buffer. After that
slack, electrical and clocks passed on T08 (setup +1.148 ns, hold +0.007 ns
in shift, from ``rst_n`` to ``u_rst_core.stage2``).

T09 made the outline exactly 1.6:1 (4,033.9 x 2,521.3 um), put each
synchronizer's second stage beside its first before legalization, and
swapped flops between chains where that shortened a hop between flops.

Routing
-------

Signals route on Metal2 to TopMetal1 and the trunk on Metal5 and TopMetal1,
with 0.65, 0.5 and 0.15 of the tracks held back on Metal2, Metal3 and the
rest for global routing. An ``sg13g2_antennanp`` is placed beside each lane
input and each gate that a lane output drives (767) before global routing.
Fill is ``sg13g2_fill_*`` alone.

================================ ============ ============
figure                           T09          T12
                                 (stand-in)   (lane views)
================================ ============ ============
setup WNS slow (ns)              +0.689       +0.735
setup WNS fast (ns)              +1.801       +1.802
hold WNS slow (ns)               +0.247       +0.338
hold WNS fast (ns)               +0.078       +0.109
TNS, setup and hold              0            0
clock insertion slow (ns)        3.824        3.189
clock insertion fast (ns)        1.768        1.408
clock skew slow (ns)             0.168        0.149
clock skew fast (ns)             0.190        0.084
global route overflow            0            0
router violations                0            0
antenna violations               0            0
standard cells                   7,965        8,206
cell area (um2)                  128,955      132,589
hold buffers (um2, share)        1,905, 1.5%  2,455, 1.9%
signal wire (um)                 --           947,881
utilization (core, with lanes)   83.9%        83.9%
================================ ============ ============

Timing is on global-route parasitics at both corners with the flow's
constraints (``make build/stirc/5_route.def``). The global routes of T12
left 37 gcell edges over the capacity held for them and none over the tracks
they have. Insertion is lower with the lane's views because its latency is
1.83 ns at the slow corner against the 2.8 ns of the stand-in, and the top's
registers follow it.

In shift and capture the ring flops run on clk through their test clock mux,
and the reset synchronizers are bypassed, while the flow's constraints time
the ring ports against ``ring_clk`` and give the reset ports a hold false
path. Sign-off found the gaps one by one: removal from ``rst_n`` into
``u_rst_core`` (-0.010 ns), hold from ``ring_in_valid`` into
``u_ring.stage_valid[0]`` (-0.020 ns), and, in the flat timing across the
lanes, removal from ``ring_rst_n`` into ``u_rst_ring`` (-0.068 ns). T11 has a
delay cell ahead of each reset pin of ``u_rst_core``, and T12 also ahead of
those of ``u_rst_ring`` and behind each ring input's port buffer (15 cells in
all).

A first run on the lane's views routed to the lane's pins as an earlier LEF
placed them: sign-off's extraction left 83 nets at lane pins that had moved
(by 0.84 um on the east edge) without connections (``*CONN`` empty, STA-1670), and every timing check
stopped. The lane's LEF is read into the first database, whose stamp did not
count the views, so the old master stayed in every later stage. The first
stage now depends on the views, and T11 is that rebuild, whose route of
``dec_valid`` ends on the pin.

The lane's abstract blocks TopMetal1 over the whole lane, although the lane
uses that layer for its supply straps alone. The trunk therefore cannot run
over the lanes on TopMetal1, as the plan draws it. In T12 it runs west along
the south strip from the clock pin, north in the west column and east along
each channel to the lane's pin (``top_route.png``), so each lane is still fed
from the channel below it, through nine inverters. The lane's abstract
written without the blocked layers would give the trunk its straight way.

Unchecked here: the lane's views of its routed database, extracted
parasitics (left to sign-off), IR drop and the layout decks (``top_signoff.rst``).
