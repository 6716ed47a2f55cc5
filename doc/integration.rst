Integration
===========

``stirc`` is handed to chip integration as one hard block: the top level with
its four lanes merged, in IHP SG13G2, on one supply pair (``VDD``, ``VSS``,
1.2 V nominal, 1.08 V at the slow corner). It has no pads. Its ports are core
signals on the die edge, and its supply enters through ten TopMetal2 taps.
What is seen at the ports and registers is specified in Interface, and the
floorplan, clocking and budgets are derived in Specification.

Figures come from the final layouts, the top of commit 40c10b2 with the lanes
of commit c5670ca, and each table or paragraph names the run that gave it:

============== ====================================================== ======================================
run            command                                                inputs
============== ====================================================== ======================================
top sign-off   ``signoff run signoff/stirc.toml --record -j 8``       top layout of commit 40c10b2
lane sign-off  ``signoff run signoff/stirc_lane.toml --record -j 6``  lane layout of commit c5670ca, bench of
                                                                      commit 11423cf
flat checks    ``make checks-flat``                                   both final layouts, flat
gate runs      ``make gate``                                          routed netlists of both final layouts
tables         ``make doc-tables`` at commit 567ae06                  final DEF and GDS of both levels
============== ====================================================== ======================================

The pin and density tables are written by ``make doc-tables``
(``flow/doc.mk``), which reads the final DEF and GDS as they stand. Each script
stops with an error on a file that it can't read in full, and writes no table
then (tried on a pin in another orientation, a wrong pin count and a file that
is not GDS).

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

The die is 4,106.40 x 2,566.62 um (1.600:1), with its origin at the south-west
corner. The core is inset by 19.20 um on the west and east edges and 22.68 um
on the south and north edges. The four lanes (3,613.44 x 585.90 um each) stand
in one column from x = 199.20 um, ``u_lane0`` at y = 140.34 um and each lane
above the previous one with a 20 um channel, so ``u_lane3`` ends at the north
edge of the core. The top's own logic fills the west column (180 um of core),
the east column (274.6 um) and the south strip (117.7 um of core).

Signal pins are on Metal3 on the west and east edges and on Metal2 on the south
edge, each a 0.20 x 0.72 um shape at the die edge. Samples enter at the middle
of the west edge and decisions leave at the middle of the east edge. Resets,
ring and TAP pins are at the west end of the south edge, scan pins beside
them, and ``clk`` at the middle of the south edge, where the clock tree
starts. The north edge has no signal pins.

.. include:: pins.inc

The tables come from ``make doc-tables`` on the top's layout of commit
40c10b2. The signal pins have not moved since commit 4e0f5b1, and the supply
taps are the edge stubs of commit 4352a22 (Power).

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
apart, and run east to west over the whole die: 32 VSS straps from x = 44.38
to 4,069.38 um and 31 VDD straps from x = 54.38 to 4,079.38 um. The
southernmost strap is VSS, 20.18 um from the south edge, and the northernmost
is VSS, 41.44 um from the north edge. These two edge straps are cut for 30 um
round each VDD tap. Chip-level TopMetal2 must keep at least the kit's 5 um
space to these wide straps (rule TM2.bR).

The block draws no fill-exclusion (``nofill``) shapes, so fill may be drawn
over the whole die except on TopMetal2 (Fill and density).

Power
-----

The grid is fed from the ten TopMetal2 taps of the second table above, five a
rail. Each tap is a 20 um wide TopMetal2 stub that runs from its rail's
outermost strap to the die edge, so every tap can be reached on TopMetal2 from
the north or south without crossing the other rail. The VSS stubs join the VSS
edge strap (20.18 um long on the south edge, 41.44 um on the north). The VDD
stubs run to the first VDD strap inside it (60.18 um on the south edge,
81.44 um on the north) and pass the VSS edge strap through a 30 um gap, which
leaves the kit's 5 um space (rule TM2.bR) on each side.

Sign-off's static IR check places an ideal source on each tap shape and draws
the workload's current, with all four lanes on back-to-back bursts (213.5 mW
at the typical corner, of which each lane counts with the 51.15 mW of its own
run).

================================= ============ ============ ==========================
figure                            VDD          VSS          run
================================= ============ ============ ==========================
current a rail, full load         178 mA       178 mA       top sign-off, power
current a tap, average            36 mA        36 mA        from the above
current a tap at 1.25 times       44 mA        44 mA        from the above
drop, top, taps to lane pins      2.98 mV,     2.99 mV,     top sign-off, ir
                                  0.248%       0.249%
drop, lane, from its pins         0.30 mV,     0.30 mV,     lane sign-off, ir
                                  0.025%       0.025%
drop of the block, full load      0.273%       0.274%       sum of the two levels
drop of the block at 1.25 times   0.34%        0.34%        the above times 1.25
================================= ============ ============ ==========================

The check does not give the current through each tap, so the per-tap figures
are the average. The two worst points lie at different places, so their sum
is an upper bound.

The requirement allows 2% on each rail at 1.25 times full load, 24 mV of
1.2 V. Specification (Power grid) shares it between the lane (0.6% at full
load) and the top (1.0%), which leaves nothing for the chip's grid. Measured,
the block uses 0.34% on each rail at 1.25 times, so 1.66% (19.9 mV) on each
rail is left for the chip's grid from the supply pads to the taps, provided
the block's own drop stays as measured.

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
the top and the four lanes (24,006 sinks), from ``make checks-flat``.

================================ ============ ============ ==========
figure                           slow         fast         limit
================================ ============ ============ ==========
insertion, earliest sink         3.083 ns     1.372 ns     --
insertion, latest sink           3.380 ns     1.494 ns     5.1 ns
skew over the block              0.297 ns     0.122 ns     0.8 ns
latest lane clock pin            1.336 ns     0.634 ns     1.8 ns
skew over the top's registers    0.131 ns     0.055 ns     0.3 ns
insertion inside a lane          2.044 ns     0.860 ns     2.8 ns
================================ ============ ============ ==========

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

============ ======== ======== ======== =======================
clock        slow     typical  fast     farthest register, slow
============ ======== ======== ======== =======================
clk          3.330 ns 2.137 ns 1.454 ns 0.048 ns
ring_clk     0.931 ns 0.578 ns 0.377 ns 0.009 ns
jtag_tck     0.562 ns 0.342 ns 0.214 ns 0.017 ns
============ ======== ======== ======== =======================

These mean arrivals, over 195, 59 and 10 port registers, come from the top's
sign-off run (clocks check, func mode). The last column is the largest
distance of one port register's arrival from the mean.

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

The top's sign-off run finds the tightest port paths at a sample input into
the dispatcher's first register (``smp_valid``, setup +1.119 ns, slow), at the
TDO output (setup +1.569 ns, slow) and at ``dec_ready`` into the merger's
valid register (hold +0.249 ns, slow). Its worst hold at the fast corner,
+0.089 ns, lies between two of the top's registers, and the worst output hold
there is +0.168 ns at ``dec_last``. Flat timing gives the ``dec_ready`` path
+0.098 ns at the fast corner (``make checks-flat``).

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
ends on a core flop. Ten chains hold ring flops, so the block has 58 lockup
latches (``sg13g2_dllrq_1``). A latch is transparent while its clock is low, so it adds
no shift cycle, and in both scan modes the ring clock is ``clk``. The TAP's 49
flops are not scanned.

The chains hold 501 to 506 flops (``tests/defs/stirc_chains.def``, which
``make gate`` checks against the routed netlists). In the flow's final report of the
top (``build/stirc/6_final.timing.rpt``) the longest hop between two flops is
93.7 um. Hops from a lockup latch reach 4.5 mm and hops into a ``scan_out``
port 5.1 mm, and both are timed in the shift mode, which the top's sign-off
run passes.

Shift runs at 25 MHz on ``clk`` with ``scan_mode`` and ``scan_en`` high and
``jtag_trst_n`` low. In both scan modes the reset synchronizers are bypassed,
so ``rst_n`` and ``ring_rst_n`` reach the flops directly and must be held
high while shifting. A shift of all 48 chains through the routed netlists
passes, with every flop and latch in its defined place (``make gate``).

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
3,006 ``clk`` cycles against 50,000, on the RTL (top sign-off, bench) and on
the routed netlists (``make gate``). Bursts in flight when the start arrives
are finished first, which adds up to about one burst's latency (2,850 cycles
from its last sample) to the count.

Fill and density
----------------

The block carries filler cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``)
alone, and no fill shapes on any layer. Density is measured on the drawn
shapes, with the kit's limits beside it (rules AFil.g to AFil.g3, GFil.g,
Mn.j, Mn.k, MFil.h, MFil.k, TM1.c, TM1.d, TM2.c and TM2.d), by ``make
doc-tables`` on the lane of commit c5670ca and the top of commit 40c10b2.

.. include:: density.inc

Only GatPoly and TopMetal2 meet the kit's global limits. Integration must add
fill on Activ, Metal1 to Metal5 and TopMetal1, over the lanes as well as the
top, and no fill on TopMetal2 over the block, whose straps already hold 60%
against a maximum of 70%. The lane alone is lower than 800 um, so windows are
given for the top only.

Not checked
-----------

- The kit's extra DRC rules at the top: sign-off leaves them out above 10,000
  cells. A lane run with them on the final layout found no marker (2 h 45 min,
  run record "Closure").
- The density rules and any effect of fill: no fill is drawn, so the timing,
  IR and DRC results above are without it.
- A chip grid on the taps: the IR figures assume an ideal source on each tap
  shape, and the current of each tap is not reported.
- The flat timing uses one parasitics file for both corners and counts no
  crosstalk (run record "Flat timing across the hierarchy").
- Power rests on a zero-delay simulation, so glitch power is left out. Each
  lane counts in the top's figure with the power of the lane's own bench run,
  not with its activity in the top's workload.
