Final rebuild of both levels
============================

Both levels were rebuilt from commit 8c190b8 with ``make lane views-lane
gds-top NUM_CORES=6`` (8 minutes): the lane from synthesis to GDS and its
views from the routed database, then the top on those views. The top had
been placed and routed on the lane's clock-tree views before.

Lane (``make figures-lane-6_final``)::

    timing slow: setup WNS 0.262 ns TNS 0.00 ns, hold WNS 0.300 ns TNS 0.00 ns
    timing fast: setup WNS 1.887 ns TNS 0.00 ns, hold WNS 0.116 ns TNS 0.00 ns
    area: 56073 cells, 836235 um2, macros 284369 um2, utilization 56.6%, hold buffers 583
    clock slow: 5767 sinks, insertion 1.975 ns, skew 0.136 ns

Top (``build/stirc/6_final.timing.rpt``, ``6_final.clock.rpt``)::

    cells 8121, cell area 131989 um2, utilization 83.9% (7.7% of the core outside the lanes)
    slow corner, setup: worst 0.844 ns   hold: worst 0.345 ns
    fast corner, setup: worst 1.806 ns   hold: worst 0.108 ns
    insertion 3.260 ns (u_lane3/clk + lane), earliest 3.138 ns, skew 0.122 ns

Sign-off on the top's final layout (``signoff run signoff/stirc.toml --only
slack,electrical,clocks,crossings,sdc,constrained,exceptions``)::

    PASS  crossings    18 of 18 items passed
    PASS  electrical   46 of 46 items passed
    PASS  slack        120 of 120 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  40 of 40 items passed
    PASS  clocks       49 of 49 items passed
    PASS  sdc          49 of 49 items passed
    figures: setup_slack_ns=1.3835 hold_slack_ns=0.075377 timed_endpoints=19581

Flat timing across the hierarchy (``make checks-flat``: the top's netlist
with the four lanes linked in, each with its parasitics)::

    mode     corner    setup     hold
    func     slow     0.262    0.252
    func     fast     1.802    0.059
    shift    slow     1.529    0.253
    shift    fast     1.802    0.047
    slow  insertion 3.407 ns, skew 0.264 ns; lane 1.95 to 2.03 ns and 0.136 ns; top to lane pins 1.362 ns, top skew 0.197 ns
    fast  insertion 1.499 ns, skew 0.127 ns
    hold buffers: lane 0.94%, top 2.13% of cell area

jtag and bist give the figures of func, and capture those of shift. The
removal miss from ``ring_rst_n`` in shift and capture that the flat check
found on earlier layouts (-0.068 ns) is gone: the top's delay cells ahead of
``u_rst_ring`` now cover it. The flat check first failed here on four
drivers without parasitics, ``u_laneN/rebuffer8344/Y``; that inverter drives
nothing (repair left it), so its net has no wire, and the check now lists
such drivers instead of failing on them.

After this rebuild, CI's rule check after global placement found the scan
port buffers that stitching adds with their supply pins unconnected, and
commit 73ea85f joins them to the rails in the stitch script. Later stages
had already connected them, so the routed layouts above are unchanged by it
apart from the stage stamps.

Not run on these layouts: the top's whole sign-off run (DRC, LVS, power, IR
drop, levels). The lane's whole run is recorded in ``lane_signoff.rst``.
