Release 1.2: the 128-carrier derivative beside the 96-carrier product
=====================================================================

Release 1.2 builds two products from one main: ``stirc``, the 96-carrier
product at one MAC a lane, and ``stirc128``, the 128-carrier derivative at
two (Specification, Derivative). This record gives the RTL step that both
needed, the synthesis and layout of each, and the runs that judged them.
Runs R11 (lane) and T18 (top) are the 96-carrier product's layouts, R12 and
T19 the derivative's, and F05 and F06 their flat checks (``runs/index.rst``).

Cycles first
------------

Before any layout, both locked design benches were run in RTL simulation
(Verilator, as sign-off builds them) at one MAC and at two, the second with
``STIRC_MAC_COUNT=2`` defined. The lane's figures are from its bench's run
``normal``, the top's from ``test=workload``:

=========================== ========== ========== ========== ==========
cycles                      lane, 1    top, 1     lane, 2    top, 2
=========================== ========== ========== ========== ==========
a burst, release 1.1 RTL    2,508      2,512      1,600      1,604
a burst, release 1.2 RTL    2,484      2,488      1,576      1,580
latency, release 1.1 RTL    2,846      2,850      1,938      1,942
latency, release 1.2 RTL    2,829      2,833      1,921      1,925
goal                        2,600      2,600      1,600      1,600
=========================== ========== ========== ========== ==========

At two MACs the 1.1 RTL met the lane's goal with nothing to spare and missed
the top's by 4 cycles. A probe of the sequencer's states on one burst at two
MACs (a bound module, not committed) showed where the 1,600 cycles went: 157
to receive, 1 to launch the estimate and 1 to register its start, 127 to
estimate, 293 for the covariance, 390 to solve, 628 to prefilter, with a
registered start between each pair of units. Of the solve's 390 cycles, the
whitened sums take 64, their drain 3 and the scale 10, and the weights do not
change after the backward substitution.

The change (commit 536f3e7) takes 24 cycles at both counts:

- each unit starts in the cycle its predecessor is done (3 cycles);
- the solver flags its weights final from the drain of the whitened sums, and
  the prefilter starts then (14 cycles). Its scale settles two cycles later
  and is first used at the prefilter's first write, about eight cycles after
  its start; an assertion holds the scale still over a burst's writes;
- the sequencer takes the next header once the prefilter has requested its
  last burst-memory read, and stage B's start waits for the prefilter's done
  as before (7 cycles). Stage B's header is held from the prefilter's start,
  because the next header beat overwrites the sequencer's copy, and the next
  estimate waits until stage B has started. An assertion holds the burst
  memories' single port to one request a cycle.

Every run of both benches passes at both counts, bit exact. The top reads
1,580 cycles a burst at two MACs, 20 under its goal. A copy of the MAC array
whose ``pre_issued`` comes one cycle earlier still passed the lane bench
(runs/unit_benches.rst), so one more cycle is there to take; it was left,
since the goal is met with the margin asked for.

Synthesis
---------

Sign-off's size check counts 39,803 cells in the 96-carrier lane (39,638 in
1.1) and 44,950 in the derivative's. Cells and area by unit come from a
synthesis that keeps the hierarchy, run for this record only (its totals lie
within 2% of the flat netlists'); flops are counted in the flat netlists by
instance name.

=================== ======= ========= =========== ======= ========= ===========
unit                1.2, one MAC                  1.2, two MACs
------------------- ----------------------------- -----------------------------
(synthesis)         cells   flops     area (um2)  cells   flops     area (um2)
=================== ======= ========= =========== ======= ========= ===========
memory wrappers     261     192       294,246     261     192       294,255
MAC array           12,485  2,078     203,781     17,553  2,208     257,556
solver              12,565  1,730     186,188     12,509  1,730     185,299
Viterbi             10,510  945       144,740     10,452  945       143,595
estimator           3,693   624       62,670      3,693   624       62,584
sequencer           652     184       12,937      655     184       13,069
BIST collar         281     27        3,884       292     27        3,941
clock gates         65      --        2,005       69      --        2,128
top level of lane   110     2         963         114     2         996
total               40,622  5,782     911,415     45,598  5,912     963,425
=================== ======= ========= =========== ======= ========= ===========

Against 1.1 (runs/power_area.rst, the same kind of synthesis: 40,493 cells
and 908,799 um2, 5,759 flops), the one-MAC lane of 1.2 holds 129 more cells,
2,616 um2 and 23 flops more, nearly all of them in the sequencer. The
sequencer's 24 new flops are stage B's held header (26) and two pending
flags, less the four registered starts. The second MAC unit adds 5,068 cells,
130 flops and 53,775 um2 to the array, as the sizing runs of 1.0 estimated
(runs/sizing.rst), and four clock gates. The memories are 284,369 um2 of each
total.

Outline at RTL freeze
---------------------

The lane's outline script sizes the core from the synthesized cells (scan
flops counted at their scan twins' area, 4.5% growth) and the memories at
53%, and chooses its height so that four lanes, three 20 um channels and a
160 um strip make a 1.6:1 die with the top's 390 um of columns. The terms now
stand in each product's ``outline.mk``, the same for both.

================ ============================= =============================
figure           96 carriers (R11, T18)        128 carriers (R12, T19)
================ ============================= =============================
lane cells       699,070 um2 with scan flops   756,712 um2 with scan flops
lane core        3,481.9 x 551.9 um            3,584.6 x 567.0 um
lane die         3,497.3 x 567.0 um,           3,600.0 x 582.1 um,
                 1,982,958 um2                 2,095,632 um2
utilization      51.2% synthesized, 55.3%      51.2% synthesized, 55.5%
                 routed                        routed
top die          3,985.4 x 2,491.0 um,         4,082.4 x 2,551.5 um,
                 9,927,811 um2                 10,416,244 um2
columns, strip   199.2 and 293.8 um, 140.3 um  199.2 and 283.2 um, 140.3 um
================ ============================= =============================

The 96-carrier lane is 4.8 um wider than 1.1's, and the top's die is the
same. The derivative's die areas are its die-area goals from now on
(Specification, Derivative).

The floorplan check (``flow/scripts/check_floorplan.tcl``) now holds every
term of the outline at both levels of both products. On the derivative's
final top it passed, and it was seen to fail on two copies of that database
with a widened column: with the die 60 um wider, it failed on the aspect
(1.624), on the die width against 1.6 times the height, and on the columns
(west 199.2, east 343.2 um, more than a strap pitch apart); with the die
60.48 um wider and 37.8 um taller, so that the aspect held, it failed on the
die height (2,589.3 um against 2,548.5 from the lane and the terms), on the
columns and on the north margin (60.5 um above the lanes).

Layout
------

Both products went through the flow once, unchanged, with their outline
terms (``make lane views-lane gds-top``, then ``make PRODUCT=stirc128 ...``,
7 and 6 threads side by side). Each lane took under two minutes and each top
under two. Global routing left no edge short of tracks; the counts of edges
over the capacity held back for detailed routing are in ``runs/index.rst``
(R11 124, T18 158, R12 89, T19 16, all with free tracks). Detailed routing
ended with no violation at each level. No closure step was needed: every
check of the project and of sign-off that judges the layout passed on these
first layouts, so there was no class of failure to close.

The assertion change of commit 48fb7b8 (below) left the synthesized netlists
byte for byte as they were, so the layouts were not redone.

Sign-off
--------

Whole runs, ``signoff run signoff/NAME.toml --record``, side by side on the
layouts above. The figures of the lanes are from their runs after commit
48fb7b8 and with the extra bench (``-j 6``, both SIGNOFF PASS, 29 checks);
those of the tops from their first runs (``-j 6``), whose layouts and
figures the later changes leave as they were, and whose only failures were
the gate-level runs and, with them, the levels check (below). Mutant figures
count the lane's extra bench:

============ =============== =============== ============== ===============
figure       stirc_lane      stirc128_lane   stirc          stirc128
             (R11)           (R12)           (T18)          (T19)
============ =============== =============== ============== ===============
setup        +0.379 ns       +0.129 ns       +1.206 ns      +1.253 ns
hold         +0.077 ns       +0.085 ns       +0.070 ns      +0.100 ns
power        23.14 mW        26.87 mW        101.8 mW       116.8 mW
cell area    778,962 um2     842,747 um2     131,695 um2    131,682 um2
IR, VDD      0.026%          0.028%          0.485%         0.177%
IR, VSS      0.027%          0.025%          0.122%         0.136%
mutants      26/30, 19/20    26/30, 19/20    27/30, 16/20   27/30, 16/20
coverage     98.3% / 97.6%   98.3% / 97.6%   98.4% / 96.3%  98.4% / 96.3%
============ =============== =============== ============== ===============

The first whole runs passed every check but two. The lanes' mutant checks
failed (Mutants, below). The tops' gate-level runs failed from random starts
(seeds 1 and 3, every run of the derivative, half of the product's):
``shift_held`` fired at 5 ns, the first clock edge. A lane's reset
synchronizer can start released and miss the reset's falling edge at 0.2 ns,
so the lane's registers are reset only at that first edge, where the new
assertions were already judged on random values. Commit 48fb7b8 judges each
a cycle after it starts; the top bench from random starts in Verilator failed
with the old text (seed 1, ``burst_port_exclusive`` at 5 ns) and passes
seeds 1 to 4 with the new, and both assertions still fire on the wrong lanes.
The release run on a clean clone (runs/release.rst) repeated all four whole
runs on the same layouts, byte for byte: each ended SIGNOFF PASS, the tops'
gate-level runs 22 of 22 from every start.

Mutants
-------

The new RTL moved the draw of the lanes' mutant checks. In the first whole
runs, with the locked design bench alone, the 96-carrier lane caught 25 of 30
(85% is 26) and 19 of 20, and the derivative's lane 24 of 30 and 19 of 20. The
survivors:

=========== =========== ===========================================================
96 carriers 128 carr.   change
=========== =========== ===========================================================
1           1           ``u_mac.known_low`` never reset
4           4           ``u_control.launched`` never reset
--          11          ``u_mac.g_unit[1].u_unit.chain_im`` never reset
19          19          ``first_pending`` stuck at 0 in the solver
21          21          the inverted index test in the solver's ``half_next``
22          24          ``g <= LAST_PRODUCT`` stuck at 1 in the prefilter's valid
control 99  control 98  the inverted ``quotient_pending`` match in the solver's stall
=========== =========== ===========================================================

Four of them are the survivors of 1.1, and change no output
(``runs/mutants.rst``): 1, 19, 21, and 22, which matters only at three MACs,
where a load can run past the last product; at one and two MACs the last load
ends on it. 11 is the second unit's imaginary chain: the first position of
every covariance loads each slot of the chain from its product as it rotates
past, and the solver reads the chains only after the covariance is done, so
the value left from before a reset never reaches a port.

4 is new in the draw and can change an output. The flag ``launched`` follows
stage B's start by a cycle and keeps ``sts_idle`` low until the Viterbi unit
reports busy. Without its reset, a reset shorter than a cycle in scan mode
(where the lane's synchronizer is bypassed), taken in the one cycle after
stage B's start, leaves it set, and ``sts_idle`` rises one edge after
``smp_ready`` instead of with it. The design bench applies such resets only
at random points. The new lane bench ``tests/unit/stirc_lane_reset_tb.sv``
sweeps them over stage B's start at every cycle and fails the mutant at one
and two MACs (runs/unit_benches.rst). It is the lanes' extra sign-off bench,
which sign-off counts in whole runs and leaves out of a release.

With it, both lanes' whole runs after commit 48fb7b8 catch 26 of 30 and 19
of 20 and end SIGNOFF PASS (there the derivative's draw set 21 aside by rule,
as changing only a memory's idle pins, unused reads or scan mode, and drew
again, and the new draw was caught). A release leaves the extra bench
out, and with the design bench alone the lanes catch 25 of 30, 83.3%, one
short of the bar; sign-off says so in each whole run ("83.3% by the design's
own bench alone, which is what binds at a release"). The derivative's lane
reads 24 of 30 in a run where its 21 is not set aside, as in the first whole
run and the release run (runs/release.rst): the analysis that sets it aside
may not finish on a design this large, as sign-off warns. Three attempts were made
at the release bar:

1. each survivor analysed, and the one that a port can see (4) given a test;
   the others change no output (above);
2. the new bench made an extra bench of both lanes, which sign-off counts
   in a whole run but not at a release;
3. the mutants check run again with three times the tools' time-outs
   (``patience = 3`` in a scratch copy of the lane's configuration,
   ``--only mutants``), in case a proof of 22, which changes no output at one
   or two MACs, had run out of time: the draw and its verdicts came out the
   same.

The design bench is locked, and neither the design nor the draw is changed to
remove a mutant, so the lanes' release runs end on this one bar. The
pending list cannot turn a release's miss into a pass: a release allows
nothing open.

The tops' draws are those of 1.1 (27 of 30 and 16 of 20 in both products),
and their seven survivors are answered in ``runs/mutants.rst``.

Survivor 21 on another machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After release 1.2 the project moved to a machine of the same kind. There a
clean clone of commit 58075ea, rebuilt by ``make signoff``, gave the same
lane DEFs, but the derivative lane's whole run caught 25 of 30, not 26: its
survivor 21 was no longer set aside. The check's own logs show why. Each
survivor gets an equivalence proof and the analysis that sets it aside,
both run by ABC under a fixed CPU limit (``prlimit --cpu=20`` and
``--cpu=19``); for 21 the second, a PDR run, was cut off while still
working (frame 36 in its log), where on the earlier machine it had finished
in time (R12 and the release 1.2 run). A scratch run of the mutants check
alone with ``patience = 30`` in the lane's configuration kept the same CPU
limits and the same verdicts (25 of 30 with the lane's extra bench, 24 with
the design bench alone), so patience does not reach these proofs. The 96-carrier
lane's whole run still passes (26 of 30), with its 21 a survivor too.

The mutant inverts the index test of ``PHASE_DIAG`` in the logic of
``half_next`` alone: there ``half_next`` is ``last term ? 0 : half`` as
written and ``last term ? half : 0`` mutated, which agree whenever ``half``
is 0. ``make formal`` proves that it is: ``tests/formal/solver_half_check.sv``,
bound into the solver, asserts that ``half`` is 0 in every state of
``PHASE_DIAG`` reached after reset, and ABC's ``pdr`` proves it on a model
of the solver in which the clock gates' outputs are free inputs (so that a
gated register may load at any step), in 6 to 8 s. The same run on a copy of
the solver that sets ``half`` on the way into ``PHASE_DIAG`` ends in a
counterexample at frame 52, and the target fails unless it does (figures of
the corrected model, Undriven nets in the prover's model). With
``half`` unchanged the mutant changes no register of the solver, and so no
output of the lane.

The sign-off command's verdict on 21 thus follows the machine's speed. The
derivative lane's mutant score is on the pending list as a ``tool:`` row,
with this proof standing in, and the derivative top's level check, which
is open while the lane is, with it. A run that sets 21 aside passes both,
and sign-off then notes the rows as having nothing under them.

Survivor 21 on the present machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project then moved to a third machine of the same kind. There ``make
signoff`` on commit 2dc19c4 (the tops' reset crossings, ``reset_crossings.rst``)
rebuilt the lanes into the same DEFs as R11 and R12, and the derivative
lane's whole run set survivor 21 aside again: 26 of 30 with the lane's extra
bench (2 others proved equivalent), 19 of 20 of the control mutants, and
SIGNOFF PASS at 30 checks. Sign-off noted that nothing failed under the row
``stirc128_lane:mutants:all`` and that it should go, and the derivative
top's level check passed on that report. Both ``tool:`` rows were taken off
the pending list. The release run, on the design bench alone, still catches
25 of 30, as before.

The check's analysis is still bound by its fixed CPU limit, so a slower
machine can leave 21 a survivor again, as the previous one did; the
derivative lane's whole run would then fail on its mutant score, and
``make formal`` (``solver_half_check.sv``) stands as the proof that the
mutant changes no register.

Survivors proved to change no register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutants check was run again alone on this machine with sign-off 1.6d
(``signoff run signoff/NAME.toml --only mutants -j 5``, both lanes side by
side, 5 minutes each): the 96-carrier lane caught 26 of 30 and 19 of 20 (25
of 30 by the design bench alone), the derivative's 25 of 30 and 19 of 20 (24
by the design bench alone), with the same survivors as above and as in the
rebuild of runs/release.rst; the proofs of the check still run under
``prlimit --cpu=20`` and ``--cpu=19``, so the two ``tool:`` rows stand.
A later run of the derivative lane's check alone on the machine, with one
job (``-j 1``, 1,244 s, with only single-threaded scratch proofs beside it),
in case the proofs' CPU time grew with the load beside them, gave the same: 25 of 30 and 19 of 20, 24 by
the design bench alone, survivor 21 not set aside.

Three more survivors of each lane (1, 19, and 22 or 24) now have a proof of
their own, beside 21's, in ``make formal`` (``tests/formal/prove.sh``; each target also runs its proof on a
copy with a planted fault and fails unless that ends in a counterexample).
Figures from two or three runs of each proof on the RTL of commit b22fd28 with the
model of the next section (scratch runs of ``tests/formal/prove.sh``, ``make
ci-formal`` and ``make formal`` of commit dc17fe0; one thread each, beside
``make signoff``):

================ ================================================ ============ ===============================
target           property                                         proved in    planted fault found
================ ================================================ ============ ===============================
formal-half      the solver's ``half`` is 0 in every reachable    6 to 8 s     frame 52, 16 to 25 s
                 state of ``PHASE_DIAG`` (survivor 21)
formal-first     the solver's ``first_pending`` never decides a   365 to 409 s frame 58, 25 s
                 stall (survivor 19, both lanes)
formal-known     the MAC unit's residual registers load only      0.2 s or     frame 5, under 0.1 s
                 after the known sums have loaded since reset,    less each
                 at one MAC and (formal-known2) at two
                 (survivor 1, both lanes)
formal-load      in the lane, no prefilter load comes with a      8 to 11 s    frame 1483 (one MAC) and 911
                 product past the last, at one MAC and            each         (two), 7 to 12 s
                 (formal-load2) at two (survivors 22 and 24)
================ ================================================ ============ ===============================

``first_pending`` is read at three places in the solver's issue logic, and
only where the term is 0, the element buffer is valid and no other term of
the stall holds; the property says that it is 0 there in every state reached
after reset, with the solver's inputs and its gated clocks free. Mutant 19,
which holds it at 0, then gives every stall as written, and so leaves every
register of the solver as it is. Its planted fault keeps ``first_pending``
set while the loader refills the element buffer.

``known_low`` is read only by the residuals, which load only into
``error_now``. The property, on the sequencer with the kit's latch-based
clock gate modelled and its test enable (the lane's ``scan_en``) held at 0,
as sign-off holds it, says that ``error_now`` never loads before the gated
clock of the known sums has risen once since reset. Mutant 1, which takes
``known_low``'s reset away, changes only the value held from a reset to that
first load, so it reaches no register. The planted fault enables the
residual registers' gate from ``cov_pipe[0]`` in place of ``cov_pipe[2]``.
In a scratch run the same property with the test enable left free failed
at frame 3, as it must: in scan mode every gate passes every edge.

Mutants 22 (96 carriers) and 24 (derivative) hold the test
``g <= LAST_PRODUCT`` in ``pre_valid`` at 1. The test is read only under
``pre_pipe[2]``, so the mutant changes no register if no prefilter load comes
with a product past the last. On the sequencer alone, with its inputs free,
that is false: a new prefilter start just after the last request counts on
from the last product (a proof there was undecided after 10 minutes, the
counterexample being some 1,250 frames deep). It holds in the lane, whose
control starts the prefilter only after a burst has been received, estimated
and its covariance formed. ``tests/formal/mac_load_check.sv`` is bound into
the lane, read with its control, its reset synchronizer and the MAC unit,
the other units cut out to their port lists so that their outputs are free.
It asserts the property together with the lemmas that make it inductive:
the load counter plus ``MAC_COUNT`` for each load in flight equals the
request counter; the request counter stays within ``LAST_PRODUCT`` while the
sequencer requests, and within ``MAC_COUNT`` more while loads are in flight;
both counters step by ``MAC_COUNT`` from ``FIRST_PRODUCT``; the control is in
``PREFILTER`` exactly while the sequencer is in ``PRE_RUN``, and in
``COVARIANCE`` while the sequencer forms the covariance; and a load in
flight finds the control in ``PREFILTER``, ``WAIT_HEADER`` or at the first
samples of ``RECEIVE``. The planted fault starts the prefilter's load counter
at ``LAST_PRODUCT`` in place of ``FIRST_PRODUCT``; its counterexample, 1,483
frames deep at one MAC and 911 at two, runs a whole burst through receive,
estimate and covariance into the prefilter, which also shows that the cut
units' outputs are free in the model. The same property on the whole lane,
without the lemmas and the cut, was undecided after 15 minutes.

Not proved, and argued only in the text above:

- 11 (derivative), the second unit's imaginary chain never reset: the chain
  feeds ``cov_data``, a register of the sequencer, in every cycle, so the
  mutant does change a register there, and the argument needs the solver's
  side as well (it takes ``cov_data`` only after its start, which follows
  ``cov_done``). A scratch proof of the MAC unit's half at two MACs (a
  taint bound into each unit's imaginary chain, set by reset and cleared as
  a slot loads a first-position product, and the assertion that every
  slot is clear when ``cov_done`` rises) was undecided after 15 minutes, at
  frame 336; lemmas on the chain's order within the first position would
  be needed, and the solver's side was not written.

Undriven nets in the prover's model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first model of the lane-level property was proved in 0.1 s, and so was
its planted fault. Probes on that model (scratch properties that a state is
never reached) showed the cause: the control reached ``ESTIMATE`` but never
``COVARIANCE``, although the cut estimate unit's ``done`` could be 1. The
reader leaves an undriven net undriven, and prep, run before the model's
own passes made such nets free, took it as a constant of no value and folded
it into the logic that reads it, so that the control's next-state logic lost
the transition while the bound property still saw a free net. ``prove.sh``
now makes every undriven net free right after reading, before prep. In the
solver's models the free clock gates' outputs are such nets: the figures of
``formal-half`` and ``formal-first`` recorded before this change (2 s and a
fault at frame 59; 289 to 333 s and a fault at frame 55) came from models in
which prep had folded them (10 latches and 10 inputs more than now; the MAC
unit's models, with the latch-based gate, are the same size in both). Both
properties, and the MAC unit's two, are proved again on the corrected model,
with every planted fault found (table above). A probe of the earlier half
model had shown a gated register loading after a cycle in which its gate was
closed, so the free gates were not cut off there; the earlier proofs are
nevertheless replaced by the new ones, not relied on.

DRC with the kit's extra rules
------------------------------

The sign-off command runs the kit's extra DRC rules only on designs of up to
10,000 cells of their own, and the lanes' configurations leave them out
(``[decks] extra_rules = false``), as a release of that size does. The
tops, whose own cells are under 10,000 with the lanes as black boxes, run
them in their whole and release runs: in the rebuild of ffa9d2c on this
machine (runs/release.rst) each top ran 862 rules (the 590 of the lanes'
runs and 272 extra ones, in six scripts ``extra0`` to ``extra5``), with no
marker, and no top report on record bears the note that the extra rules
were left out, which the lanes' runs print. Earlier records and the README
had said that the extra rules were not run at the top; that was wrong.

Inside the lanes, which the tops' DRC takes as black boxes checked by the
lanes' own runs, the extra rules had been run once, on the 1.0 lane
(runs/closure.rst). On the 1.2 lanes they now ran through the sign-off
command on the layouts of the rebuild of ffa9d2c (DEFs equal to R11 and
R12), from a scratch copy of the configurations with ``extra_rules = true``
and ``patience = 8``, ``signoff run signoff/NAME.toml --only drc -j 4``,
both lanes side by side:

=============== ============ ============= ======= ============ ===============
lane            layout       rules         markers time         largest process
=============== ============ ============= ======= ============ ===============
96 carriers     R11          862 (272      0       12,458 s     3.7 GB
                             extra)                (3 h 28 min)
128 carriers    R12          862           0       13,696 s     3.9 GB
                                                   (3 h 48 min)
=============== ============ ============= ======= ============ ===============

Each run's report::

    PASS  drc          3 of 3 items passed, 12458 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
                  RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

(13696 s for the derivative's lane), with "ran 862 KLayout rules" in its
deck item and no item in any of its marker files. The longest script was
``extra4``, on one core for 3 h 20 min and 3 h 41 min, beside the top's run
below, the continuous integration run and the formal proofs.

A scratch run of the 96-carrier top with ``extra_rules = true`` and ``-j 2``
(1 h 18 min) ran the same 862 rules as its whole run and found no marker.
Density rules were not checked, since the layouts carry no fill.

Power
-----

Sign-off's power check, at the typical corner on the design benches'
workloads (the lane's bench run ``normal``, the top's ``test=workload``
with all four lanes on back-to-back bursts; each lane counts in the top with
its own run's power):

======================= ========= ========= ========= ========= =========
group (mW)              lane 1.1  lane 1.2  lane, 128 top 1.2   top, 128
======================= ========= ========= ========= ========= =========
clock tree              5.65      4.94      5.68      3.18      3.07
registers               9.77      9.89      10.76     5.47      5.48
combinational logic     4.03      4.11      6.25      0.58      0.79
memories, lanes         4.13      4.20      4.19      92.56     107.48
total                   23.58     23.14     26.87     101.79    116.81
======================= ========= ========= ========= ========= =========

A lane at two MACs draws 16% more than at one, not the 37 mW that scaling the
1.1 lane by the burst rate suggested: the bench sends 16 bursts either way,
and the gated registers and the memories work per burst, so only the clock
tree, the free-running registers and the combinational logic follow the
shorter run. The top's own logic draws 9.2 and 9.3 mW.

Carriers served
---------------

A lane serves 32 carriers when it takes a burst every 2,398 cycles (eight
timeslots of 576.9 us at 133 MHz). The derivative's lanes take one every
1,580 cycles at the top, so four lanes serve all 128 carriers, with a third of
each timeslot to spare. The 96-carrier product's lanes take one every 2,488,
within its 2,600 at one MAC, and serve 96 carriers, as the requirements size
that product.

