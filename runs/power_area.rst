Lane power and area recovery
============================

Release 1.0 left a lane at 51.1 mW on its design bench's workload and
839,697 um2 of routed standard cells. Release 1.1 is to take the power at
least 15% lower (43.4 mW at most) and the cell area at least 5% lower
(797,700 um2 at most), with the benches, the function, the throughput and
every other target unchanged. This record gives where the power and area of
1.0 went, the changes that were chosen from that, and the figures after each
step.

Where the power and area went
-----------------------------

Power is the sign-off power check's, on the lane bench's workload (run
``normal``, 305.6 us at 7.518 ns) with the typical corner's parasitics. The
groups are the check's own figures. Register power by unit is the sum of
``power/instances.tsv`` over the unit's flops; the netlist is flat, so the
combinational gates and the clock tree carry no unit name and are given as
groups. The 1.0 column is the record run on the layout of c5670ca.

======================= ========= ========= =========
group (mW)              1.0       R09       1.1 (R10)
======================= ========= ========= =========
clock tree              13.64     4.79      5.65
registers               28.95     9.76      9.77
combinational logic     4.43      4.21      4.03
memories                4.13      4.13      4.13
total                   51.15     22.89     23.58
======================= ========= ========= =========

=================== ======= ================= =================
unit                flops   registers, 1.0    registers, R10
=================== ======= ================= =================
MAC array           2,079   11.47             5.29
solver              1,732   7.87              0.99
Viterbi             945     4.76              1.00
estimator           625     2.88              0.53
sequencer           160     0.80              0.80
memory read ports   192     0.99              0.99
BIST collar         27      0.16              0.15
=================== ======= ================= =================

Registers and the clock tree were 83% of the lane's power. Almost all of it
is the clock pins of 5,759 flops and the leaf buffers that drive them, every
cycle, while each unit works only in its phase of the burst: the covariance
takes 579 of the 2,508 cycles, the solver 390, the estimator 127 and the
Viterbi about 500. The multipliers toggle little between their phases, so
combinational power was small and operand isolation had little to gain.

Synthesized area by unit comes from a synthesis that keeps the hierarchy,
run for this measurement only (its total is within 1% of the flat netlist's).

=================== ================ ================ ================ ================
unit                cells, 1.0       area, 1.0 (um2)  cells, 1.1       area, 1.1 (um2)
=================== ================ ================ ================ ================
memory wrappers     261              294,246          261              294,246
MAC array           16,144           234,496          12,384           202,956
solver              15,250           207,749          12,718           187,278
Viterbi             11,045           149,091          10,374           143,542
estimator           4,892            72,575           3,724            62,775
sequencer           570              11,236           570              11,134
BIST collar         287              3,928            285              3,895
clock gates         --               --               64               1,974
top level of lane   97               875              113              998
total               48,546           974,197          40,493           908,799
=================== ================ ================ ================ ================

In 1.0, 4,575 of the 5,759 flops were written with an enable, and each held
its value through a multiplexer in front of its data pin, mostly an AOI22
and an inverter. Flops were 46% of the routed cell area. At R09, 4,016 of
them have lost that multiplexer, and the synthesized area fell by 67,254
um2, about 17 um2 a flop with the gates' own area counted back.

Changes chosen
--------------

Every flop group that loads seldom gets the kit's integrated clock gate
(``sg13g2_slgcp_1``) behind the ``clock_gate`` wrapper, on the enable that
the RTL already had, which removes its hold multiplexer too. Registers that
loaded every cycle but are read only in their phase (operands and products of
the multipliers, the branch unit's pipe) are gated on the cycles whose
results are taken. The expectation was taken from the tables above: the
MAC array's 1,392 covariance flops run 23% of a burst (about 6 mW of register
power and 20,000 um2 of multiplexers), the solver's 1,700 flops 16% (about
6 mW), the Viterbi and estimator another 6 mW, and the clock tree below
the gates with them.

Not taken: operand isolation (the activity has no glitches, and the
multipliers already hold still between phases), gating whole units as one
(the per-group gates stop the same clocks and also remove multiplexers),
and enables on the memories, which are already enabled only on an access.
The memory read registers (0.99 mW) and the sequencer's sample register
(0.80 mW) stay ungated: the targets were met without them.

The gate's test enable is ``scan_en``, so that shift reaches every flop
behind a gate. ``scan_mode`` alone leaves the gates functional: the lane
must work in scan mode with ``scan_en`` low (the lane bench's ``scan_reset``
run), and capture then also exercises the enables. The memory clock script
took only flops of the free-running tree from then on; in the first run it
had hung an antenna memory's clock on a gated covariance branch, and the
netlist's workload run failed.

Steps
-----

Each step is a lane layout from the RTL of its commit, judged by
``signoff run signoff/stirc_lane.toml --only power,slack,placement,clocks``
(R07 without power, whose workload run failed on the memory clock fault).
R10 is the lane of release 1.1 after the review of the gating (Design review,
rows G1 to G3), judged by the lane's whole sign-off run with ``--record``.

===== ======== ============== =========== ========== ========== ========= =========
run   commit   gated          synthesized routed     power (mW) setup     hold
                              area (um2)  cell area             (ns)      (ns)
===== ======== ============== =========== ========== ========== ========= =========
1.0   c5670ca  --             964,879     839,697    51.15      +0.362    +0.007
R07   61670b1  MAC array      933,253     808,270    --         +0.489    +0.011
R08   40ca297  and solver     912,649     792,330    32.23      +0.320    +0.037
R09   dd1dbce  and Viterbi,   897,625     779,408    22.89      +0.123    +0.007
               estimator
R10   fc928b4  after review   896,917     775,609    23.58      +0.405    +0.034
===== ======== ============== =========== ========== ========== ========= =========

At R10, the lane of release 1.1, power is 53.9% lower and cell area 7.6%
lower than in 1.0; both targets are met. Synthesized cells went from 47,832
to 39,638 (logic cells 45,890 to 38,731 in sign-off's size check), and the
gates number 65. The review fixes took dead enable logic out and gave the
solver's b operands a gate of their own; the registers draw what they drew
at R09, and the 0.7 mW more comes from the clock tree, which the tree
builder made anew (2,535 clock cells against 2,670, drawing 5.65 against
4.79 mW). The outline follows the cells at the same 53% utilization: the
die went from 3,613.4 x 585.9 um to 3,492.5 x 567.0 um (2,117,114 to
1,980,236 um2), and the routed utilization is 55.2% (54.7% in 1.0).
Detailed routing ended with no violation.

The lane's worst hold
---------------------

The hold slack of 1.0, +0.007 ns, is a removal check in shift and capture
mode at the fast corner, from ``rst_n`` to the reset pin of
``u_rst_sync.stage2``. In the scan modes the pin bypasses the synchronizer
and is timed as an input with a minimum delay of 0 at the clock's mean
arrival (0.812 ns at the lane's reference flop). The synchronizer's own clock
comes 70 ps later (0.882 ns), and the path is only the input buffer
(52 ps)::

    0.8705   data arrival time
    0.8633   data required time (library removal time -0.068)
    0.0073   slack (MET)

The same path was the worst at R09, at +0.0071 ns, so the new gates did not
move it. At R10 it has +0.035 ns, and the worst hold of the lane is
+0.034 ns in func, bist and capture at the fast corner, from
``u_control.burst_data[72]`` into the data input of antenna memory 1.
Every mode meets hold at both corners. The 65 gates' enables are timed as
clock-gating checks in every mode, and their worst setup is 1.13 ns at the
slow corner (a solver store slot's enable from ``tag1``).

The top around the new lanes
----------------------------

The top's outline follows the lane by the rule of 1.0: four lanes in one
column with 20 um channels, 390 um of west and east columns and a 160 um
south strip, at 1.6:1. With the R10 lane the die is 3,985.44 x 2,491.02 um
(9,927,770 um2, against 4,106.40 x 2,566.62 um and 10,539,500 um2), and the
floorplan check passes (aspect 1.600, channels 20.0 um, pins on their
edges).

The first top around the smaller lanes (T16, with the R09 lanes) failed the
project's own clock check: the top's registers spread over 0.330 ns at the
slow corner in flat timing, against the top's share of 0.3 ns. The tree
builder had driven the long branches up the west column with inverters of
drive 1 and 2, balanced on placement estimates (0.12 ns in the top's own
report), and the routed wires there came out slower. Built of
``sg13g2_buf_4``, ``_8`` and ``_16`` only (T17), the top's registers spread
over 0.150 ns (0.052 ns fast).

The top's whole sign-off run on T17 (``signoff run signoff/stirc.toml
--record -j 10``, layouts of fc928b4, 27 minutes) ends SIGNOFF PASS with 30
checks, levels among them::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS stirc: 30 passed; not applicable: frozen, rebuilt, faults, record

=============================== ================= =================
figure                          1.0 (T15)         1.1 (T17)
=============================== ================= =================
power, all four lanes busy      213.5 mW          103.3 mW
of which the lanes (4 times)    204.6 mW          94.3 mW
of which the top's own cells    9.0 mW            9.0 mW
static IR drop, VDD / VSS       0.248% / 0.249%   0.329% / 0.128%
setup / hold                    +1.119 / +0.089   +0.865 / +0.102
top cell area                   134,041 um2       130,444 um2
die area                        10,539,500 um2    9,927,811 um2
=============================== ================= =================

The top's power halves with the lanes'. Its VDD drop rose although the
current halved: the worst point is now a trunk buffer (``sg13g2_buf_16``)
in the channel between lanes 1 and 2, fed by the channel's short straps,
where 1.0's was at the west edge. It stays well within the top's 1.0%.

Flat checks of release 1.1 (F04, ``make checks-flat`` on the R10 lanes and
T17):

============================== ================== ==================
figure                         1.0 (F03)          1.1 (F04)
============================== ================== ==================
setup, all modes               +0.423 ns          +0.477 ns
hold, all modes                +0.098 ns          +0.067 ns
insertion, slow / fast         3.380 / 1.494 ns   3.406 / 1.512 ns
skew, slow / fast              0.297 / 0.122 ns   0.420 / 0.157 ns
latest lane pin, slow / fast   1.336 / 0.634 ns   1.288 / 0.606 ns
top's registers, slow / fast   0.131 / 0.055 ns   0.221 / 0.115 ns
hold cells, lane / top         0.99% / 1.98%      1.34% / 1.90%
============================== ================== ==================

The skew across the block grew because its earliest sinks are now flops
behind a MAC array chain gate (2.986 ns at the slow corner, against 3.083 ns
in 1.0), and stays within its 0.8 ns.
