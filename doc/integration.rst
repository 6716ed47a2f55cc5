Integration
===========

``stirc`` is handed to chip integration as one hard block: the top level with
its four lanes merged, in IHP SG13G2, on one supply pair (``VDD``, ``VSS``,
1.2 V nominal, 1.08 V at the slow corner). It has no pads. Its ports are core
signals on the die edge, and its supply enters through ten TopMetal2 taps.
What is seen at the ports and registers is specified in Interface, and the
floorplan, clocking and budgets are derived in Specification.

Unless a section names another run, figures come from the layouts of the
second pass, on which both whole sign-off runs were made (top of commit
4e0f5b1, lane of commit c5670ca, run record "Second pass: power grid,
outline, scan and clock"). The pin
and density tables are written by ``make doc-tables`` (``flow/doc.mk``), which
reads the final DEF and GDS as they stand. Each script stops with an error on
a file that it can't read in full, and writes no table then (tried on a pin
in another orientation, a wrong pin count and a file that is not GDS).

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

The tables come from ``make doc-pins`` at commit 05f88c7. The pins and taps
are placed before scan stitching, so they are those of commit 4e0f5b1, and a
later rebuild of the top from its floorplan gave the same pin file.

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
is VSS, 41.44 um from the north edge. Chip-level TopMetal2 must keep at least
the kit's 5 um space to these wide straps (rule TM2.bR).

The block draws no fill-exclusion (``nofill``) shapes, so fill may be drawn
over the whole die except on TopMetal2 (Fill and density).

Power
-----

The grid is fed from the ten TopMetal2 taps of the second table above, five a
rail, each 20 um along the strap and as wide as the strap (25 um). Sign-off's
static IR check places an ideal source on each tap shape and draws the
workload's current, with all four lanes on back-to-back bursts (200.6 mW at
the typical corner, 48.0 mW a lane).

================================= ============ ============ ==========================
figure                            VDD          VSS          run
================================= ============ ============ ==========================
current a rail, full load         167 mA       167 mA       top sign-off, power
current a tap, average            33 mA        33 mA        from the above
current a tap at 1.25 times       42 mA        42 mA        from the above
drop, top, taps to lane pins      2.48 mV,     2.12 mV,     top sign-off, ir
                                  0.207%       0.177%
drop, lane, from its pins         0.30 mV,     0.28 mV,     lane sign-off, ir
                                  0.025%       0.024%
drop of the block, full load      0.232%       0.200%       sum of the two levels
drop of the block at 1.25 times   0.29%        0.25%        the above times 1.25
================================= ============ ============ ==========================

The runs are ``signoff run signoff/stirc.toml --record -j 8`` (layout of
commit 4e0f5b1) and ``signoff run signoff/stirc_lane.toml --record -j 8``
(layout of commit c5670ca). The check does not give the current through each
tap, so the per-tap figures are the average. The two worst points lie at
different places, so their sum is an upper bound.

The requirement allows 2% on each rail at 1.25 times full load, 24 mV of
1.2 V. The plan shares it between the lane (0.6% at full load) and the top
(1.0%), which leaves nothing for the chip's grid. Measured, the block uses
0.29% on VDD and 0.25% on VSS at 1.25 times, so 1.71% (20.5 mV) on VDD and
1.75% (21.0 mV) on VSS are left for the chip's grid from the supply pads to
the taps, provided the block's own drop stays as measured.

Note that on TopMetal2 the VDD taps can't be reached from the die edge. On
both edges the outermost strap is VSS, and the VDD taps lie on the next strap
inside it, so a VDD feed from the north or south must cross a VSS strap on the
same layer. The VDD straps reach within 27.0 um of the east edge and the VSS
straps within 44.4 um of the west edge, where each rail could be joined on
TopMetal2, but the IR figures above assume the taps as drawn.

Clocks
------

The core clock enters at ``clk`` and reaches every flop and memory clock pin
of the block through one tree, whose trunk runs from the middle of the south
edge and feeds each lane pin from the channel below it. For the stream
budgets to hold as written, the down-converter's and the decoder's registers
that face the block should see the clock edge when the block's port registers
do (Timing at the ports), and any difference comes out of the port budgets.
Figures are clock
arrival from the ``clk`` pin without the derates, flat over the top and the
four lanes (24,006 sinks), from ``make checks-flat`` on the layouts of commit
4e0f5b1.

================================ ============ ============ ==========
figure                           slow         fast         limit
================================ ============ ============ ==========
insertion, earliest sink         2.870 ns     1.270 ns     --
insertion, latest sink           3.236 ns     1.422 ns     5.1 ns
skew over the block              0.367 ns     0.152 ns     0.8 ns
latest lane clock pin            1.193 ns     0.562 ns     1.8 ns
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
when its clock edge arrives with that mean. The minimum delay of every port is 0 ns, so hold assumes that external
data change no earlier than the reference edge. Inputs are timed with a
``sg13g2_buf_4`` driver and outputs with a 20 fF load.

============ ======== ======== ======== ===========
clock        slow     typical  fast     spread, slow
============ ======== ======== ======== ===========
clk          3.184 ns 2.038 ns 1.396 ns 0.062 ns
ring_clk     1.010 ns 0.636 ns 0.424 ns 0.016 ns
jtag_tck     0.469 ns 0.288 ns 0.188 ns 0.014 ns
============ ======== ======== ======== ===========

These mean arrivals, over 195, 59 and 10 port registers, come from the top's
sign-off run (clocks check, func mode).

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

On the layout of commit 4e0f5b1 the top's sign-off run finds the tightest
port paths at the TDO output (setup +1.538 ns, slow) and at a sample input
into the dispatcher's first register (hold +0.081 ns, fast).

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

The block has 48 chains. Chain ``k`` enters at ``scan_in[k]``, passes chain
``k % 12`` of lane ``k / 12`` (480 flops, 479 in chain 0), crosses a lockup
latch beside the lane, continues through a segment of the top's flops and
leaves at ``scan_out[k]``. Where a segment holds ring flops they come last,
behind a second lockup latch. The lockup latches (``sg13g2_dllrq_1``) are
transparent while ``clk`` is low, so they add no shift cycle. On the layout of
commit 4e0f5b1 the chains hold 501 to 506 flops and no hop between flops is
over 150 um. The TAP's 49 flops are not scanned.

Shift runs at 25 MHz on ``clk`` with ``scan_mode`` and ``scan_en`` high and
``jtag_trst_n`` low. In both scan modes the reset synchronizers are bypassed,
so ``rst_n`` and ``ring_rst_n`` reach the flops directly and must be held
high while shifting. A shift of all 48 chains through the routed netlists
passes (``make gate``, commit 0628acd).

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
3,006 ``clk`` cycles, on the RTL and on the routed netlists, against 50,000
(``make gate``, commit 0628acd). Bursts in flight when the start arrives are
finished first, which adds up to about one burst's latency (2,850 cycles from
its last sample) to the count.

Fill and density
----------------

The block carries filler cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``)
alone, and no fill shapes on any layer. Density is measured on the drawn
shapes, with the kit's limits beside it (rules AFil.g to AFil.g3, GFil.g,
Mn.j, Mn.k, MFil.h, MFil.k, TM1.c, TM1.d, TM2.c and TM2.d), by ``make
doc-density`` at commit 05f88c7. The lane is that of commit c5670ca, and the top is the one
rebuilt from its scan-stitch stage (netlist checksum c2efff622116), whose
outline, pins and grid are those of commit 4e0f5b1.

.. include:: density.inc

Only GatPoly and TopMetal2 meet the kit's global limits. Integration must add
fill on Activ, Metal1 to Metal5 and TopMetal1, over the lanes as well as the
top, and no fill on TopMetal2 over the block, whose straps already hold 60%
against a maximum of 70%. The lane alone is lower than 800 um, so windows are
given for the top only.

Not checked
-----------

- The kit's extra DRC rules: sign-off leaves them out above 10,000 cells, and
  a lane run with them had not finished after 70 minutes.
- The density rules and any effect of fill: no fill is drawn, so the timing,
  IR and DRC results above are without it.
- A chip grid on the taps: the IR figures assume an ideal source on each tap
  shape, and the current of each tap is not reported.
- The flat timing uses one parasitics file for both corners and counts no
  crosstalk (run record "Flat timing across the hierarchy").
- Power rests on a zero-delay simulation, so glitch power is left out.
- The top rebuilt from its scan-stitch stage has not been signed off.

After that rebuild, these figures are to be refreshed from its own runs:
chain lengths, lockup latches and hop lengths, clock insertion and skew,
the mean arrivals at the port registers, port slacks, the top's IR drop and
power, and the BIST and scan results on its netlist. The outline, pins, taps
and grid do not change. ``make doc-tables`` writes both tables again, and the
density of the signal layers (Metal2 to TopMetal1) moves with each rebuild.
