Lane sign-off
=============

Two runs of the sign-off command were made on routed lanes, and one whole
run. The whole run (``signoff run signoff/stirc_lane.toml --out
build/signoff/stirc_lane -j 6``, with the kit's extra DRC rules left out)
read the layout before the scan input buffers were kept from repair; the
last partial run read the final layout.

============ =================== ============================ ==========================
check        first partial run   whole run                    final layout (partial)
============ =================== ============================ ==========================
slack        pass (84 of 84)     pass (84 of 84)              pass (84 of 84)
electrical   fail, 5 scan inputs fail, 4 scan inputs          pass (37 of 37)
clocks       pass (20 of 20)     pass (20 of 20)              pass (20 of 20)
crossings    not run             fail, reset not listed       pass (7 of 7)
drc, lvs     not run             pass, pass                   not run
ir, power    not run             pass (0.027%), 49.7 mW       not run
mutants      not run             open (22 of 30 caught)       not run
record       not run             error, no row for the lane   not run
============ =================== ============================ ==========================

Whole run figures: setup slack +0.286 ns, hold slack +0.019 ns (fast corner),
clock latency 1.80 ns, skew 0.176 ns, port skew 0.097 ns, clock slew 55 ps,
56,031 placed cells, 837,643 um2 of cells, utilization 56.7%, IR drop 0.027%
(0.33 mV), power 49.7 mW, no router violation. The other checks passed:
lock, design, size, structure, bench, placement, antenna, equiv, coverage,
grid, parasitics, corners, routing, macros, exceptions, constrained, sdc,
gatesim, drc and lvs. The lines that failed::

    FAIL  crossings    4 of 6 items passed
            fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous)
                 to u_rst_sync.stage2 (clk)
    FAIL  electrical   36 of 37 items passed
            fail port_buffers: 4 ports meet logic with no buffer or pad between:
                 scan_in[0], scan_in[1], scan_in[2], scan_in[3]
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for stirc_lane

Final layout (partial run): setup slack +0.235 ns, hold slack +0.056 ns,
clock latency 2.01 ns, skew 0.134 ns, port skew 0.079 ns, clock slew 58 ps.

The reset synchronizer is now listed as a ``reset`` crossing for the modes
func and bist (the test modes bypass it), and the stitch keeps its scan input
buffers from repair. ``record`` and ``mutants`` stand in ``signoff/pending``.

Not run on the final layout: drc, lvs, ir, power, gatesim and the project
checks, which the whole run passed on the layout before it. The two layouts
differ in the scan input buffers and in what the placer and the repair did
around them.

Whole run on the final layout
-----------------------------

``signoff run signoff/stirc_lane.toml --record -j 6`` on the lane rebuilt from
commit 8c190b8 (43 minutes) passed 27 checks, among them drc, lvs, ir, power,
gatesim (22 of 22), rtl, equiv, slack, clocks and crossings; mutants stayed
open (22 of 30) and record failed only because this run wrote
``runs/signoff.csv`` for the first time::

    OPEN  mutants      1 of 2 items passed
    FAIL  record       0 of 1 items passed
            note: 18 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=47828 cell_area_um2=8.3624e+05 power_mw=49.416
             setup_slack_ns=0.23499 hold_slack_ns=0.055877 timed_endpoints=71195
    SIGNOFF FAIL stirc_lane (not signed off): 27 passed; failed: record; open: mutants

With the figures committed, the next whole run compares them and the lane
stands open on its mutants alone.
