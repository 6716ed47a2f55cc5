Lane routing and views
======================

The lane was taken from placement through the clock tree, global and
detailed routing, antenna repair, fill (``sg13g2_fill_1`` and ``_2`` only) and
the GDS by ``make OUT=build NUM_CORES=6 lane``, on the 3,554 x 575 um outline
sized at 53%. Global routing uses Metal2 to Metal5 with adjustments of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above (``lane_route.tcl``). The views for the
top (LEF, Liberty at slow, typical and fast, each in a session of its own from
``func.sdc`` without the driving cell, and the GDS) are written by
``make views-lane`` to ``build/stirc_lane/views``, first from the clock-tree
database (``LANE_VIEW_STAGE=4_1_cts``) and then from the routed one.

Figures are from ``make figures-lane-STAGE`` (``lane_figures.tcl``): the
flow's SDC, one corner a session, placement estimates before routing, global
route parasitics at global route, and the router's extraction (SPEF) after
detailed routing. Insertion and skew are over all 5,767 clock sinks, without
derate.

========= ====== ========= ========= ========= ========= ========== ======== ==========
stage     corner setup WNS setup TNS hold WNS  insertion skew       overflow DRC
========= ====== ========= ========= ========= ========= ========== ======== ==========
tree      slow   +0.088    0         +0.140    1.875     0.116      --       --
tree      fast   +1.367    0         +0.101    0.849     0.051      --       --
global    slow   +0.327    0         +0.305    1.972     0.119      40       --
global    fast   +1.921    0         +0.148    0.863     0.054
routed    slow   +0.262    0         +0.300    1.975     0.136      --       0
routed    fast   +1.887    0         +0.116    0.853     0.046
========= ====== ========= ========= ========= ========= ========== ======== ==========

The tree rows are from the run before the scan input buffers; the others are
from the final layout.

Routed: 56,073 cells, 836,235 um2 of cells and 284,369 um2 of memories,
utilization 56.6%, 583 hold buffers of 7,657 um2 (0.92% of cell area), wire
length 3.82 m at global route, no router violation, no antenna violation.
The congestion map's tightest tile (1,858, 274 um, under the prefiltered
memory's channel) is at 107% of what detailed routing can fill, and no part
of the die is above 100%.

Runs that decided something
---------------------------

The first sign-off run on a routed lane (``--only slack,electrical,clocks``)
passed slack (setup +0.177 ns, hold +0.061 ns) and clocks, and failed one
electrical item::

    fail port_buffers: 5 ports meet logic with no buffer or pad between:
         scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4]

The flow buffers the ports before global placement, when the scan inputs
were still unread, and the chains are stitched after it. The stitch script
now puts a buffer on each ``scan_in`` port. Timing repair after the tree
removed four of them again (the whole sign-off run on that layout still
listed ``scan_in[0]`` to ``scan_in[3]``), so they are kept from repair. The
same checks on the final layout pass: electrical 37 of 37, slack 84 of 84,
crossings 7 of 7.

The figures script first ran the extraction in its own session without
reading the result back, which timed the routed lane with pin loads alone: an
insertion of 1.44 ns and a memory input hold of -0.573 ns at the slow corner.
It now reads the flow's SPEF, and those figures became 1.87 ns and +0.140 ns.

With a hold margin of 0.1 ns, routing left 7 ps of hold at the fast corner
and 27 ps at the slow one, both at ``u_mem_pref`` data inputs from
``u_mac.pf_data``, because the memory's copied clock branch was routed
longer than estimated. The margin is now 0.15 ns (hold buffers 455 to 569,
0.75% to 0.88% of cell area), which left 42 and 117 ps.

Not checked here: IR drop and power (in the whole sign-off run), DRC with the
kit's extra rules, and timing of the views against the routed lane.
