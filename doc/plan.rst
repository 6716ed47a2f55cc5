Specification
=============

grunion-stirc is the space-time interference-rejection equalizer of a GSM and
GSM-R base-station receiver. It pools 128 carriers over four identical lanes
of 32 carriers each. A lane takes one derotated normal burst at a time from two
antennas at two samples a symbol, rejects a co-channel interferer by
whitening the received signal in space and time, and returns the 116 coded
bits of the burst with a 3-bit reliability each. The top level spreads bursts
over the lanes and merges their decisions, and holds the configuration
registers, the configuration ring node, an IEEE 1149.1 TAP and the memory
BIST controller. The design is built in IHP SG13G2 for 133 MHz at the slow
corner (1.08 V, 125 C).

What is seen at the ports and registers is specified in Interface. This page
gives the algorithm, the architecture, the floorplan, the clocking and the
budgets.

Levels
------

=========== ============== ========= ===============================================
level       module         instances contents
=========== ============== ========= ===============================================
top         ``stirc``      one       dispatcher, merger, registers, ring node, TAP,
                                     BIST controller, reset synchronizers
partition   ``stirc_lane`` four      ``u_lane0`` to ``u_lane3``, hardened once
=========== ============== ========= ===============================================

The top instantiates the lane with no parameter override. The lane's
parameter ``MAC_COUNT`` (complex multiply-accumulate units, 1 to 3) is set by
its default. Its value is chosen by the first synthesis as the one whose lane
cell count is nearest 18,000 (Sizing below).

Lane algorithm
--------------

The algorithm is defined bit for bit by the reference model (model
``stirc_model.py``), from which every test vector is generated. Numbers are
two's complement integers. A right shift is arithmetic and rounds toward minus
infinity, and ``sat(x, n)`` clamps to the range of an ``n``-bit signed number.

Samples and branches
~~~~~~~~~~~~~~~~~~~~

A burst is 156 symbol periods ``n = 0 .. 155``. Each holds four complex 12-bit
samples, one for each branch ``b`` (antenna 0 and 1, sample 0 and 1 of the
symbol period). Symbols are ``a = 1 - 2d`` for a coded bit ``d``, so a decision
of 1 is a symbol of -1. The training sequence occupies symbols 61 to 86, and
its 16-symbol core (symbols 66 to 81) has ideal periodic autocorrelation over
lags of up to 5. The eight training sequences are held in a ROM in the lane.

Channel estimate
~~~~~~~~~~~~~~~~

For each branch and each lag ``j = 0 .. 9`` the estimator correlates the
received samples with the core, ``c_b[j] = sum_i m_i r_b[63 + i + j]``, with
``m_i = +-1``, so it needs adders only. The 16-bit sums are exact. For each of
the seven timing offsets ``d = 0 .. 6`` it sums ``|Re| + |Im|`` of
``c_b[d .. d+3]`` over the four branches and keeps the first largest. The
channel is ``h_b[k] = c_b[d + k] >> 4`` for ``k = 0 .. 3``, 12 bits, and the
burst's delay is ``D = d - 3`` symbols.

Residual covariance
~~~~~~~~~~~~~~~~~~~

Over the training sequence the residual ``e_b[n] = sat(r_b[n] - sum_k
h_b[k] a[n - D - k], 12)`` is formed for the 23 positions whose four symbols
are all known. The stacked vector ``x[n] = [e[n]; e[n-1]]`` of four branches
and two lags gives the 8 x 8 space-time covariance, which is taken as
block-Toeplitz: ``R0 = sum e[n] e[n]^H`` (4 x 4 Hermitian) and
``R1 = sum e[n] e[n-1]^H`` over 22 positions. The 26 distinct complex
entries are exact 30-bit sums. A product of two 12-bit samples needs 23 bits
and two of them 24, and 22 of these need 29, so 30 bits never overflow.

Solver
~~~~~~

The covariance is normalized by a power of two so that its largest diagonal
entry is below ``2^14``, the diagonal is loaded with ``DIAG_LOAD`` (0x10 by
default), and every entry is saturated to 16 bits. An LDL decomposition
``R = L D L^H`` follows, with ``L`` unit lower triangular and ``D`` real.
The solver stores ``M = L D`` (18 bits) and forms each ``L`` entry when it is
needed as ``M`` times a 16-bit reciprocal of ``D``, which a 16-step restoring
divider gives for a mantissa normalized to ``[2^14, 2^15)``. ``L`` is held in
Q14 (16 bits, saturated), so a value up to 2 is exact. The weights
``w = R^-1 g`` follow by forward substitution, division by ``D`` and back
substitution, with 18-bit saturation, where ``g`` is the stacked channel's
second column ``[h[1]; h[0]]``. The whitened channel is ``c[k] = w^H G[:,k]``
for ``k = 0 .. 4``, ``G[:,k] = [h[k]; h[k-1]]``, which has five taps because of
the second lag. It is scaled by ``2^-s``, with ``s`` chosen so that its largest
component lies in ``[2^10, 2^11)`` (``s`` from -8 to 23), and saturated to 12
bits. The same shift scales the prefilter output, so the Viterbi metrics do
not depend on the signal level.

Prefilter
~~~~~~~~~

The prefiltered stream is ``y[n] = sat(w^H [r[n]; r[n-1]] >> s, 16)`` for
``n = 0 .. 155``, with ``r[-1] = 0``: one whitened complex sample a symbol,
held in the prefiltered memory.

Viterbi estimator
~~~~~~~~~~~~~~~~~

A 16-state trellis over symbols 0 to 147 compares ``y[m + D]`` (zero outside
the burst) with the 32 hypotheses ``sum_k c[k] a[m-k]``. Branch metrics are
``min(511, (|dRe| + |dIm|) >> 3)``. Path metrics are 13 bits with modulo
normalization, which is exact because their spread never exceeds four branch
metrics (2,044 < 4,096). The start state is the all-zero tail with metric 0,
the others start at 512. Each state's add-compare-select completes in one
cycle, and a tie keeps the predecessor whose oldest bit is 0. Each step stores
16 survivor bits and, for each state, the reliability ``min(7, |difference|
>> 4)`` of its decision. Traceback starts from the better of the two states
whose three newest symbols are the known tail. The reliability of a decision
is that of the state on the surviving path at which the decision was taken;
symbol 144, decided by the final state, takes the difference between the two
final states.

Lane architecture
-----------------

A lane works on two bursts at once. Stage A receives a burst, estimates the
channel, forms the covariance, solves it and writes the prefiltered stream.
Stage B runs the Viterbi forward pass and the traceback and sends the
decisions.

=================== ================== =============================================
unit                module             function
=================== ================== =============================================
sequencer           ``lane_control``   framing, burst memory writes, stage A order
channel estimator   ``lane_estimate``  40 complex correlations, two lags a pass
MAC array           ``lane_mac``       residuals, covariance store, prefilter
solver              ``lane_cholesky``  normalization, LDL, weights, whitened channel
Viterbi             ``lane_viterbi``   16 distance units used twice a step, 16
                                       add-compare-select cells, traceback,
                                       decision words
BIST collar         ``lane_bist``      memory BIST ports, compare, fail flags
memory wrapper      ``lane_sram``      kit macro and its read-data register
=================== ================== =============================================

=================== ===================================== =========================
memory              contents                              kit macro
=================== ===================================== =========================
antenna 0 burst     156 words of two 24-bit samples       256 x 48
antenna 1 burst     as antenna 0                          256 x 48
prefiltered stream  156 words of one 32-bit sample        256 x 32
survivors           148 words of 16 bits and 16 x 3 bits, 256 x 64
                    the decision words at 0xF0 to 0xFE
                    and the header at 0xFF
=================== ===================================== =========================

The prefiltered memory and the whitened channel hold one burst. Stage A
therefore waits before writing the prefiltered memory until stage B has
finished its forward pass of the previous burst, and hands over the whitened
channel, the offset and the header at the start of stage B. Stage B holds one
burst, so under decision back-pressure the lane holds its next burst instead of
losing one.

Every SRAM read is captured in a register beside the data pins with no logic
in between, so a read takes two cycles at the unit. The memory clock pins are
not gated, and ``A_DLY`` is tied to 1.

Cycle budget
~~~~~~~~~~~~

The requirements give the budgets by MAC count: at 2 MACs stage A takes 1,600
cycles a burst and a burst's last decision leaves within 2,000 cycles of its
last sample; at 1 MAC they are 2,600 and 3,200 and the product drops to 96
carriers; at 3 they are 1,200 and 2,000. One burst every 2,398 cycles a lane
would serve 32 carriers (eight timeslots of 576.9 us at 133 MHz).
``MAC_COUNT`` is 1 in the 96-carrier product (Sizing), so the budgets of 1 MAC
apply there, and 2 in the 128-carrier derivative (Derivative).

=========================== ================================ ============= ==============
step                        work                             cycles, 1 MAC cycles, 2 MACs
=========================== ================================ ============= ==============
receive                     157 beats                        157           157
estimate                    7 passes of 17 reads, 2 lags     127           127
covariance                  26 complex MACs x 22 positions   579           293
solve                       LDL, two substitutions, c        390           390
prefilter                   8 complex MACs x 156 symbols     1,250         628
Viterbi forward pass        148 steps, two cycles a step     302           302
traceback and output        144 reads, 16 words              about 190     about 190
=========================== ================================ ============= ==============

Stage A is the first five rows and stage B the last two. The steps of stage
A follow each other without a cycle between them: each unit starts in the
cycle in which the one before it is done. Three overlaps take cycles off the
sum. The prefilter starts once the solver's weights are final, as the
whitened sums drain, 14 cycles before the solve is done: the solver's scale
settles two cycles later and is first used at the prefilter's first write,
about eight cycles after its start. The next burst's header is taken once
the prefilter has requested its last burst-memory read, seven cycles before
the prefilter is done; stage B's header is held from the prefilter's start,
and the next estimate waits until stage B has started. The receive cannot
overlap the estimate, because each burst memory has one port, written on
every beat, and the lane cannot stall inside a burst. A lane then takes a
burst every 2,484 cycles at 1 MAC and 1,576 at 2; the dispatcher adds 4 at
the top. The measured figures are in the README.

Top level
---------

The dispatcher registers the sample stream once and broadcasts it to the
lanes with a valid for each lane, so the 96-bit bus leaves a register at the
west column and reaches every lane in one period. It inserts the carrier's
training code and picks the lowest-numbered lane that can take a burst. The
merger serves the lanes round robin, one burst at a time, from a register at
the east column. The registers, the ring node, the TAP and the BIST controller
sit in the south strip.

Clocks, resets and modes
------------------------

=========== ============ ============================== =============================
clock       port         period                         domain
=========== ============ ============================== =============================
core        ``clk``      7.518 ns; 40 ns in scan        lanes, dispatcher, merger,
                                                        registers, BIST controller
ring        ``ring_clk`` 50 ns, asynchronous            ring node
TAP         ``jtag_tck`` 100 ns, asynchronous           TAP controller and registers
=========== ============ ============================== =============================

The core and ring resets are asserted asynchronously and released through a
two-flop synchronizer in their own domain, and each lane has its own
synchronizer. In scan the synchronizers are bypassed so that the tester holds
the reset. The TAP controller and instruction register are reset and released
directly by ``jtag_trst_n``, because a synchronizer would swallow the first TCK
edges after release. IEEE 1149.1 holds TMS high while TRST rises, so the
controller stays in Test-Logic-Reset. The effect of each reset alone is given
in Interface.

Three crossings exist, each through two-flop synchronizers: the ring node's
toggle request into the core and its acknowledge back, the core reset's state
into the ring domain, and the TAP's BIST start (a toggle) into the core with
the done flag back. Data that cross with them (address, write data, read data,
fail flags) are held stable from before the toggle until after it is seen.

=========== ======================= ============================== ===========================
mode        clocks                  case analysis                  times
=========== ======================= ============================== ===========================
func        clk 7.518, ring_clk 50, scan_mode 0, scan_en 0,        functional operation, TAP in
            jtag_tck 100            jtag_trst_n 0, BIST select 0   reset
jtag        as func                 scan_mode 0, scan_en 0,        TAP ports and registers
                                    BIST select 0
bist        as func                 scan_mode 0, scan_en 0,        March C- at speed
                                    BIST select 1
shift       clk 40, jtag_tck 100    scan_mode 1, scan_en 1,        chain shift; ring domain on
                                    jtag_trst_n 0                  clk through its clock mux
capture     clk 40, jtag_tck 100    scan_mode 1, scan_en 0,        capture at test speed
                                    jtag_trst_n 0
=========== ======================= ============================== ===========================

The lane has the modes func, bist, shift and capture.

Floorplan
---------

The top is a 1.6:1 rectangle. The four lanes are stacked north to south in
one column, ``u_lane0`` at the south, with 20 um channels. A west column
holds the dispatcher and the BIST and configuration distribution, an east
column the merger, and a south strip the clock root, the reset synchronizers,
the TAP, the BIST controller, the ring node and the registers. Data flow west
to east at both levels.

Inside a lane the four memories stand in one row along the north edge, pins
facing south into the logic, west to east: antenna 0, antenna 1, prefiltered,
survivors. No fences hold the units: timing-driven placement puts the Viterbi
under the survivor memory and the output at the east edge, and may swap the
MAC array and the solver between the memories, as the first placement did. Lane pins are on the west edge
(samples, BIST, configuration, scan, reset), the east edge (decisions) and the
middle of the south edge (clock). The lane outline is derived from the
synthesized area at 53% utilization, and its aspect is chosen so that the die
stays 1.6:1. The figures are in Sizing.

Clock tree
----------

The core clock enters at the middle of the south edge, and a trunk runs north
along the die's centre line over the lanes, with its buffers in the south
strip and the channels. Each lane's clock pin is fed from the channel below
it, and the lane's own tree starts at the middle of its south edge.

============================= ============ =============================================
figure                        limit        split
============================= ============ =============================================
insertion, ``clk`` to every   5.1 ns       1.8 ns top to the lane pins, 2.8 ns in a lane:
flop and SRAM clock pin                    4.6 ns, 4.83 ns with the 5% late derate
skew across the block         0.8 ns       0.4 ns in a lane, 0.3 ns at the top, 0.1 ns
                                           spare
============================= ============ =============================================

The top's tree takes each lane clock pin as a sink with the lane's internal
latency from its timing view, so that the top's registers are balanced to the
lane flops (near 4.6 ns) and not to the lane pins. The view gives the
lane's latest flop, so the tree balances the top's registers to that. The
top's share of skew is taken against the middle of each lane's flops, and a
lane whose middle arrives more than 0.22 ns ahead of the latest top register
gets buffers ahead of its clock pin after the tree is retuned on the global
routes. Skew is the spread of clock arrival over every flop and SRAM clock
pin at one corner, without the derate, which the timing checks carry. Each SRAM's ``A_CLK`` and ``A_BIST_CLK`` are
joined and count as sinks.

Clock gating
~~~~~~~~~~~~

Each lane unit works only in its phases of a burst: the estimator 127 of the
2,508 cycles, the MAC array the covariance (579) and the prefilter (about
1,250), the solver 390 and the Viterbi about 500. Register groups that load
seldom are clocked through the kit's integrated gate (``sg13g2_slgcp_1``,
behind the ``clock_gate`` wrapper) on the enable that the unit already has.
A lane has 65 gates at one MAC, and each further MAC adds the four of its
unit:

=================== ===========================================================
unit                gated registers
=================== ===========================================================
MAC array           covariance chains (real and imaginary), operands and
                    products for the cycles whose products are taken, known
                    sums, residuals, prefilter accumulator
solver              each of the 28 store slots and 8 weights on its own
                    write, reciprocals, coefficient register, a and b
                    operands, products, accumulator halves
Viterbi             path metrics on a load or step, tap sums, distance pipe
                    during the forward pass, traceback registers, survivor
                    requests, each output queue slot
estimator           correlation banks, lag energies, window, taps
=================== ===========================================================

Where a gate opens on exactly the register's write, the register loses its
hold multiplexer. The solver's coefficient register and reciprocals and the
Viterbi's decision word and index keep theirs, because their parts load
under different conditions behind one gate. A register that loaded every
cycle but is read only in its phase is gated on the cycles whose value is
read, so it may hold another value in between. The MAC array's operands and
products are open for about 72% of a burst, its accumulator for about half,
and the chains for 23%. The solver's divider state lies in the coefficient
register, whose gate is open whenever the divider runs. The memory clocks,
the memories' read registers, the sequencer, the other state machines and
counters, the BIST collar and the reset synchronizer are not gated, and the
memory clock pins hang only from the free-running tree.

The gate's test enable is ``scan_en``, so every flop shifts. ``scan_mode``
alone leaves the gates functional, because the lane must keep working in
scan mode with ``scan_en`` low, and capture then reaches a gated flop
through its enable. The tree builder traces the clock through the gates,
places each gate in the tree and balances the branches behind the gates
against the rest, and the gates' enables are timed as clock-gating checks in
every mode.

SRAM read path
~~~~~~~~~~~~~~

A read takes 5.26 to 5.40 ns of the 7.518 ns period at the slow corner, and
5.6 ns with the 5% late derate. That leaves about 1.3 ns for setup,
uncertainty (0.226 ns), skew and wire to the capture register beside the
pins. The memories' address and control setup is at most 0.98 ns, so their
clocks may arrive early. Hold at the memories' inputs is large at the slow
corner (1.08 to 1.25 ns on data and mask, up to 1.38 ns on address) and is
repaired at both corners. Hold buffers were estimated at 6% of the cell area
planned for 18,000 cells (about 0.47 mm2). They serve the memory inputs, whose
number does not grow with the logic, so against the synthesized lane, 1.6 times
that area (Sizing), they come to under 4%, against 10% allowed.

Power grid
----------

A lane's grid is on Metal5 and TopMetal1. Metal5 straps cross the SRAMs'
Metal4 supply pins (VDDARRAY joins VDD), and TopMetal1 straps run the full lane
height as the lane's supply pins. The top routes signals up to TopMetal1 and
uses TopMetal2 for power only: its straps cross all lanes and join the lanes'
TopMetal1 straps, and short TopMetal1 straps in the channels continue them. The
grid is fed from five TopMetal2 taps per rail on the north and south edges,
taken as five in all for each rail (VDD three north and two south, VSS two
north and three south).

============================ ============ ============ ========
straps                       width (um)   pitch (um)   layer
============================ ============ ============ ========
lane supply pins, VSS + VDD  5, 5 apart   60           TopMetal1
top, over its own logic      as the lane  60           TopMetal1
top, across the lanes        25           80           TopMetal2
============================ ============ ============ ========

The top's TopMetal1 straps take their offset, width and spacing from the
lane's own pins, so that they lie on them. The grid generator stops them short
of each lane, so each lane strap is carried across the channel below it, and
lane0's into the south strip, by a bridge that overlaps both pin ends. The
north-south current of the die then runs on TopMetal1 without a via at every
channel.

Static IR drop is within 2% per rail at 1.25 times full-load power. Drop is
linear in current, so this is 1.6% at full load, which the sign-off workload
gives with all four lanes on back-to-back bursts. The levels' drops add: 0.6%
for a lane from its TopMetal1 pins and 1.0% for the top from the taps to the
lane pins. The strap widths were chosen on the layout of the synthesized design
(Sizing), with each lane drawing 49.4 mW in the workload. Release 1.1's lanes
draw under half of that (Clock gating), and the grid is kept.

Test
----

Scan uses the kit's scan flops, swapped in after the floorplan and stitched
by location after a first global placement. The top's segments are cut from
one planned path through each cluster of its flops (flops joined by hops of
100 um or less), with chains shared among the clusters by their flop counts,
so that no segment spans the gap between two clusters. A flop more than
100 um from every other flop of its domain is first moved next to its nearest
neighbour. A lane has twelve chains between
its ``scan_in`` and ``scan_out`` pins. Each of the top's 48 chains enters one
lane chain straight from its ``scan_in`` port, as the RTL connects them, and
continues from the lane's ``scan_out`` through a lockup latch into a short
segment of the top's own flops, which ends at the top's ``scan_out`` port.
Every chain is then within 5% of the longest and none is over 600 flops,
which bounds the lane at about 6,900 flops. Ring flops sit together at the
start of their segment, and a second lockup latch, on the ring clock, leads
from them to the core flops, so that every chain ends on a core flop. Each
hop between a ring flop and a core flop is bounded at its lockup latch by
``set_max_delay`` with a hold false path. The TAP is not scanned and is held
in reset in the scan modes. No chain ends on a synchronizer's first stage.

BIST runs March C- over all sixteen memories in parallel through their BIST
ports, after the core is drained, as Interface says. Each memory's
``A_BIST_EN`` comes from a collar register beside it and changes only with
``A_MEN`` and ``A_BIST_MEN`` low for a cycle on each side, because the
datasheet forbids an access one cycle before and after and the pin has no
timing arc. Six March elements over 256 addresses take 2,560 cycles.

Sizing
------

The lane was synthesized for each accepted MAC count (``make sizing``, commit
83b32bb). Cells are counted without the synthesis buffers.

========== ======== ======== ======= ============== ================
MAC_COUNT  cells    buffers  flops   cell area um2  with memories
========== ======== ======== ======= ============== ================
1          45,871   1,891    5,759   679,693        964,062
2          50,761   2,006    5,889   734,396        1,018,765
3          57,848   2,187    6,183   814,706        1,099,075
========== ======== ======== ======= ============== ================

Every count lies far above the estimate of 18,000 cells, because the kit has
no full-adder cell and the lane's arithmetic is wide. The count nearest 18,000
is that of one MAC, so ``MAC_COUNT`` is 1 and the budgets of one MAC apply. The
count is also above the ceiling of 36,000 cells, though within the 1.5 times
that synthesis may hold. The frozen RTL of release 1.0 gave 45,890 cells at one
MAC (sign-off's size check), about 46,000 a lane. With the clock gates of
release 1.1 a lane is about 38,600 cells (sign-off's size check of R10).

The top's own logic is synthesized with the lanes as black boxes. It holds 5,137
cells, 1,147 flops and 90,760 um2 (sign-off's size check counts 4,879 cells
without buffers and ties), against the 10,000 cells first estimated. Placed with
its buffers, clock tree and hold repair it holds 8,005 cells and 132,888 um2
(T20).

The lane outline follows from the cell area with scan flops (about 0.76 mm2)
and the memories at 53% utilization. Placement buffers, the clock tree and
hold repair add to the cells after synthesis (from 52.9% at synthesis to 56.6%
routed on the first full pass), so the standard cells are counted with 4.5%
more area. This gave release 1.0 a core of 3,598.1 x 570.8 um and a die of
3,613.4 x 585.9 um, and gives release 1.1 a die of 3,492.5 x 567.0 um, each at
51.1% with the synthesized cells. Its width is set so that the
die stays 1.6:1 with the lanes stacked in one column, 20 um channels, a 160 um
south strip and at least 390 um of west and east columns.

The die follows from the lane. For release 1.0, four lanes, three channels
and the strip were 2,563.6 um high, which the row grid and the pin margins
made 2,566.6 um, and 1.6 times that is 4,106.4 um, so the columns held
454.6 um of core width together. Release 1.1's lanes give a die of 3,985.4 x
2,491.0 um by the same rule. The top's placed cells fill 7.3% of the core outside the lanes, so
the columns and the strip are set by the lanes' outline, the pins and the
buses, and not by the top's own cells.

Four lanes of 5,759 flops and the top's 1,073 scan flops (the TAP's 49 flops
are not scanned) are 24,109 flops (release 1.1 has the same count), so 48 chains of about 480 lane flops and 22
top flops each stay below 600.

Release 1.2 re-synthesizes the lane with the sequencing of Cycle budget:
39,803 cells (sign-off's size check), 5,782 flops and 899,324 um2 with the
memories at one MAC. Its outline by the same rule is a core of 3,481.9 x 551.9 um and
a die of 3,497.3 x 567.0 um, and the top's die stays 3,985.4 x 2,491.0 um.

Derivative
----------

The 128-carrier derivative, ``stirc128``, is the same design at two MACs a
lane, built and signed off from the same sources beside the 96-carrier
product ``stirc``. It serves all 128 carriers: a lane takes a burst every
1,600 cycles at most, and a burst's last decision leaves within 2,000 cycles
of its last sample (Cycle budget). Everything else is the product's: the
modules, the design benches and their vectors, the modes, clocks, port names,
constraints, scripts and targets.

============ ========= ============================ ===================================
product      level     module                       sign-off configuration
============ ========= ============================ ===================================
``stirc``    top       ``stirc``, one MAC a lane    ``signoff/stirc.toml``
``stirc``    partition ``stirc_lane``, one MAC      ``signoff/stirc_lane.toml``
``stirc128`` top       ``stirc``, two MACs a lane   ``signoff/stirc128.toml``
``stirc128`` partition ``stirc_lane``, two MACs     ``signoff/stirc128_lane.toml``
============ ========= ============================ ===================================

The top instantiates the lane with no parameter override. The lane's
``MAC_COUNT`` defaults to ``STIRC_MAC_COUNT`` where that is defined, and to 1
where it is not; only the derivative's design files
(``designs/stirc128.json``, ``designs/stirc128_lane.json``) define it, as 2.
The build takes a product's defines from its lane design file and heads every
synthesized file list with them. What differs in the layout lives in each
product's flow configuration: ``flow/stirc128_lane/config.mk`` and
``flow/stirc128/config.mk`` include the product's and name the derivative's
outline terms (``flow/stirc128/outline.mk``), which are the product's: 53%,
1.045 growth allowance, 20 um channels, 390 um of columns, a 160 um strip,
1.6:1.

The second MAC unit adds 5,147 cells and 130 flops to the synthesized lane
(sign-off's size check: 44,950 cells against 39,803; 5,912 flops against
5,782; 955,055 um2 against 899,324 um2 with the memories). The scan flops are 4 x 5,912
and the top's 1,081, 24,729 in all, so 48 chains of 515 flops on average.

Outline at RTL freeze. The outline rule gives the derivative's lane a core of
3,584.6 x 567.0 um and a die of 3,600.0 x 582.1 um (2,095,632 um2), 51.2% at
synthesis and 55.5% routed, and the top a die of 4,082.4 x 2,551.5 um
(10,416,244 um2), 1.600:1, with the lanes at x = 199.2 um and 20 um channels.
The columns are 199.2 um (west) and 283.2 um (east) wide at the die, and the
south strip 140.3 um under a 22.7 um margin above ``u_lane3``. The floorplan
check holds every term of both products' outlines, so the die follows the
lane's cells and cannot grow unseen; these areas are the derivative's die-area
goals from its freeze on.

Pins and taps stand on the same edges, layers, order and pitch as in the
product, and each moves with its edge: the derivative's table is
``doc/stirc128_pins.inc``. The ten TopMetal2 taps divide the wider die in
quarters and thirds as before; the north stubs are 26.32 um (VSS) and
66.32 um (VDD) long, the south ones 20.18 and 60.18 um.

Power. A lane at two MACs draws 26.87 mW on its bench's workload (against the
estimate of 37 mW: the second unit adds little, because the array's clock
gates keep each unit's registers still outside its phase), and the top 117
mW with all four lanes on back-to-back bursts. The shares of the static drop
stay as in Power grid: 0.6% for the lane and 1.0% for the top, at full load.
The derivative uses 0.028% in the lane and 0.18% (VDD) and 0.14% (VSS) at
the top, which leaves the chip about 1.7% of the 2% at 1.25 times full load.

Clock arrival, flat over the top and the lanes (24,618 sinks, with
sign-off's RC corners): insertion 3.226 to 3.504 ns at the slow corner and
1.349 to 1.449 ns at the fast corner, skew 0.278 and 0.100 ns, the latest
lane clock pin at 1.363 and 0.593 ns. The port budgets count from the mean clock arrival at the port
registers, as in the product.

Both products' views share cell names (``stirc``, ``stirc_lane``), so a
chip holds one product or the other. Their files lie in each product's build
folder (``build/views`` and ``build/stirc128/views``), and their Liberty
libraries carry the product's name (``stirc_slow`` and ``stirc128_slow``,
``stirc_lane_slow`` and ``stirc128_lane_slow``), so a flow that reads both by
mistake finds two libraries with one cell.
