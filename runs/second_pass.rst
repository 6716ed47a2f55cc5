Second pass: power grid, outline, scan and clock
================================================

The first full pass left four layout misses open: the top's static IR drop,
four top scan hops over 150 um, the lane's utilization above 53% +- 2, and
(found on the way) an antenna fault at a lane input and a top skew over its
share. Each was traced to its cause and fixed in the flow scripts; both
levels were then rebuilt and signed off again. The RTL is unchanged.

Top power grid (commit 5571d5e)
-------------------------------

The drop read 2.20% on VDD and 1.88% on VSS against the top's 1.0%, with the
worst point in the middle of ``u_lane1``. Sign-off feeds each lane's power at
one point of its supply pins, so the north-south path from the taps to the
lane centres set the figure. The top's TopMetal1 straps had been placed from
the lanes' VDD strap edge, while the grid generator takes the offset as the
centre of the first (ground) strap, so they lay 7.5 um east of the lanes'
straps. They also stopped short of each lane, so no strap continued across a
channel, and every milliampere crossing a channel went through TopMetal2 and
its vias.

The fix takes the offset, width and spacing from the lane's own pins, draws a
TopMetal1 bridge over each channel that overlaps both lanes' pin ends (480 in
all, ``flow/scripts/top_bridges.tcl``), and widens the TopMetal2 straps from
10 to 25 um at the same 80 um pitch (62.5% of the area, under the 70% density
limit and the 30 um slot rule). Trial grids were drawn on the routed top and
judged by ``signoff run --only power,ir`` with the lanes at 49.4 mW each:

======================================= ========== ==========
grid                                    VDD drop   VSS drop
======================================= ========== ==========
first pass                              2.20%      1.88%
TopMetal2 25 um                         1.63%      --
TopMetal2 25 um, aligned and bridged    0.47%      --
also lane TopMetal1 10 um (LEF copy)    0.44%      --
rebuilt with the fix (flow)             0.48%      0.20%
======================================= ========== ==========

Wider lane straps gained little, so the lane's grid is unchanged. The figure
on the final layouts is in the sign-off section below.

Top scan hops (commit 5571d5e)
------------------------------

The four long hops ran between status and BIST registers that lay apart from
the rest of their segment. Two causes: ``u_regs.idle_q[3]`` sat 405 um from
its nearest flop, and the cut by location could give a segment two parts
joined only through flops of other segments. A flop more than 100 um from
every other flop of its domain is now moved beside its nearest neighbour, and
each cluster of flops (joined by hops of 100 um or less) gets one planned
path, by the lane's own path planner, cut into pieces of equal length. On the
routed top the longest hop between flops went from 192.7 um (four over
150 um) to 88.0 um (none); segments hold 22 to 26 flops and chains 501 to 506.

Lane outline (commit c5670ca)
-----------------------------

The outline was sized from the synthesized cells at 53%, and placement
buffers, the clock tree and hold repair took the lane to 55.2% placed and
56.6% routed. The standard cells are now counted with 4.5% more area. The
floorplan check (``make checks-lane`` and the routed database):

============ ================== ============= ========= ========
outline      die (um)           global place  placed    routed
============ ================== ============= ========= ========
first pass   3,553.9 x 574.6    --            55.2%     56.6%
now          3,613.4 x 585.9    53.0%         53.3%     54.7%
============ ================== ============= ========= ========

The top follows from the lane: 4,106.4 x 2,566.6 um, aspect 1.600.

Antenna at a lane input (commit c5670ca)
----------------------------------------

Sign-off's antenna check on the first rebuilt top found one net::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net2996 on Metal4 at
            u_lane1/smp_data[43] (ratio 395.55, at most 200.00)

The lane's abstract puts each input's gate area on the layer where the lane's
own wiring reaches the gate (Metal5 for this pin), so the top's repair
counted the gate only from Metal5 up and took the 350 um Metal4 wire as
harmless. The view script now writes every gate area without a layer, and
the top's repair fixes the net; sign-off's antenna check passes.

Top clock against the lanes (commit 8a124e3)
--------------------------------------------

On the larger die the flat clock check failed the top's share of skew::

    FAIL slow top_skew 0.379 ns over 0.3 ns (u_lane0 (pin 0.859) to
         u_bist.address[6]$_DFFE_PP0P_/CLK)

The tree balances each lane by its latest flop (the view's
``max_clock_tree_path``), and the lane's flops spread 0.25 ns below that, so
the top's registers arrived 0.2 to 0.38 ns after the middle of each lane's
flops. The retune on the global routes changed nothing. A lane whose middle
arrival runs more than 0.22 ns ahead of the latest top register now takes
buffers ahead of its clock pin (``flow/scripts/top_lane_clock.tcl``; two
each on lanes 0 and 2, one each on lanes 1 and 3). Flat (``make checks-flat``):

========================== ========== ========== ========
figure, slow corner        before     after      limit
========================== ========== ========== ========
top skew                   0.379 ns   0.153 ns   0.3 ns
skew, whole block          0.506 ns   0.367 ns   0.8 ns
insertion                  3.139 ns   3.236 ns   5.1 ns
flat hold (shift, fast)    0.005 ns   0.076 ns   0 ns
========================== ========== ========== ========

Supply grid shapes (commit 4e0f5b1)
-----------------------------------

The top's first whole run on the new grid failed DRC::

    FAIL  drc          3 of 5 items passed
            fail rule/TM1.b: 60 of 'Min. TopMetal1 space or notch: 1.64 um' at
                 (236.88, 133.63) in stirc, (296.88, 133.63) in stirc ...
            fail rule/TM2.bR: 1 of 'Min. space of TopMetal2 lines if at least one
                 line is wider than 2.5 um and the parallel run is more than 50 um
                 is 5.0 um' at (2006.88, 737.87) in stirc

The south strip's VDD straps ended 1.4 um below the bridges into lane0, and
the grid generator's channel repair had drawn a 3.12 um TopMetal2 strap in
the channel above lane0, 4.6 um from a 25 um strap. Moving the fix into the
grid script changed placement through the routability estimate and came out
with a clock tree 0.6 ns longer (setup +0.19 ns, top insertion over its
1.8 ns), so the repair is an ECO stage on the routed database instead
(``flow/scripts/top_grid_eco.tcl``, before the fill cells): it fills the 60
gaps and removes the narrow strap and its vias. Placement, tree and timing
stay those of commit 8a124e3; the netlist is unchanged (same checksum in the
gate simulations).

Final layouts
-------------

Lane (``make figures-lane-6_final``)::

    timing slow: setup WNS 0.424 ns TNS 0.00 ns, hold WNS 0.290 ns TNS 0.00 ns
    timing fast: setup WNS 1.958 ns TNS 0.00 ns, hold WNS 0.099 ns TNS 0.00 ns
    area: 56200 cells, 839697 um2, macros 284369 um2, utilization 54.7%, hold buffers 608, 7802 um2 (0.93% of cell area)
    clock slow: 5767 sinks, insertion 2.066 ns, skew 0.253 ns
    clock fast: 5767 sinks, insertion 0.872 ns, skew 0.095 ns

Top (``build/stirc/6_final.timing.rpt`` and ``6_final.clock.rpt``)::

    die 4106.4 x 2566.6 um, core 4068.0 x 2521.3 um
    slow corner, setup: worst 1.341 ns   hold: worst 0.305 ns
    fast corner, setup: worst 1.810 ns   hold: worst 0.092 ns
    insertion 3.211 ns (u_lane3/clk + lane), earliest 2.960 ns, skew 0.250 ns
    flop to flop hops: longest 88.0 um, none over 150 um

Flat timing and clock (``make checks-flat``)::

    mode     corner    setup     hold
    func     slow     0.423    0.290
    func     fast     1.804    0.087
    shift    fast     1.804    0.076
    flat timing: PASS
    slow  insertion  3.236 ns   skew 0.367 ns   top_skew 0.153 ns   lane_skew 0.253 ns
    fast  insertion  1.422 ns   skew 0.152 ns   top_skew 0.082 ns   lane_skew 0.096 ns
    flat clock: PASS
    stirc: 223 hold cells, 2834.1 um2 of 131126.7 um2 standard-cell area, 2.16% (limit 10%)

Gate-level simulations on the final routed netlists (``make gate``, commit
0628acd)::

    PASS: BIST passes on the routed netlists in 3006 cycles (limit 50000)
    PASS: BIST flags exactly the planted memories (0400)
    SCAN PASS: 48 chains, 501 to 506 flops
    KNOWN PASS: control outputs known for 9606 core cycles after reset, one burst of 16 words

Lane sign-off, whole run (``signoff run signoff/stirc_lane.toml --record -j
8``, layout of commit c5670ca): SIGNOFF OPEN, 27 checks passed, mutants open::

    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed      (0.025%, 0.30 mV)
    PASS  slack        84 of 84 items passed    (setup +0.362 ns, hold +0.007 ns shift fast)
    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (1 set aside)
    figures: power_mw=48.002 clock_latency_ns=2.061 clock_skew_ns=0.247

The lane's tightest hold is 7 ps, in shift at the fast corner; flat timing
reads 76 ps there, with the top's own scan paths.

The pictures ``lane_layout.png``, ``top_route.png`` and ``top_grid.png`` (the
top with its supply nets) are made by ``make build/stirc_lane/6_final.png``
and ``make build/stirc/6_final.png`` from the final DEFs; ``readme_top.png``
is ``top_route.png`` scaled to 800 pixels.

Top sign-off, whole run (``signoff run signoff/stirc.toml --record -j 8``,
patience 3, layout of commit 4e0f5b1, 27 minutes): SIGNOFF OPEN, 26 checks
passed, open: equiv, rtl, levels, goals::

    PASS  slack        120 of 120 items passed    (setup +1.538 ns, hold +0.074 ns)
    PASS  ir           2 of 2 items passed        (VDD 0.21%, 2.48 mV; VSS 0.18%, 2.12 mV)
    PASS  power        5 of 5 items passed        (200.6 mW, each lane at 48 mW of its own run)
    PASS  lvs          10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed        (28 of 30, 17 of 20)
    OPEN  equiv        5 of 6 items passed        (the lanes' scan_in pins, a tool limit)
    OPEN  rtl          5 of 6 items passed        (the same pins)
    OPEN  levels       0 of 1 items passed        (the lane's run says OPEN)
    OPEN  goals        1 of 3 items passed        (goals of two MACs, see signoff/pending)
    figures: synth_cells=5093 placed_cells=8097 power_mw=200.6 ir_drop_pct=0.207

The drop fell from 0.48% to 0.21% on VDD against the trial grid, because the
filled gaps also join the south strip's VDD straps to the bridges into lane0.
DRC ran without the kit's extra rules, and density was not checked. Before
this run the pending rows for the IR drop and the top's LVS were removed;
the first run on this grid failed them as rows with nothing under them.

With the lane's own bench added to the lane's sign-off benches, a run of
``--only design,bench,coverage,mutants`` (``build/so_lane_extra``) caught
the one-stage-short reset synchronizer through ``stirc_lane_tb`` run bist,
and still 24 of 30 in all: the solver's index test that the whole run had
set aside was kept as a survivor this time.

Not checked: both whole runs left out the kit's extra DRC rules (sign-off's
default above 10,000 cells, as at a release) and the density rules (no metal
fill is drawn). A separate DRC run of the lane with the extra rules
(``build/so_lane_drc_extra``, started at 14:05) had not reported after 70
minutes, its rules on one core; its partial reports held no marker, and it is
not counted as a pass.

The lane view's clock-tree tables are read by one shared script
(``flow/scripts/lane_view_tables.tcl``) for the lane clock step and the
clock report. The top rebuilt from global routing with it gave the same
netlist (checksum 2f179ca5f1af), the same six lane clock buffers and the
same clock report as the layout of commit 4e0f5b1.
