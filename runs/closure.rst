Closure
=======

Both levels had a whole sign-off run that ended SIGNOFF OPEN. The open items
fell into six classes, and three more faults were found on the way, each in
the layout of the top. Every class below gives its cause, the fix and the
figures before and after. The RTL is unchanged since its freeze at 3f1c76c
(``freeze.rst``). The lock now holds the goals of one MAC and the outlines
at RTL freeze, so the two goal rows left the pending list.

======================== ================================ ================================
class                    before                           after
======================== ================================ ================================
lane mutants             24 of 30 (23 by the design       26 of 30, 19 of 20, from the
                         bench alone), 19 of 20           lane's own bench
                                                          (lane whole run)
top equivalence and RTL  48 of 552 lane inputs differ     6 of 6 items each (T14, T15)
                         ('tool:' rows)
top levels               lane OPEN                        lane PASS, levels passes
unit benches             13 of 16 runs pass               19 of 19 (``make unit``)
lane DRC, extra rules    unfinished after 70 minutes      no marker, 2 h 45 min
team tools in gate runs  Yosys models, Verilator builds   synthesis models, the simulator's
                                                          two-state builds
top clock tree           insertion 4.030 ns, top share    3.380 ns, 1.336 ns (F03)
(after restitch)         1.987 ns over 1.8 ns
top supply taps          VDD taps inside a VSS strap      every tap a stub at the die edge
chain ends (restitch)    8 unlisted ring-to-scan_out      17 of 17 crossings pass
                         crossings
======================== ================================ ================================

Lane mutants
------------

The lane's design bench was the top's bench through ``dut.u_lane0``, which
reaches the lane only through the dispatcher, the reset synchronizer and the
ring, and an extra bench does not count at a release. The lane's own bench
(``tests/unit/stirc_lane_tb.sv``), which drives the lane's pins, is now its
design bench with eight runs; its three new runs put resets into live traffic
(also in scan mode, shorter than a cycle), run the stress vectors, and read
a BIST word against the wrong background. It catches three more survivors
(13, the synchronizer's first stage stuck; 5, ``launched`` without reset; 12,
the BIST write enable stuck). Coverage from it alone is 98.27% of lines and
97.59% of branches. The four survivors left change no output (``mutants.rst``);
26 of 30 meets the bar, so no row stands. Three test improvements were not
needed.

Top equivalence and RTL
-----------------------

The stitch put each top segment ahead of its lane, so each lane's
``scan_in`` was driven through a lockup latch instead of by the top's
``scan_in`` port, and the compare (which holds only the top's ports as
inserted) found the 48 lane inputs changed. Each chain now enters its lane
straight from its port, as the RTL connects them, and the top's segment
follows the lane's ``scan_out`` behind a lockup latch and ends at the top's
``scan_out`` port, which the compare leaves out. From the run
``signoff run signoff/stirc.toml --only equiv,rtl`` at 8855c09::

    PASS  equiv        6 of 6 items passed, 12 s
    PASS  rtl          6 of 6 items passed, 16 s

The chain check (``flow/scripts/top_check_chains.tcl``) now traces each lane's
``scan_in`` to its port and each segment from the lane's ``scan_out`` to the
top's port. It was seen to fail on two damaged definitions (two flops
swapped: 1 fault; a chain started at the wrong lane pin: 1 fault).

Chains that ended on ring flops
-------------------------------

With the segments behind the lanes, the ring flops, which came last, ended
five chains at a ``scan_out`` port timed on ``clk``. The whole run's
crossing check found it::

    fail unlisted/func: 8 crossings with no [[crossing]] entry: u_ring.exit_status[4]
        (ring_clk) to scan_out[45] (clk), ...

Ring flops now come first in each segment, behind the lane's latch, and a
second lockup latch on the ring clock leads to the core flops, so every chain
ends on a core flop. A chain of ring flops alone swaps one for the nearest
core flop again. The chain check faults a ring flop after core flops and a
chain that ends on one (it found 5 on the build without the swap). The
crossing entry for the lockup latches matched nothing any more, since the
check holds ``scan_en`` low, and was removed. Chains stay at 501 to 506 flops,
the longest hop between flops is 93.7 um and none is over 150 um.

Top clock tree after the restitch
---------------------------------

Rebuilt after the restitch, the tree builder hung the four lane clock pins,
which it balances as sinks with their views' latency, off the branches of the
top's registers in the west column. The way to ``u_lane0/clk``, 140 um from
the ``clk`` port, ran west 1.8 mm, up the column and back, through ten
buffers (1.87 ns). Flat, from ``make checks-flat``::

    slow  insertion         4.030 ns  limit  5.1  ok
    FAIL slow top_insertion 1.987 ns over 1.8 ns (latest lane pin)

The tree is now built for the top's own registers, with the lane pins taken
off the clock net first (``top_pre_cts.tcl``). A trunk of ``sg13g2_buf_16``
stages at most 1.4 mm apart (at 0.4 mm a stage took 0.12 ns, nearly all of it
in the cell) runs east along the south strip, up the east column to its
middle, down and up from there, and west along each channel, so every lane
is the same number of stages from the port (``top_lane_trunk.tcl``). The
registers' tree hangs on lane 0's pin, and buffers go ahead of its root
until the middle of the registers meets the mean middle of the lanes' flops
(four at the slow corner). The flow's post-route step still evens the lanes
against the registers.

=================== ================ ================
flat clock (F03)    slow             fast
=================== ================ ================
insertion           3.380 ns         1.494 ns
skew                0.297 ns         0.122 ns
top share           1.336 ns         0.634 ns
top skew            0.131 ns         0.055 ns
=================== ================ ================

Flat timing in all five modes passes at both corners: setup +0.423 ns, hold
+0.098 ns.

Top supply taps
---------------

The TopMetal2 straps run east to west, and on both edges the outermost strap
is VSS. The VDD taps were shapes on the VDD strap inside it, so a chip-level
TopMetal2 feed from the north or south edge would have had to cross VSS on the
same layer. Each tap is now a 20 um TopMetal2 stub from its rail's outermost
strap to the die edge, and the VSS edge strap has a 30 um gap round each VDD
stub (5 um each side, TM2.bR), with its TopVia2 cuts there removed. A first
version removed every via in the gap and left Metal4 and Metal5 pieces of the
cell-rail stacks unconnected, which the flow's supply check caught (PSM-0069).

Unit benches
------------

``ring_regs_tb`` expected status 0x01 for a read that the next core reset
cuts, where Interface (Configuration ring) gives 0x81; the bench now expects
0x81. The lane bench's ``bist_mid_burst`` switches the memories to BIST in
mid-burst, which Interface (Memory BIST) forbids, and now passes only when
the memory's ``bist_switch_quiet`` assertion fires at the switch. Its
``wrong_code`` run sends burst 3 with another code in its header; Interface
(Sample stream, Lane ports) says the lane uses the header's code, which the
lane does, so the bench now expects the model's decisions for that code
(``tests/cases/code_change_decisions.hex``, written by
``tests/unit/make_code_change.py``). No design change followed. ``make unit``
passes 19 of 19 runs and is part of ``make ci`` (``unit_benches.rst``).

Lane DRC with the extra rules
-----------------------------

The lane's final GDS was run once through the sign-off command's DRC with the
kit's extra rules switched on (a copy of ``signoff/stirc_lane.toml`` outside
the repository with ``extra_rules = true`` and ``patience = 8``, ``--only drc
-j 4``), started at 15:45 beside the closure runs. It finished after 9,874 s
(2 h 45 min) with no marker. The slowest part of the extra rules took 9,563 s
on one core::

    PASS  drc          3 of 3 items passed, 9874 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
                  RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

The top's DRC with the extra rules was not run: at over four times the lane's
core area it would take many hours, and the sign-off runs leave those rules
out above 10,000 cells, as a release does.

Correction, after release 1.2: the top's own cells are under 10,000, with
the lanes as black boxes, so the sign-off command runs the extra rules in
the top's whole and release runs, 862 rules in all against the lane's 590;
the lane runs print a note when they are left out, and no top run on record
did (``derivative.rst``, DRC with the kit's extra rules).

The team's tools
----------------

The gate-level checks now build cell models with synthesis in place of
Yosys's ``read_liberty``, and the two-state runs with the team's simulator in
place of Verilator (``gate_tools.rst``). The BIST
fault test builds with the simulator too. The unit benches stay on Verilator,
since the simulator's build failed one of them on a race in that bench
(``tools/README.rst``).

Sign-off
--------

The lane's whole run on its final layout (layout of c5670ca, bench of
11423cf), ``signoff run signoff/stirc_lane.toml --record -j 6``::

    PASS  bench        11 of 11 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 274 s
    PASS  slack        84 of 84 items passed, 453 s
    PASS  lvs          12 of 12 items passed, 1025 s
    PASS  ir           2 of 2 items passed, 1031 s
    PASS  drc          3 of 3 items passed, 1105 s
    PASS  mutants      2 of 2 items passed, 1200 s
    SIGNOFF PASS stirc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.362 ns, hold +0.007 ns, 51.1 mW (the lane bench's
back-to-back run; 48.0 mW before, from the top's workload), IR drop 0.025%
(0.3 mV), mutants 26 of 30 and 19 of 20.

The top's whole run on T15 (commit 40c10b2),
``signoff run signoff/stirc.toml --record -j 8``, passed every check but
levels, which failed only on its pending row once the lane's report said
PASS::

    PASS  crossings    17 of 17 items passed, 112 s
    PASS  slack        120 of 120 items passed, 177 s
    PASS  clocks       49 of 49 items passed, 428 s
    PASS  rtl          6 of 6 items passed, 544 s
    PASS  lvs          10 of 10 items passed, 874 s
    PASS  ir           2 of 2 items passed, 1016 s
    PASS  drc          3 of 3 items passed, 1895 s
    PASS  mutants      2 of 2 items passed, 1912 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row stirc:levels: remove the row
    PASS  goals        4 of 4 items passed, 0 s

Its figures: setup +1.119 ns, hold +0.089 ns, 213.5 mW, IR drop 0.248% on VDD
and 0.249% on VSS (2.99 mV, in the west column), mutants 28 of 30 and 17 of
20, clock latency 3.33 ns and skew 0.18 ns at the top's own registers. The
row went at bfecaeb, which left the pending list empty. The run again at bfecaeb (``signoff run
signoff/stirc.toml --record -j 6``) read the same layout and the lane's report
and ended::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS stirc: 30 passed; not applicable: frozen, rebuilt, faults, record

with the same figures.
