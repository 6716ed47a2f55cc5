Top placement
=============

The top (``stirc``) was synthesized with the lane as a black box (5,097
cells, 1,122 flops, 89,373 um2) and placed at 7.518 ns with an ideal clock,
3% setup uncertainty and 5% derates (``make place-top``). The lane's views
were not written yet, so the floorplan and timing rest on a stand-in
abstract of the lane: the planned outline of 3,553.9 x 574.6 um, its pins on
the sides that the lane's pin script gives, TopMetal1 supply straps at the
lane's pitch, and Liberty views with 2.8 ns of clock-tree latency (slow,
scaled to 1.96 ns typical and 1.4 ns fast) and boundary arcs inside the
lane's own port budgets. T01 to T04 are estimates on that stand-in, and T11
(last section) is the placement on the lane's own views.

The die of T01 to T04 is 4,029.6 x 2,521.3 um (1.598:1); from T09 on the
outline is snapped so that it stays 1.6:1 (4,033.9 x 2,521.3 um). The lanes stand in one column with
20 um channels, which keep their rows under a soft blockage for the clock
drivers and repair buffers. Scan flops were swapped in after the floorplan
(1,073 flops; the TAP's 49 stay plain) and the 48 chains were stitched after
global placement.

Fences
------

T01 fenced the dispatcher into the west column and the merger into the
east by the registers' names. The netlist is flat, so their gates were left
outside, and the worst path (``smp_valid`` to ``u_dispatch.stage1_data``)
ran from a gate in the south strip back to its register through 1.1 ns of
unbuffered wire. T02 fenced each gate with its registers when every register
that it feeds belongs to one module. The fences then kept the reset and
scan enable trees out of their registers' reach: the reset from
``u_rst_core`` reached the dispatcher through 40 chained buffers (recovery
-4.07 ns) and ``scan_en`` missed by 1.27 ns.

T03 dropped the fences. The placer put the dispatcher in the west column
beside the sample pins, the merger in the east column beside the decision
pins and the registers in the south strip, as the plan draws them. Only the
reset's recovery into the merger missed (-1.40 ns). T04 added setup repair
after legalization and moved the stitching to after the full global
placement, so that the chains follow the final places.

========= ============ ============ =========== ========= ========== ===========
run       fences       setup WNS    setup TNS   failing   hold WNS   cell area
                       (ns)         (ns)        ends      fast (ns)  (um2)
========= ============ ============ =========== ========= ========== ===========
T01       registers    -1.060       -1.78       5         +0.072     129,026
T02       modules      -4.067       -308.5      257       +0.087     139,264
T03       none         -1.403       -88.9       76        +0.071     120,554
T04       none         +1.242       0           0         +0.072     120,324
========= ============ ============ =========== ========= ========== ===========

Worst setup of T04 at the slow corner, by start and end (``reg`` is a top
register, ``lane`` a lane pin)::

    slow corner, setup: worst 1.242 ns, total negative 0.000 ns
      kind        slack  failing  start -> end
      lane>port    2.353       0  u_lane3/scan_out[3] -> scan_out[39]
      lane>reg     5.358       0  u_lane3/sts_idle -> u_regs.idle_q[3]/D
      port>lane    1.500       0  scan_en -> u_lane1/scan_en
      port>reg     1.532       0  scan_in[46] -> u_merge.out_data[13]/SCD
      reg>lane     1.778       0  scan_lockup_9/Q -> u_lane0/scan_in[9]
      reg>port     1.569       0  u_tap.tdo_en_q/Q -> jtag_tdo_en
      reg>reg      1.242       0  u_regs.drops[0]/Q -> scan_lockup_38/D

By the timer's path groups: clk +1.242, asynchronous (reset recovery)
+1.287, path delay (the bounded crossings and reset ports) +1.402, jtag_tck
+1.569 and ring_clk +20.865 ns. The goal of -0.38 ns is met with margin on
the stand-in views. T04 has 6,814 placed cells and 120,324 um2 of standard
cells, 7.0% of the core outside the lanes and 83.9% with them.

Scan
----

Each chain holds 22 or 23 top flops (17 of 23 and 31 of 22), a lockup latch
beside the lane (``sg13g2_dllrq_1``, reset tied high, clocked by the last
flop's clock) and one lane chain of about 480 flops. The segments are cut
from the global placement by halving the flops across their longer side
until 48 groups of equal length remain, each lane takes the twelve groups
nearest its scan pins, and each segment is walked from its far end to the
latch. The 151 ring flops come last in their chains, behind a
``scan_lockup_ring_*`` latch on clk, and the latch into the lane then runs on
the ring clock. They were first at the head of their chains, which left the
scan ports' hold into ring flops unrepaired (``top_route.rst``). Each
synchronizer's second stage follows its first and is placed beside it. The
definitions are handed off as ScanDEF in ``build/stirc/stirc_chains.def``,
and a trace of the routed netlist from each ``scan_in`` port to its lane pin
matched all 48 of them.

Hops measured on T04's legal placement (Manhattan, um)::

    kind               longest  over 150
    at a lockup latch   4850.7        31   u_merge.out_data[0] -> scan_lockup_47
    flop to flop         244.1         4   u_bist.element[1] -> u_regs.tsc_table[199]
    from the port       5094.8        44   scan_in -> u_merge.out_data[5]

The long hops at a latch are the partition crossings: the segments of the
south strip and the east column reach the lane's west pins through their
lockup latch, up to 4.9 mm away. Hops between flops over 150 um went from
four (worst 244 um) to two (202 um) once synchronizer pairs were kept
together and flops were swapped between chains (T09).

On the lane's views
-------------------

T11 placed the top again on the views that the lane wrote from its
clock-tree database (3,555.4 x 574.6 um, latency 1.83 ns at the slow corner),
with its routed GDS::

    slow corner, setup: worst 0.908 ns, total negative 0.000 ns
    slow corner, hold: worst 0.231 ns, total negative 0.000 ns
    fast corner, setup: worst 1.820 ns, total negative 0.000 ns
    fast corner, hold: worst 0.070 ns, total negative 0.000 ns

It has 6,877 placed cells and 122,176 um2 of standard cells, 7.1% of the
core outside the lanes. ``top_place.png`` shows it: the dispatcher in the
west column beside the sample pins, the merger in the east column beside the
decision pins, and the registers, ring node, TAP and BIST controller in the
south strip and the foot of the west column. Its chains keep four hops between flops over 150 um
(worst 193 um, ``u_regs.idle_q[3]`` to ``u_regs.idle_q[2]``, each placed
toward its own lane's status pin), listed in signoff/pending.

Sign-off, early
---------------

``signoff run signoff/stirc.toml --early`` on the placed DEF, first of T04 on
the stand-in views and again of T11 on the lane's views (``-D
lane_views=... -D layout=...``): lock, constrained (40 items), sdc (49) and
exceptions (3) passed, placement N/A (the kit needs no taps), SIGNOFF
PARTIAL both times.

Unchecked here: the clock tree, routing, antennas, IR drop and the whole
sign-off run (``top_route.rst``, ``top_signoff.rst``). The scan chains were
traced in the routed netlist but not shifted in simulation.
