Integration
===========

``stirc`` is handed to chip integration as one hard block: the top level with
its four lanes merged, in IHP SG13G2, on one supply pair (``VDD``, ``VSS``,
1.2 V nominal, 1.08 V at the slow corner). It has no pads. Its ports are core
signals on the die edge, and its supply enters through ten TopMetal2 taps.
What is seen at the ports and registers is specified in Interface, and the
floorplan, clocking and budgets are derived in Specification.

Release 1.1 added clock gates inside the lane (Specification, Clock gating),
which lowered the lane's power and cell area. Release 1.2 takes 24 cycles a
burst off the lane's stage A (Specification, Cycle budget) and comes as two
products from the same sources: ``stirc``, the 96-carrier product with one
MAC a lane, and ``stirc128``, the 128-carrier derivative with two
(Specification, Derivative). Both have the ports, modes, constraints and test
access of release 1.0, and the same cell names, so a chip holds one of them.
Figures of 1.1 and of both products are given side by side, and each table
or paragraph names the run that gave it. Since release 1.2 the tops were laid
out again with their reset crossings and BIST status mended (T24, T25, around
the same lanes); "main" in the table below marks those runs. Release 1.0's figures stand
beside 1.1's in this document as release 1.1 has it (commit 0e6d4df).

======= ==== ============== ========================================================== ======================================
release run  check          command                                                    inputs
======= ==== ============== ========================================================== ======================================
1.1     T17  top sign-off   ``signoff run signoff/stirc.toml --record -j 10``          top layout of commit fc928b4, with the
                                                                                       flow settings of commit 413c033
1.1     R10  lane sign-off  ``signoff run signoff/stirc_lane.toml --record -j 8``      lane layout of commit fc928b4
1.1     F04  flat checks    ``make checks-flat``                                       both layouts of 1.1, flat
1.1     --   tables         ``make doc-tables`` at commit fc928b4                      DEF and GDS of both 1.1 layouts
1.2     T18  top sign-off   ``signoff run signoff/stirc.toml --record -j 6``           top layout of commit bcb3770
1.2     R11  lane sign-off  ``signoff run signoff/stirc_lane.toml --record -j 6``      lane layout of commit bcb3770
1.2     F05  flat checks    ``make checks-flat``                                       both layouts of 1.2, flat
1.2,    T19  top sign-off   ``signoff run signoff/stirc128.toml --record -j 6``        top layout of commit bcb3770
128                                                                                    (``make PRODUCT=stirc128``)
1.2,    R12  lane sign-off  ``signoff run signoff/stirc128_lane.toml --record -j 6``   lane layout of commit bcb3770
128
1.2,    F06  flat checks    ``make PRODUCT=stirc128 checks-flat``                      both layouts of the derivative, flat
128
1.2     F07  flat checks    ``make checks-flat``, sign-off's RC corners                F05's layouts
1.2,    F08  flat checks    ``make PRODUCT=stirc128 checks-flat``, sign-off's RC       F06's layouts
128                         corners
1.2     --   gate runs,     ``make gate doc-tables``, ``make PRODUCT=stirc128 gate     routed netlists, DEF and GDS of each
             tables         doc-tables``                                               product's layouts
main    T24  top sign-off   ``make signoff`` (``signoff run signoff/stirc.toml``)      top layout of commit c121b18, around
                                                                                       R11
main    T25  top sign-off   ``make signoff`` (``signoff run signoff/stirc128.toml``)   top layout of commit c121b18, around
128                                                                                    R12
main    F11  flat checks    ``make signoff`` (``make checks-flat``), sign-off's RC     T24 with R11
                            corners
main    F12  flat checks    ``make signoff`` (``make PRODUCT=stirc128 checks-flat``)   T25 with R12
128
main    --   gate runs,     ``make signoff`` (``make gate``), ``make doc-tables``      routed netlists, DEF and GDS of T24
             tables                                                                    and T25 with their lanes
======= ==== ============== ========================================================== ======================================

The pin and density tables are written by ``make doc-tables``
(``flow/doc.mk``), which reads the final DEF and GDS as they stand. Each script
stops with an error on a file that it can't read in full, and writes no table
then (tried on a pin in another orientation, a wrong pin count and a file that
is not GDS). The tables included below describe the 1.2 layouts of each
product.

Hand-off
--------

``make views`` writes the views of each level of the 96-carrier product into
``build/views/stirc`` and ``build/views/stirc_lane``, and ``make
PRODUCT=stirc128 views`` the derivative's into ``build/stirc128/views/``, and
each is read back. The files have the same names in both products; the
Liberty libraries carry the product's name (``stirc_slow`` or
``stirc128_slow``, ``stirc_lane_slow`` or ``stirc128_lane_slow``), which is
how a chip team tells the views apart once they leave their folders.

================================ ======================================================
item                             file
================================ ======================================================
layout, lanes merged             ``stirc.gds``
layout, lanes as outlines        ``stirc_without_lanes.gds``, with ``stirc_lane.gds``
abstract                         ``stirc.lef``
timing views                     ``stirc_slow.lib``, ``stirc_typ.lib``, ``stirc_fast.lib``
netlists                         ``stirc.v``, with supplies ``stirc.pg.v``
parasitics                       ``stirc_slow.spef``, ``stirc_typ.spef``, ``stirc_fast.spef``
constraints, one file a mode     ``stirc_func.sdc``, ``_jtag``, ``_bist``, ``_shift``,
                                 ``_capture``
scan chains of the top           ``tests/defs/stirc_chains.def``, the derivative's in
                                 ``tests/defs/stirc128/``
scan chains of the lane          ``tests/defs/stirc_lane_chains.def``, the derivative's in
                                 ``tests/defs/stirc128/``
pins and taps                    ``doc/pins.inc``, every pin shape in ``doc/pins.csv``;
                                 ``doc/stirc128_pins.inc`` and ``.csv``
BIST definition                  Interface (Test access port, Memory BIST)
================================ ======================================================

Outline and pins
----------------

The die is a 1.600:1 rectangle with its origin at the south-west corner. The
core is inset by 19.20 um on the west and east edges and 22.68 um on the south
and north edges. The four lanes stand in one column, each lane above the
previous one with a 20 um channel, so ``u_lane3`` ends at the north edge of
the core. The top's own logic fills the west column, the east column and the
south strip. The lane's outline follows its cells, and the die follows the
lane: the 1.2 lane of the product is 4.8 um wider than 1.1's within the same
die, and the derivative's lane, with its second MAC unit, moves the north and
east edges of the die outward. Positions are those of the top's DEF (T17,
T24, T25), and a lane's position is its south-west corner.

============================== ======================= ======================= =======================
figure (um)                    1.1                     1.2                     1.2, 128 carriers
============================== ======================= ======================= =======================
die                            3,985.44 x 2,491.02     3,985.44 x 2,491.02     4,082.40 x 2,551.50
lane                           3,492.48 x 567.00       3,497.28 x 567.00       3,600.00 x 582.12
``u_lane0``                    199.20, 140.34          199.20, 140.34          199.20, 140.34
``u_lane1``                    199.20, 727.34          199.20, 727.34          199.20, 742.46
``u_lane2``                    199.20, 1,314.34        199.20, 1,314.34        199.20, 1,344.58
``u_lane3``                    199.20, 1,901.34        199.20, 1,901.34        199.20, 1,946.70
west column, core width        180.0                   180.0                   180.0
east column, core width        274.6                   269.8                   264.0
south strip, core height       117.7                   117.7                   117.7
============================== ======================= ======================= =======================

Signal pins are on Metal3 on the west and east edges and on Metal2 on the south
edge, each a 0.20 x 0.72 um shape at the die edge. Samples enter at the middle
of the west edge and decisions leave at the middle of the east edge. Resets,
ring and TAP pins are at the west end of the south edge, scan pins beside
them, and ``clk`` at the middle of the south edge, where the clock tree
starts. The north edge has no signal pins.

.. include:: pins.inc

The tables describe the layout of the 96-carrier product. They come from
``make doc-tables`` on the top's layout of T24. The pins keep the edges,
layers and pitch of 1.1, and in the same die every pin and tap is where it
was, but for the reset, ring and TAP pins at the west end of the south edge,
where the pin placer put the TAP group ahead of the ring group (``rst_n`` at
25.44 um against 21.60 um, ``jtag_tck`` at 29.28 um, ``ring_clk`` at
35.04 um). The derivative's pins and taps are in
``doc/stirc128_pins.inc`` (``make PRODUCT=stirc128 doc-tables`` on T25), on
the same edges, layers, order and pitch as in 1.1 (``rst_n`` at 21.60 um):
each moved with its edge, so the west
and east groups lie 30.24 um further north (``smp_valid`` at 1,342.74 um,
``dec_valid`` at 1,295.70 um) and ``clk`` is at 2,041.44 um. Release 1.1's
tables are those of its commit (0e6d4df).

Routing layers and keep-outs
----------------------------

No layer is left free above the block, so chip-level wiring must go around the
die. The abstract blocks the whole die on Metal1 to TopMetal2, and the pin
shapes at the edges and the supply taps are its only openings.

============ ============================================= ===========================================
layer        lanes                                         top
============ ============================================= ===========================================
Metal1       cell rails, memory internals                  cell rails
Metal2       signals                                       signals, pins on the south edge
Metal3       signals                                       signals, pins on the west and east edges
Metal4       signals, memory supply pins                   signals
Metal5       signals, strap over memory supply pins        signals, clock trunk
TopMetal1    supply straps (the lane's supply pins)        signals, clock trunk, supply straps
TopMetal2    --                                            supply straps over the whole die, taps
============ ============================================= ===========================================

The TopMetal2 straps are 25 um wide at an 80 um pitch for each rail, 15 um
apart, and run east to west over the whole die. The southernmost and the
northernmost strap are VSS. These two edge straps are cut for 30 um round each
VDD tap. Chip-level TopMetal2 must keep at least the kit's 5 um space to these
wide straps (rule TM2.bR). The straps are those of the top's DEF (T17, T24, T25):

===================================== ======================= ======================= =======================
TopMetal2 straps                      1.1                     1.2                     1.2, 128 carriers
===================================== ======================= ======================= =======================
VSS straps                            31                      31                      32
VSS straps, x (um)                    44.38 to 3,949.38       44.38 to 3,949.38       44.38 to 4,009.38
VDD straps                            30                      30                      31
VDD straps, x (um)                    54.38 to 3,959.38       54.38 to 3,959.38       54.38 to 4,019.38
south VSS strap from the south edge   20.18 um                20.18 um                20.18 um
north VSS strap from the north edge   45.84 um                45.84 um                26.32 um
===================================== ======================= ======================= =======================

The block draws no fill-exclusion (``nofill``) shapes, so fill may be drawn
over the whole die except on TopMetal2 (Fill and density).

Power
-----

The grid is fed from the ten TopMetal2 taps of the second table above, five a
rail. Each tap is a 20 um wide TopMetal2 stub that runs from its rail's
outermost strap to the die edge, so every tap can be reached on TopMetal2 from
the north or south without crossing the other rail. The VSS stubs join the VSS
edge strap. The VDD stubs run to the first VDD strap inside it and pass the
VSS edge strap through a 30 um gap, which leaves the kit's 5 um space (rule
TM2.bR) on each side.

============ ======== ======== ===================
stub (um)    1.1      1.2      1.2, 128 carriers
============ ======== ======== ===================
VSS, south   20.18    20.18    20.18
VSS, north   45.84    45.84    26.32
VDD, south   60.18    60.18    60.18
VDD, north   85.84    85.84    66.32
============ ======== ======== ===================

Sign-off's static IR check places an ideal source on each tap shape and draws
the workload's current, with all four lanes on back-to-back bursts. At the
typical corner the block draws 103.3 mW in 1.1 (T17), with each lane counted
at the 23.58 mW of its own run (R10), 101.6 mW in the 96-carrier product
(T24, lanes at 23.14 mW, R11), and 116.9 mW in the derivative (T25, lanes at
26.87 mW, R12).

================================= ======== ========= ======== ========= ======== ========= ==========================
release                           1.1                96 carriers        128 carriers      
--------------------------------- ------------------ ------------------ ------------------ --------------------------
figure                            VDD      VSS       VDD      VSS       VDD      VSS       run
================================= ======== ========= ======== ========= ======== ========= ==========================
current a rail, full load         86 mA    86 mA     85 mA    85 mA     97 mA    97 mA     top sign-off (T17, T24,
                                                                                           T25), power
current a tap, average            17 mA    17 mA     17 mA    17 mA     19 mA    19 mA     from the above
current a tap at 1.25 times       22 mA    22 mA     21 mA    21 mA     24 mA    24 mA     from the above
drop, top, taps to lane pins      0.329%   0.127%    0.28%    0.13%     0.16%    0.13%     top sign-off, ir
drop, lane, from its pins         0.021%   0.023%    0.026%   0.027%    0.028%   0.025%    lane sign-off (R10, R11,
                                                                                           R12), ir
drop of the block, full load      0.349%   0.150%    0.31%    0.15%     0.19%    0.16%     sum of the two levels
drop of the block at 1.25 times   0.44%    0.19%     0.38%    0.19%     0.23%    0.20%     the above times 1.25
================================= ======== ========= ======== ========= ======== ========= ==========================

The check does not give the current through each tap, so the per-tap figures
are the average. The two worst points lie at different places, so their sum
is an upper bound.

The requirement allows 2% on each rail at 1.25 times full load, 24 mV of
1.2 V. Specification (Power grid) shares it between the lane (0.6% at full
load) and the top (1.0%), which leaves nothing for the chip's grid. Measured,
the 96-carrier product uses 0.38% on VDD and 0.19% on VSS at 1.25 times, which
leaves 1.62% (19.4 mV) on VDD and 1.81% (21.7 mV) on VSS for the chip's grid
from the supply pads to the taps; the derivative uses 0.23% and 0.20%, which
leaves 1.77% (21.2 mV) and 1.80% (21.6 mV). Both hold provided the block's own
drop stays as measured. The top's worst VDD point lies on the clock network,
whose buffers draw the most current far from the taps: in the 96-carrier
product the lane trunk's buffer ``lane_trunk_u_lane2_1`` in the east column
beside ``u_lane2`` (0.28%), in the derivative the leaf buffer
``clkbuf_leaf_124_clk`` at the east edge (0.16%), both within the top's
1.0%.

Clocks
------

The core clock enters at ``clk`` in the middle of the south edge and reaches
every flop and memory clock pin of the block. The four lane clock pins have a
trunk of their own, of ``sg13g2_buf_16`` stages at most 1.4 mm apart, which
runs east along the south strip, up the east column to its middle, and from
there to each channel and west along it to the lane pin, so every lane is the
same number of stages from the port. The top's registers take their clock from
lane 0's pin net, through delay buffers ahead of the root of their own tree,
so that they meet the middle of the lanes' flops. For the stream budgets to
hold as written, the down-converter's and the decoder's registers that face
the block should see the clock edge when the block's port registers do (Timing
at the ports), and any difference comes out of the port budgets.

Figures are clock arrival from the ``clk`` pin without the derates, flat over
the top and the four lanes (24,006 sinks in 1.1, 24,098 in the 96-carrier product and
24,618 in the derivative), from ``make checks-flat``: F04 for 1.1, with the nominal
parasitics at both corners, and F11 and F12 for the two products, with sign-off's RC
corners (capacitance 12% over nominal at the slow corner and 12% under at the
fast one). The lane's tree
passes through its clock gates, and the flops behind them are counted as
sinks, not the gates.

================================ ======== ======== ======== ======== ======== ======== ==========
release                          1.1               96 carriers       128 carriers
-------------------------------- ----------------- ----------------- ----------------- ----------
figure (ns)                      slow     fast     slow     fast     slow     fast     limit
================================ ======== ======== ======== ======== ======== ======== ==========
insertion, earliest sink         2.986    1.355    3.207    1.340    3.215    1.344    --
insertion, latest sink           3.406    1.512    3.545    1.502    3.501    1.483    5.1
skew over the block              0.420    0.157    0.338    0.161    0.286    0.139    0.8
latest lane clock pin            1.288    0.606    1.351    0.586    1.359    0.592    1.8
skew over the top's registers    0.221    0.115    0.182    0.113    0.158    0.099    0.3
insertion inside a lane          2.118    0.906    2.195    0.860    2.142    0.849    2.8
================================ ======== ======== ======== ======== ======== ======== ==========

The ring clock (``ring_clk``, 20 MHz) and the TAP clock (``jtag_tck``,
10 MHz) are asynchronous to ``clk`` and to each other, and each clocks only
registers in the south strip. In shift and capture the ring domain runs on
``clk`` through its clock multiplexer (``scan_mode`` high), and the TAP is held
in reset.

Timing at the ports
-------------------

Every input and output budget counts from the mean clock arrival at the
top's registers of that clock, at each corner (sign-off's
``at_mean_arrival``, which the SDC applies as a reference pin; the lanes,
which the top reads as blocks, are not counted). A chip-level
register that launches into the block or captures from it meets the budget
when its clock edge arrives with that mean. The minimum delay of every port
is 0 ns, so hold assumes that external data change no earlier than the
reference edge. Inputs are timed with a ``sg13g2_buf_4`` driver and outputs
with a 20 fF load.

============ ====== ======= ====== ======== ====== ======= ====== ======== ====== ======= ====== ========
release      1.1                            96 carriers                    128 carriers
------------ ------------------------------ ------------------------------ ------------------------------
clock (ns)   slow   typical fast   farthest slow   typical fast   farthest slow   typical fast   farthest
============ ====== ======= ====== ======== ====== ======= ====== ======== ====== ======= ====== ========
clk          3.389  2.174   1.494  0.177    3.491  2.283   1.597  0.102    3.458  2.219   1.523  0.047
ring_clk     0.864  0.537   0.353  0.023    0.920  0.567   0.369  0.019    0.902  0.554   0.356  0.046
jtag_tck     0.633  0.384   0.238  0.021    0.565  0.345   0.223  0.014    0.481  0.300   0.196  0.009
============ ====== ======= ====== ======== ====== ======= ====== ======== ====== ======= ====== ========

These mean arrivals, over 195, 59 and 10 port registers in 1.1 and 195, 67
and 10 in both products (the ring node's copy of byte 2 adds eight), come from
the top's sign-off runs (T17, T24, T25, clocks check, func mode).
The farthest register is the largest distance of one port register's arrival
from the mean, at the slow corner.

================ =========================================== ========= ===================== ==================
interface        ports                                       clock     func, jtag, bist      shift, capture
================ =========================================== ========= ===================== ==================
samples          ``smp_valid``, ``smp_data``, ``smp_last``   clk       3.4 ns                16 ns
                 in, ``smp_ready`` out
decisions        ``dec_ready`` in, ``dec_valid``,            clk       3.0 ns                16 ns
                 ``dec_data``, ``dec_first``, ``dec_last``
                 out
ring             ``ring_in_*`` in, ``ring_out_*`` out        ring_clk  22 ns                 16 ns against clk
TAP              ``jtag_tms``, ``jtag_tdi`` in,              jtag_tck  45 ns                 45 ns
                 ``jtag_tdo``, ``jtag_tdo_en`` out
scan             ``scan_in``, ``scan_en`` in,                clk       inputs held at 0,     16 ns
                 ``scan_out`` out                                      outputs untimed
core reset       ``rst_n``                                   clk       at most 7.518 ns,     16 ns
                                                                       no hold check
ring reset       ``ring_rst_n``                              ring_clk  at most 50 ns,        16 ns against clk
                                                                       no hold check
TAP reset        ``jtag_trst_n``                             jtag_tck  at most 100 ns in     held low
                                                                       jtag and bist, no
                                                                       hold check
================ =========================================== ========= ===================== ==================

``jtag_tdo`` and ``jtag_tdo_en`` are launched on the falling edge of
``jtag_tck``, and the 45 ns budget is for a receiver that samples them on the
rising edge. ``scan_mode`` is static in every mode. The reset budgets are
``set_max_delay`` from the pin without clock latency, because each reset is
asserted asynchronously and released through a synchronizer.

The top's sign-off runs find the tightest port paths below (T17, T24, T25,
slack in ns, func mode). Sample inputs end at the dispatcher's first
registers and ``dec_ready`` at the merger's output registers. Each run
reports the tightest paths of each path group, so a port path that is not
among them has only a bound.

============== ====== ========================= ========================= =========================
path           corner 1.1                       96 carriers               128 carriers
============== ====== ========================= ========================= =========================
input setup    slow   +1.089 (``smp_valid``)    over +1.053, not among    +0.808 (``dec_ready``)
                                                the 5 tightest of ``clk``
output setup   slow   +1.571 (``jtag_tdo_en``)  +1.564 (``jtag_tdo``)     +1.559 (``jtag_tdo_en``)
input hold     fast   +0.102 (``smp_data[76]``) +0.108 (``smp_data[14]``) +0.108 (``smp_data[31]``)
output hold    fast   +0.166 (``dec_valid``)    over +0.413, not among    over +0.314, not among
                                                the 20 tightest           the 20 tightest
============== ====== ========================= ========================= =========================

The worst hold of the top at the fast corner in func mode is the input path
of the table in the 96-carrier product, and a ring flop into a lockup latch
(+0.108 ns as well) in the derivative. Flat timing (``make checks-flat``) gives the
worst hold +0.067 ns in 1.1 (F04), +0.037 ns in the 96-carrier product (F11,
``smp_data[3]`` into the dispatcher) and +0.081 ns in the derivative (F12, a
lane's BIST write enable into a memory), and the worst setup +0.275 ns and
+0.050 ns, inside a lane. The flat input hold is lower than the top's own
because in the flat design the mean arrival that the port budgets count from
takes in the lanes' registers too, whose clock arrives earlier than the top's
(1.320 ns against the capturing register's 1.548 ns at the fast corner).

Resets
------

Each clock domain has its own reset pin, asserted asynchronously, and a reset
of one domain leaves the others running. Interface gives the full effect of
each. What the ports show:

=============== ===================================== ======================================
reset           while asserted                        after release
=============== ===================================== ======================================
``rst_n``       ``smp_ready`` and ``dec_valid`` low   ``smp_ready`` stays low until the
                from the first cycle; the ring node   training-code table is loaded and
                answers accesses to its registers     marked valid again; ``dec_valid``
                with status 0x81; BIST status reads   rises with the first finished burst
                not done
``ring_rst_n``  ``ring_out_valid`` low from the       input bytes are taken from two
                first cycle; the core registers keep  ``ring_clk`` cycles after the pin
                their values                          rises: the first byte taken is the
                                                      one at the third ``ring_clk`` edge
                                                      after ``ring_rst_n`` rises
``jtag_trst_n`` TAP in Test-Logic-Reset, IDCODE in    the TAP starts from Test-Logic-Reset
                the instruction register,             with IDCODE selected; a BIST run
                ``jtag_tdo_en`` low                   already started goes on
=============== ===================================== ======================================

At power-up the resets are released in this order:

1. Hold ``rst_n``, ``ring_rst_n`` and ``jtag_trst_n`` low while the supply
   ramps, with ``scan_mode`` and ``scan_en`` low. The ports reach their reset
   values without a clock.
2. Start ``clk`` and ``ring_clk``. Each synchronizer needs two edges of its own
   clock to release its domain.
3. Release ``rst_n``, then ``ring_rst_n``. The reverse order also works, but
   ring accesses then answer 0x81 until the core's release has crossed into
   the ring domain.
4. Write the 128 training-code entries through the ring, then set the
   table-valid bit (CONTROL, bit 0). ``smp_ready`` rises and bursts can flow.
5. Keep ``jtag_trst_n`` low in operation, as the func mode assumes, and
   release it with ``jtag_tms`` high only to use the TAP.

Modes, scan and BIST
--------------------

======= ============= =========== =============== ========================= =======
mode    ``scan_mode`` ``scan_en`` ``jtag_trst_n`` memories                  ``clk``
======= ============= =========== =============== ========================= =======
func    0             0           0               functional ports          133 MHz
jtag    0             0           released        functional ports          133 MHz
bist    0             0           released        BIST ports, during a run  133 MHz
shift   1             1           0               --                        25 MHz
capture 1             0           0               --                        25 MHz
======= ============= =========== =============== ========================= =======

The memories are switched to their BIST ports by the BIST controller while a
run lasts, with no pin of their own.

Scan
~~~~

The block has 48 chains. Chain ``k`` enters at ``scan_in[k]`` straight into
chain ``k % 12`` of lane ``k / 12`` (481 or 482 flops in the 1.2 product,
492 or 493 in the derivative). From the
lane's ``scan_out`` it crosses a lockup latch beside the lane
(``scan_lockup_k``, on ``clk``), continues through a segment of 19 to 26 of
the top's flops (19 to 24 in the derivative) and leaves at ``scan_out[k]``.
Where a segment holds ring flops they come first, and a second lockup latch
on the ring clock (``scan_lockup_ring_k``) leads from them to the core flops,
so every chain ends on a core flop. Eleven chains hold ring flops in the
96-carrier product and thirteen in the derivative, so the block has 59 and
61 lockup latches (``sg13g2_dllrq_1``).
A latch is transparent while its clock is low, so it adds no shift cycle, and
in both scan modes the ring clock is ``clk``. The TAP's 66 flops are not
scanned.

The chains hold 501 to 508 flops in the 96-carrier product and 511 to 517
in the derivative (``tests/defs/stirc_chains.def`` and
``tests/defs/stirc128/stirc_chains.def``, which ``make gate`` checks against
the routed netlists). Hops from a lockup latch reached 4.5 mm and hops into
a ``scan_out`` port 5.2 mm in T20 and T21, and both are timed in the shift
mode, which the top's sign-off runs pass (T24, T25). On the routed tops
``make check-chains-top`` gives 137.9 um (96-carrier product) and 121.5 um
(derivative) as the longest hop between two of the top's flops outside a
lockup latch; the lanes' floorplan checks give 102.5 um and 136.4 um inside
the 1.2 lanes.

Shift runs at 25 MHz on ``clk`` with ``scan_mode`` and ``scan_en`` high and
``jtag_trst_n`` low. In both scan modes the reset synchronizers are bypassed,
so ``rst_n`` and ``ring_rst_n`` reach the flops directly and must be held
high while shifting. A shift of all 48 chains through the routed netlists
passes, with every flop and latch in its defined place (``make gate``, both
releases and products).

Since 1.1 most register groups of a lane are clocked through integrated clock
gates, 65 a lane. The gates' test enable is ``scan_en``, so every flop behind
a gate shifts while ``scan_en`` is high. The gates need nothing from
integration beyond holding ``scan_en`` high for the whole of every shift. In
capture, with ``scan_en`` low, a gated flop loads only when its functional
enable is set.

BIST
~~~~

March C- runs over all sixteen memories at once, started and read through
the TAP (Interface, Test access port):

1. Release ``jtag_trst_n`` with ``jtag_tms`` high, with ``rst_n`` released
   and ``clk`` running.
2. Load instruction ``1000`` (BIST_START) and shift a 1 into its one-bit data
   register. The run starts at Update-DR. The block first stops ``smp_ready``
   at the next burst boundary and waits until every lane and the merger are
   idle.
3. Load instruction ``1001`` (BIST_STATUS) and shift its 18 bits until bit 17
   (done) reads 1. Bit 16 is passed, and bits ``[4i+3:4i]`` are the fail flags
   of lane ``i`` (antenna 0, antenna 1, prefiltered and survivor memory, from
   the low bit up).

On an idle core a run holds ``smp_ready`` low for 2,581 ``clk`` cycles, of
which the six March elements take 2,560. From the first Shift-IR edge of
BIST_START to the TCK edge that samples the done bit the testbench counts
3,006 ``clk`` cycles against 50,000, in every release and in both products,
on the RTL (top
sign-off, bench) and on the routed netlists (``make gate``). Bursts in flight
when the start arrives are finished first, which adds up to about one
burst's latency (2,833 cycles from its last sample in the 1.2 product, 1,925
in the derivative) to the count.

Fill and density
----------------

The block carries filler cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``)
alone, and no fill shapes on any layer. Density is measured on the drawn
shapes, with the kit's limits beside it (rules AFil.g to AFil.g3, GFil.g,
Mn.j, Mn.k, MFil.h, MFil.k, TM1.c, TM1.d, TM2.c and TM2.d). The tables below
describe the present layouts, from ``make doc-tables`` on the lane of R11 and
the top of T24, and ``make PRODUCT=stirc128 doc-tables`` on the lane of R12
and the top of T25. Release 1.1's table is that of its commit (0e6d4df).

The 96-carrier product:

.. include:: density.inc

The 128-carrier derivative:

.. include:: stirc128_density.inc

In every release and product only GatPoly and TopMetal2 meet the kit's global
limits. Integration must add fill on Activ, Metal1 to Metal5 and TopMetal1,
over the lanes as well as the top, and no fill on TopMetal2 over the block,
whose straps already hold 60.1% in 1.1 and 1.2 and 59.8% in the derivative
against a maximum of 70%. The lane alone is lower than 800 um, so windows are
given for the top only.

Not checked
-----------

- The kit's extra DRC rules are not in the lanes' sign-off runs, which leave
  them out of a design of more than 10,000 cells. The tops' sign-off runs
  include them, the tops' own cells being under 10,000, and separate runs of
  sign-off's DRC with them on both 1.2 lanes found no marker (run record
  "Release 1.2: the 128-carrier derivative beside the 96-carrier product",
  DRC with the kit's extra rules).
- The density rules were not checked, and no fill is drawn, so the timing, IR
  and DRC results above are without fill.
- No chip grid was modelled on the taps. The IR figures assume an ideal
  source on each tap shape, and the current of each tap is not reported.
- The flat timing rescales one nominal extraction for each corner, as
  sign-off does, and counts no crosstalk (run record "Flat timing across the
  hierarchy"). The lane views that the top was laid out with hold the
  nominal parasitics at every corner; its sign-off reads the hand-off views.
- Power rests on a zero-delay simulation, so glitch power is left out. Each
  lane counts in the top's figure with the power of the lane's own bench run,
  not with its activity in the top's workload.
