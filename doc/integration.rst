Integration
===========

``stirc`` is handed to chip integration as one hard block: the top level with
its four lanes merged, in IHP SG13G2, on one supply pair (``VDD``, ``VSS``,
1.2 V nominal, 1.08 V at the slow corner). It has no pads. Its ports are core
signals on the die edge, and its supply enters through ten TopMetal2 taps.
What is seen at the ports and registers is specified in Interface, and the
floorplan, clocking and budgets are derived in Specification.

Release 1.1 adds clock gates inside the lane (Specification, Clock gating),
which lower the lane's power and cell area, and both levels are floorplanned
again around the smaller lane. The ports, modes, constraints and test access
are those of release 1.0. Figures of both releases are given side by side,
and each table or paragraph names the run that gave it:

======= ==== ============== ====================================================== ======================================
release run  check          command                                                inputs
======= ==== ============== ====================================================== ======================================
1.0     T15  top sign-off   ``signoff run signoff/stirc.toml --record -j 8``       top layout of commit 40c10b2
1.0     R06  lane sign-off  ``signoff run signoff/stirc_lane.toml --record -j 6``  lane layout of commit c5670ca, bench of
                                                                                   commit 11423cf
1.0     F03  flat checks    ``make checks-flat``                                   both layouts of 1.0, flat
1.0     --   gate runs      ``make gate``                                          routed netlists of both 1.0 layouts
1.0     --   tables         ``make doc-tables`` at commit 567ae06                  DEF and GDS of both 1.0 layouts
1.1     T17  top sign-off   ``signoff run signoff/stirc.toml --record -j 10``      top layout of commit fc928b4, with the
                                                                                   flow settings of commit 413c033
1.1     R10  lane sign-off  ``signoff run signoff/stirc_lane.toml --record -j 8``  lane layout of commit fc928b4
1.1     F04  flat checks    ``make checks-flat``                                   both layouts of 1.1, flat
1.1     --   gate runs      ``make gate``                                          routed netlists of both 1.1 layouts
1.1     --   tables         ``make doc-tables`` at commit fc928b4                  DEF and GDS of both 1.1 layouts
======= ==== ============== ====================================================== ======================================

The pin and density tables are written by ``make doc-tables``
(``flow/doc.mk``), which reads the final DEF and GDS as they stand. Each script
stops with an error on a file that it can't read in full, and writes no table
then (tried on a pin in another orientation, a wrong pin count and a file that
is not GDS). The tables included below describe the 1.1 layouts.

Hand-off
--------

``make views`` writes the views of each level into ``build/views/stirc`` and
``build/views/stirc_lane``, and reads each back.

================================ ======================================================
item                             file
================================ ======================================================
layout, lanes merged             ``stirc.gds``
layout, lanes as outlines        ``stirc_without_lanes.gds``, with ``stirc_lane.gds``
abstract                         ``stirc.lef``
timing views                     ``stirc_slow.lib``, ``stirc_typ.lib``, ``stirc_fast.lib``
netlists                         ``stirc.v``, with supplies ``stirc.pg.v``
parasitics                       ``stirc_slow.spef``, ``stirc_fast.spef``
constraints, one file a mode     ``stirc_func.sdc``, ``_jtag``, ``_bist``, ``_shift``,
                                 ``_capture``
scan chains of the top (ScanDEF) ``build/stirc/stirc_chains.def``
scan chains of the lane          ``build/stirc_lane/scan_chains.txt``
pins and taps                    ``doc/pins.inc``, every pin shape in ``doc/pins.csv``
BIST definition                  Interface (Test access port, Memory BIST)
================================ ======================================================

Outline and pins
----------------

The die is a 1.600:1 rectangle with its origin at the south-west corner. The
core is inset by 19.20 um on the west and east edges and 22.68 um on the south
and north edges. The four lanes stand in one column, each lane above the
previous one with a 20 um channel, so ``u_lane3`` ends at the north edge of
the core. The top's own logic fills the west column, the east column and the
south strip. The smaller lane of 1.1 moves the north and east edges of the die
inward and leaves the columns and the strip as they were. Positions are those
of the top's DEF (T15, T17), and a lane's position is its south-west corner.

============================== ======================= =======================
figure (um)                    1.0                     1.1
============================== ======================= =======================
die                            4,106.40 x 2,566.62     3,985.44 x 2,491.02
lane                           3,613.44 x 585.90       3,492.48 x 567.00
``u_lane0``                    199.20, 140.34          199.20, 140.34
``u_lane1``                    199.20, 746.24          199.20, 727.34
``u_lane2``                    199.20, 1,352.14        199.20, 1,314.34
``u_lane3``                    199.20, 1,958.04        199.20, 1,901.34
west column, core width        180.0                   180.0
east column, core width        274.6                   274.6
south strip, core height       117.7                   117.7
============================== ======================= =======================

Signal pins are on Metal3 on the west and east edges and on Metal2 on the south
edge, each a 0.20 x 0.72 um shape at the die edge. Samples enter at the middle
of the west edge and decisions leave at the middle of the east edge. Resets,
ring and TAP pins are at the west end of the south edge, scan pins beside
them, and ``clk`` at the middle of the south edge, where the clock tree
starts. The north edge has no signal pins.

.. include:: pins.inc

The tables describe the 1.1 layout. They come from ``make doc-tables`` at
commit fc928b4 on the top's layout of T17. Release 1.1 keeps the pins' edges,
layers, order and pitch, and each pin moved with the edge that it sits on. The
west and east groups lie 37.80 um further south than in 1.0 (``smp_valid`` at
1,312.50 um against 1,350.30 um, ``dec_valid`` at 1,265.46 um against
1,303.26 um). On the south edge the reset, ring and TAP pins lie 0.96 um
further west, the scan pins are where they were, and ``clk`` is at
1,992.96 um against 2,053.44 um. The taps still divide the die width in
quarters and thirds, so each has a new x, and the north stubs are 4.40 um
longer (Power). Release 1.0's tables are those of tag v1.0. Its signal pins
had not moved since commit 4e0f5b1, and its taps are the edge stubs of commit
4352a22, which 1.1 keeps.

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
wide straps (rule TM2.bR). The straps are those of the top's DEF (T15, T17):

===================================== ======================= =======================
TopMetal2 straps                      1.0                     1.1
===================================== ======================= =======================
VSS straps                            32                      31
VSS straps, x (um)                    44.38 to 4,069.38       44.38 to 3,949.38
VDD straps                            31                      30
VDD straps, x (um)                    54.38 to 4,079.38       54.38 to 3,959.38
south VSS strap from the south edge   20.18 um                20.18 um
north VSS strap from the north edge   41.44 um                45.84 um
===================================== ======================= =======================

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

============ ======== ========
stub (um)    1.0      1.1
============ ======== ========
VSS, south   20.18    20.18
VSS, north   41.44    45.84
VDD, south   60.18    60.18
VDD, north   81.44    85.84
============ ======== ========

Sign-off's static IR check places an ideal source on each tap shape and draws
the workload's current, with all four lanes on back-to-back bursts. At the
typical corner the block draws 213.5 mW in 1.0 (T15), with each lane counted
at the 51.15 mW of its own run (R06), and 103.3 mW in 1.1 (T17), with each
lane at 23.58 mW (R10).

================================= ========= ========= ========= ========= ==========================
release                           1.0                 1.1
--------------------------------- ------------------- ------------------- --------------------------
figure                            VDD       VSS       VDD       VSS       run
================================= ========= ========= ========= ========= ==========================
current a rail, full load         178 mA    178 mA    86 mA     86 mA     top sign-off (T15, T17),
                                                                          power
current a tap, average            36 mA     36 mA     17 mA     17 mA     from the above
current a tap at 1.25 times       44 mA     44 mA     22 mA     22 mA     from the above
drop, top, taps to lane pins      2.98 mV,  2.99 mV,  3.94 mV,  1.53 mV,  top sign-off (T15, T17), ir
                                  0.248%    0.249%    0.329%    0.127%
drop, lane, from its pins         0.30 mV,  0.30 mV,  0.25 mV,  0.27 mV,  lane sign-off (R06, R10), ir
                                  0.025%    0.025%    0.021%    0.023%
drop of the block, full load      0.273%    0.274%    0.349%    0.150%    sum of the two levels
drop of the block at 1.25 times   0.34%     0.34%     0.44%     0.19%     the above times 1.25
================================= ========= ========= ========= ========= ==========================

The check does not give the current through each tap, so the per-tap figures
are the average. The two worst points lie at different places, so their sum
is an upper bound.

The requirement allows 2% on each rail at 1.25 times full load, 24 mV of
1.2 V. Specification (Power grid) shares it between the lane (0.6% at full
load) and the top (1.0%), which leaves nothing for the chip's grid. Measured,
the block uses 0.34% on each rail at 1.25 times in 1.0, which leaves 1.66%
(19.9 mV) on each rail for the chip's grid from the supply pads to the taps.
In 1.1 it uses 0.44% on VDD and 0.19% on VSS, which leaves 1.56% (18.7 mV) on
VDD and 1.81% (21.7 mV) on VSS. Both hold provided the block's own drop stays
as measured. In 1.1 the top's worst VDD point is a buffer of the lanes' clock
trunk in the channel between ``u_lane1`` and ``u_lane2``.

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
the top and the four lanes (24,006 sinks in both releases), from ``make
checks-flat`` (F03, F04). In 1.1 the lane's tree passes through its clock
gates, and the flops behind them are counted as sinks, not the gates.

================================ ======== ======== ======== ======== ==========
release                          1.0               1.1
-------------------------------- ----------------- ----------------- ----------
figure (ns)                      slow     fast     slow     fast     limit
================================ ======== ======== ======== ======== ==========
insertion, earliest sink         3.083    1.372    2.986    1.355    --
insertion, latest sink           3.380    1.494    3.406    1.512    5.1
skew over the block              0.297    0.122    0.420    0.157    0.8
latest lane clock pin            1.336    0.634    1.288    0.606    1.8
skew over the top's registers    0.131    0.055    0.221    0.115    0.3
insertion inside a lane          2.044    0.860    2.118    0.906    2.8
================================ ======== ======== ======== ======== ==========

The ring clock (``ring_clk``, 20 MHz) and the TAP clock (``jtag_tck``,
10 MHz) are asynchronous to ``clk`` and to each other, and each clocks only
registers in the south strip. In shift and capture the ring domain runs on
``clk`` through its clock multiplexer (``scan_mode`` high), and the TAP is held
in reset.

Timing at the ports
-------------------

Every input and output budget counts from the mean clock arrival at the
registers that the ports of that clock reach, at each corner (sign-off's
``at_mean_arrival``, which the SDC applies as a reference pin). A chip-level
register that launches into the block or captures from it meets the budget
when its clock edge arrives with that mean. The minimum delay of every port
is 0 ns, so hold assumes that external data change no earlier than the
reference edge. Inputs are timed with a ``sg13g2_buf_4`` driver and outputs
with a 20 fF load.

============ ======== ======== ======== ========== ======== ======== ======== ==========
release      1.0                                   1.1
------------ ------------------------------------- -------------------------------------
clock (ns)   slow     typical  fast     farthest   slow     typical  fast     farthest
                                        register,                             register,
                                        slow                                  slow
============ ======== ======== ======== ========== ======== ======== ======== ==========
clk          3.330    2.137    1.454    0.048      3.389    2.174    1.494    0.177
ring_clk     0.931    0.578    0.377    0.009      0.864    0.537    0.353    0.023
jtag_tck     0.562    0.342    0.214    0.017      0.633    0.384    0.238    0.021
============ ======== ======== ======== ========== ======== ======== ======== ==========

These mean arrivals, over 195, 59 and 10 port registers in both releases,
come from the top's sign-off runs (T15, T17, clocks check, func mode). The
farthest register is the largest distance of one port register's arrival
from the mean.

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

The top's sign-off runs find the tightest port paths below (T15, T17, slack
in ns). Sample inputs end at the dispatcher's first register and ``dec_ready``
at the merger's valid register. In 1.1 the worst hold of the whole level at
the fast corner is the sample input path of the table, and in 1.0 it lies
between two of the top's registers (+0.089 ns).

======================= ====== ========================= =========================
path                    corner 1.0                       1.1
======================= ====== ========================= =========================
input setup             slow   +1.119 (``smp_valid``)    +1.089 (``smp_valid``)
output setup            slow   +1.569 (TDO output)       +1.571 (``jtag_tdo_en``)
input hold              slow   +0.249 (``dec_ready``)    +0.371 (``smp_data[56]``)
input hold              fast   not recorded              +0.102 (``smp_data[76]``)
output hold             fast   +0.168 (``dec_last``)     +0.166 (``dec_valid``)
======================= ====== ========================= =========================

Flat timing (``make checks-flat``) gives the ``dec_ready`` path +0.098 ns at
the fast corner in 1.0 (F03), its worst hold. In 1.1 the worst hold of flat
timing is +0.067 ns, inside a lane between a burst register and an antenna
memory's data input, in every mode (F04).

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
                their values                          rises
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
chain ``k % 12`` of lane ``k / 12`` (480 flops, 479 in chain 0). From the
lane's ``scan_out`` it crosses a lockup latch beside the lane
(``scan_lockup_k``, on ``clk``), continues through a segment of 22 to 26 of
the top's flops and leaves at ``scan_out[k]``. Where a segment holds ring
flops they come first, and a second lockup latch on the ring clock
(``scan_lockup_ring_k``) leads from them to the core flops, so every chain
ends on a core flop. Ten chains hold ring flops in 1.0 and thirteen in 1.1,
so the block has 58 lockup latches in 1.0 and 61 in 1.1 (``sg13g2_dllrq_1``).
A latch is transparent while its clock is low, so it adds no shift cycle, and
in both scan modes the ring clock is ``clk``. The TAP's 49 flops are not
scanned.

The chains hold 501 to 506 flops in both releases
(``tests/defs/stirc_chains.def``, which ``make gate`` checks against the routed
netlists). In the flow's final report of the 1.0 top
(``build/stirc/6_final.timing.rpt``) the longest hop between two flops is
93.7 um. Hops from a lockup latch reach 4.5 mm and hops into a ``scan_out``
port 5.1 mm, and both are timed in the shift mode, which the top's sign-off
run passes (T15, T17). That report was not written for the 1.1 top. Its
layout run gives 107.6 um as the longest hop between two flops when it orders
the chains at global placement.

Shift runs at 25 MHz on ``clk`` with ``scan_mode`` and ``scan_en`` high and
``jtag_trst_n`` low. In both scan modes the reset synchronizers are bypassed,
so ``rst_n`` and ``ring_rst_n`` reach the flops directly and must be held
high while shifting. A shift of all 48 chains through the routed netlists
passes, with every flop and latch in its defined place (``make gate``, both
releases).

In 1.1 most register groups of a lane are clocked through integrated clock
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
3,006 ``clk`` cycles against 50,000, in both releases, on the RTL (top
sign-off, bench) and on the routed netlists (``make gate``). Bursts in flight
when the start arrives are finished first, which adds up to about one
burst's latency (2,850 cycles from its last sample) to the count.

Fill and density
----------------

The block carries filler cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``)
alone, and no fill shapes on any layer. Density is measured on the drawn
shapes, with the kit's limits beside it (rules AFil.g to AFil.g3, GFil.g,
Mn.j, Mn.k, MFil.h, MFil.k, TM1.c, TM1.d, TM2.c and TM2.d). The table below
describes the 1.1 layouts, from ``make doc-tables`` at commit fc928b4 on the
lane of R10 and the top of T17. Release 1.0's table, on the lane of commit
c5670ca and the top of commit 40c10b2, is that of tag v1.0.

.. include:: density.inc

In both releases only GatPoly and TopMetal2 meet the kit's global limits.
Integration must add fill on Activ, Metal1 to Metal5 and TopMetal1, over the
lanes as well as the top, and no fill on TopMetal2 over the block, whose
straps already hold 60.2% in 1.0 and 60.1% in 1.1 against a maximum of 70%.
The lane alone is lower than 800 um, so windows are given for the top only.

Not checked
-----------

- The kit's extra DRC rules were not run at the top in either release.
  Sign-off leaves them out of a design of more than 10,000 cells, as in every
  release run, so R10 left them out of the 1.1 lane as well. A lane run with
  them on the 1.0 layout found no marker (2 h 45 min, run record "Closure").
- The density rules were not checked, and no fill is drawn, so the timing, IR
  and DRC results above are without fill.
- No chip grid was modelled on the taps. The IR figures assume an ideal
  source on each tap shape, and the current of each tap is not reported.
- The flat timing uses one parasitics file for both corners and counts no
  crosstalk (run record "Flat timing across the hierarchy").
- Power rests on a zero-delay simulation, so glitch power is left out. Each
  lane counts in the top's figure with the power of the lane's own bench run,
  not with its activity in the top's workload.
