Top sign-off runs
=================

The top was judged by ``signoff run signoff/stirc.toml`` on copies of the
routed database (``6_final.def`` and ``.gds``), with the lane's views and the
layout named by ``-D lane_views=DIR -D layout=DIR``. The lane has not passed
its own whole run, so ``levels`` cannot pass here, and every figure rests on
the views that the lane wrote from its clock-tree database.

Runs
----

===== ======== =================== ======================================================
run   layout   checks              result
===== ======== =================== ======================================================
S1    T04      early               PARTIAL: lock, sdc, constrained, exceptions pass
S2    T06      slack, electrical,  FAIL: hold in shift and capture -0.051 ns (``scan_in[39]``
               clocks              to ``u_ring.stage_issued[1]/SCD``), nine scan ports
                                   without a buffer; clocks pass
S3    T08      slack, electrical,  pass; setup +1.148 ns, hold +0.007 ns
               clocks
S4    T09      whole, stand-in     stopped in drc after 50 minutes; see below
S5    T11      early               PARTIAL: lock, sdc, constrained, exceptions pass
S6    T11      whole               see below; drc and some others still running at the
                                   end of the session
S7    T12      slack, electrical,  pass; setup +0.864 ns, hold +0.086 ns, crossings 18
               clocks, crossings   of 18
===== ======== =================== ======================================================

S2 led to the scan change of ``top_route.rst``: the ring flops moved to the
end of their chains and each chain now starts behind its port buffer.

S4 ran on the stand-in views of the lane, with an empty cell for its GDS.
Lock, size, design, structure, placement, antenna, grid, bench (15 of 15),
macros, lvs, parasitics, electrical, corners, power, coverage, routing, ir,
exceptions, clocks, constrained and sdc passed. Crossings failed for want of
any ``[[crossing]]`` entry, which the configuration then received. Slack
failed removal in shift and capture at the fast corner by 0.010 ns, from
``rst_n`` to ``u_rst_core``. equiv and rtl failed on the lanes' ``scan_in``
pins (below). drc, mutants, gatesim, levels, goals, faults and record had not
reported when the run was stopped to make way for the lane's views.

A first whole run on the lane's views stopped at the extraction: the layout
held an older LEF of the lane (``top_route.rst``), and 83 nets came out of
extraction without connections, so every timing check ended in an error.

S6 ran on T11 with the lane's views and its routed GDS::

    PASS  lock, size, design, structure, placement, antenna, bench (16 of 16),
          power, parasitics, electrical (46), corners (21), coverage, grid (7),
          macros (7), clocks (49), exceptions, constrained (40), sdc (49), ir
    FAIL  crossings    16 of 17: unlisted/capture, 1073 crossings from rst_n
                       and ring_rst_n, whose synchronizers scan_mode bypasses
    FAIL  equiv        5 of 6: macros, 48 of 552 lane inputs differ (scan_in)
    FAIL  slack        118 of 120: hold/shift and hold/capture at the fast
                       corner -0.020 ns, ring_in_valid to u_ring.stage_valid[0]
    ERROR lvs          10 of 11: inside/stirc_lane, the lane's GDS has no
                       passing run of its own yet
    PASS  routing      6 of 6
    FAIL  rtl          5 of 6: macros, as equiv
    FAIL  gatesim      0 of 22: lane_sram's bist_switch_quiet assertion fires
                       at 5 ns from random starts (seeds 1 and 3), on the
                       synthesized and the final netlist alike

The capture crossings got an entry of their own (scheme other, modes
capture), and T12 took delay cells for the ring ports and ``u_rst_ring``
(``top_route.rst``). S7 then passed crossings (18 of 18), electrical (46),
slack (120 of 120) and clocks (49) on T12, with setup +0.864 ns and hold
+0.086 ns at sign-off's extracted parasitics.

The lanes' ``scan_in`` pins differ in equiv and rtl because the top's chains
rewire them through their segments and lockup latches, and ``[[inserted]]``
names only the top's ports, so those pins are compared even with ``scan_en``
held at 0. ``make check-chains-top`` stands in: it traces each chain in the
routed database from its ``scan_in`` port, through buffers, delay cells and
inverter pairs alone, to its lane pin, against ``build/stirc/stirc_chains.def``
(48 of 48, 22 to 23 top flops each, 1,073 in all). It failed, as it should,
on a copy of the definitions with two flops of one chain swapped.

The IR drop passed on the five TopMetal2 taps of each rail, with the lanes'
power taken from their Liberty views alone, so it is an estimate.

The gatesim failure is the lane's: its assertion is disabled only while the
lane's synchronized reset is low, and from a random start that reset can begin
high, so the assertion judges random memory controls at the first edge.

Not run or not finished: the whole run on T12 (its layout differs from T11 by
the 15 delay cells), and in S6 drc, mutants, levels, goals, faults and
record, which had not reported when the session ended.
``levels`` cannot pass before the lane's own whole run passes on the GDS
merged here. Flat timing across the hierarchy is the project's own check
(``flat_timing.rst``).
