Flat timing across the hierarchy
================================

The top's final netlist is linked with the lane's final netlist in each of
``u_lane0`` to ``u_lane3``, and timed with the top's parasitics and the lane's
parasitics read once for each copy (``read_spef -path``). Each mode is timed
in a session of its own at each corner, with the top's SDC of that mode and
its 5% derates. The same sessions give the clock arrival at every sink of
``clk``, and the hold repair's cells are counted in each level's database.
The checks are run by ``make -k -j2 checks-flat`` (``flow/checks.mk``).

All runs are on commit f421c45, whose working tree had further changes to the
top's scripts and settings. The lane's results were rewritten twice while the
checks ran, so each database was copied aside before it was read.

====== ============================================ ============================================
set    top (``build/stirc/.../6_final.*``)           lane (``build/stirc_lane/.../6_final.*``)
====== ============================================ ============================================
F1     written 07:33, on the lane's earlier views   written 08:06
F2     written 08:15, on the views of the lane F2   written 08:06
F3     written 08:15, as F2                         written 08:24, the newest
====== ============================================ ============================================

F2 is the pair that belongs together: the top's tree was built on the views
written from that lane database. F3 pairs the same top with a newer lane.

Setup and hold
--------------

Slack in ns, worst over each mode and corner. Setup counts recovery and hold
counts removal. The boundary columns are paths from a top register or latch
to a lane register or memory (in) and back (out).

======== ====== ======== ======== ======== ======== ========= =========
set F3   corner setup    hold     in setup in hold  out setup out hold
======== ====== ======== ======== ======== ======== ========= =========
func     slow   +0.394   +0.117   +1.187   +1.097   +3.321    +0.866
func     fast   +1.811   +0.034   +2.549   +0.427   +5.651    +0.280
jtag     slow   +0.394   +0.117   +1.187   +1.097   +3.321    +0.866
jtag     fast   +1.811   +0.034   +2.549   +0.427   +5.651    +0.280
bist     slow   +0.394   +0.117   +1.187   +1.097   +3.321    +0.866
bist     fast   +1.811   +0.034   +2.549   +0.427   +5.651    +0.280
shift    slow   +1.552   -0.032   +16.291  +1.097   +34.829   +0.866
shift    fast   +1.811   -0.068   +17.729  +0.427   +37.159   +0.280
capture  slow   +1.552   -0.032   +16.291  +1.097   +34.828   +0.866
capture  fast   +1.811   -0.068   +17.729  +0.427   +37.159   +0.280
======== ====== ======== ======== ======== ======== ========= =========

================================ ========= ========= =========
worst of all modes               F1        F2        F3
================================ ========= ========= =========
setup slow (ns)                  +0.337    +0.337    +0.394
setup fast (ns)                  +1.808    +1.811    +1.811
hold slow (ns)                   +0.099    +0.058    -0.032
hold fast (ns)                   +0.016    -0.024    -0.068
boundary setup (ns)              +0.784    +1.463    +1.187
boundary hold (ns)               +0.177    +0.186    +0.280
result                           pass      fail      fail
================================ ========= ========= =========

The boundary paths meet with room at both corners in every set. In F3 the
worst setup lies inside a lane (``u_viterbi``), the worst slow-corner hold is
a lane register into the prefiltered memory's ``A_DIN``, and the worst
fast-corner hold in func is the sample input ``smp_data[5]`` into
``u_dispatch`` (+0.034 ns).

F2 and F3 fail removal in shift and capture from ``ring_rst_n`` to both
stages of ``u_rst_ring``, a path inside the top. In those modes the port
counts from the mean clock arrival, and flat timing takes that mean over about
24,000 registers, all but about 1,000 of them in the lanes, which the clock
reaches earlier than the synchronizer::

   1.250    1.250   clock network delay (propagated)
   0.000    1.250 ^ input external delay
   ...
   0.006    1.367 ^ u_rst_ring.stage1$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
   1.452    1.452   clock network delay (propagated)
  -0.067    1.434   library removal time
                    -0.068   slack (VIOLATED)

The top's own runs take the mean over the top's registers alone, so they do not
see this. The port needs about 0.07 ns more delay ahead of ``u_rst_ring``, as
``u_rst_core`` already has.

Insertion and skew
------------------

Clock arrival of ``clk`` in func mode at the clock pin of every rising-edge
flop that it clocks and at every memory's ``A_CLK`` and ``A_BIST_CLK``
(24,006 sinks: 5,771 a lane and 922 in the top), without the derates. The
ring flops are on ``ring_clk`` in func and are left out. A lane's share is
each sink's arrival less that of its clock pin. The top's share is the
insertion to the lane pins, and the spread of the top's flops together with
the middle of each lane's window, so that the top's skew and the largest
lane's together bound the block's.

====================== ======= ======= ======= ======= ======= ======= =======
figure (ns)            limit   F1 slow F1 fast F2 slow F2 fast F3 slow F3 fast
====================== ======= ======= ======= ======= ======= ======= =======
insertion              5.1     2.852   1.287   3.218   1.415   3.218   1.415
skew                   0.8     0.240   0.112   0.257   0.109   0.362   0.166
lane insertion, worst  2.8     1.858   0.826   1.861   0.828   1.781   0.787
lane skew, worst       0.4     0.142   0.051   0.142   0.051   0.163   0.067
top to lane pins       1.8     0.963   0.479   1.363   0.594   1.359   0.592
top skew               0.3     0.169   0.086   0.186   0.084   0.281   0.132
====================== ======= ======= ======= ======= ======= ======= =======

All pass. The latest sink is a top register (``u_regs``) at every corner, and
the earliest in F1 and F2 is a burst memory's clock pin. With the newer lane
of F3, whose own insertion is 0.08 ns shorter, the top's skew comes within
0.02 ns of its share at the slow corner, because the top's tree still
balances to the older lane.

Hold buffers
------------

Cells named ``hold*`` by the repair, with any delay cell under another name
counted too (port and rebuffer cells sized to a delay cell), against the
level's standard-cell area without fill and macros.

=========== ======== ============ ============= ========
level, set  cells    area (um2)   cell area     share
=========== ======== ============ ============= ========
lane F1, F2 503      6,780        836,954       0.81%
lane F3     585      7,613        837,643       0.91%
top F1      175      2,159        132,731       1.63%
top F2, F3  177      2,306        132,994       1.73%
=========== ======== ============ ============= ========

Both levels pass against 10%.

Unchecked
---------

Each level has one SPEF from the flow's extraction, which serves both
corners here, where sign-off extracts with maximum RC at the slow corner and
minimum RC at the fast one (the section below takes this up for release
1.2). The top's SPEF names 767 antenna diodes beside
the lane pins that the netlist leaves out, so their pin loads are missing
(warnings STA-1647 and STA-1654). Tie cells are the only drivers without
parasitics. Latches (the lockup latches) are no clock sinks here. Crosstalk
is not counted.

Sign-off's RC corners (F07, F08)
--------------------------------

Sign-off's SPEF files take the nominal extraction's capacitance 12% higher at
the slow corner (``*C_UNIT 1.12 PF``) and 12% lower at the fast one (``0.88
PF``), with the same resistance. The flat checks read the flow's nominal SPEF
at both corners until now, so their setup figures were optimistic and their
fast-corner hold figures somewhat pessimistic. ``make checks-flat`` now
rescales each level's SPEF in the same way (``build/checks/spef/``) and
fails where the nominal file does not state its capacitance in plain
picofarads (tried on a file in femtofarads: make stops at its SPEF). The hand-off views use the same corners (``views.rst``).

The layouts of release 1.2 were checked again, with nothing else changed (F05
and F06 before, F07 and F08 after, ``make -k -j3 checks-flat`` and ``make -k
-j3 PRODUCT=stirc128 checks-flat`` on commit a432308 with this change in the
working tree):

================================ ========= ========= ========= =========
figure (ns)                      F05       F07       F06       F08
================================ ========= ========= ========= =========
setup, slow                      +0.463    +0.275    +0.264    +0.050
hold, fast                       +0.021    +0.025    +0.071    +0.081
insertion, latest sink, slow     3.414     3.558     3.361     3.504
insertion, latest sink, fast     1.574     1.508     1.510     1.449
skew, slow                       0.310     0.350     0.236     0.278
skew, fast                       0.188     0.166     0.115     0.100
================================ ========= ========= ========= =========

Every check still passes. The derivative's worst setup path lies inside a
lane's second MAC unit (``u_lane0/u_mac.g_unit[1].u_unit.a_im[0]`` to
``product_im[28]``), 0.08 ns short of the lane's own sign-off slack
(+0.129 ns, R12), which times the lane alone from its clock pin. It is the
same path: the lane's sign-off names it as its own worst setup path too
(``sta.tsv`` of the slow corner in func mode of the rebuild in
``runs/release.rst``). In the flat run (same rebuild) the launch clock
arrives at 3.659 ns and the capture clock at 3.182 ns a period later, with
0.227 ns of reconvergence pessimism given back, so 0.250 ns of skew counts
against the path; in the lane's sign-off report of the same path the launch
clock arrives at 2.280 ns and the capture clock at 1.936 ns, with 0.096 ns
given back, 0.248 ns. The clock is not the difference: the data path is,
6.655 ns flat against 6.579 ns in sign-off, most of its 36 stages a few ps
slower. The flat check reads the router's extraction (``6_final.spef``,
scaled), where sign-off extracts the lane again with OpenROAD; for the 14
nets driven along the path the router's file holds 3.6% more capacitance in
all (from 1% to 22% a net, summed from the two files' ``*D_NET`` totals),
which accounts for the slower stages. The flat figure is thus the more
pessimistic of the two, and both pass::

    setup 0.0499 u_lane0/u_mac.g_unit[1].u_unit.a_im[0]$_DFF_PP0_/Q u_lane0/u_mac.g_unit[1].u_unit.product_im[28]$_DFF_PP0_/D

The 96-carrier product's worst hold is the shift and capture path of F05
again. The hold-buffer shares do not depend on the parasitics and are
unchanged.

