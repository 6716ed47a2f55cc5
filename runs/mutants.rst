Lane mutants
============

The lane's mutant score was 24 of 30 against the 26 needed, and 23 of 30 by
its design bench alone, which is what counts at a release. The design bench
was the top's bench, which reaches the lane only through the top's
dispatcher, reset synchronizer and register ring. The lane's own bench
(``tests/unit/stirc_lane_tb.sv``) drives the lane's pins directly and stood as
an extra bench. It is now the lane's design bench, with four more runs, and
the extra bench is gone. The RTL is unchanged.

Each run below is ``signoff run signoff/stirc_lane.toml --only
design,bench,coverage,mutants -j 6``.

===================== ============================= ============================
                      before (9a976f5)              after (11423cf)
===================== ============================= ============================
design bench          top bench through u_lane0,    lane bench, 8 runs
                      11 runs
extra bench           lane bench, 4 runs            none
mutants, all          24 of 30 (23 by the design    26 of 30
                      bench alone)
mutants, control      19 of 20                      19 of 20
survivors             1, 3, 5, 12, 17, 18           1, 3, 17, 18
                      (13 without the extra bench)
coverage, lines       98.3%                         98.27%
coverage, branches    97.6%                         97.59%
bench check           36 s                          22 s
mutants check         255 s                         204 s
===================== ============================= ============================

The lines of the last run, with its two mutant items from ``report.json``::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        11 of 11 items passed, 22 s
    PASS  coverage     3 of 3 items passed, 23 s
    FAIL  mutants      2 of 3 items passed, 204 s
            fail pending/*: nothing fails under the pending row stirc_lane:mutants: remove the row
    mutants all      86.667 % (at least 85), 26 of 30 caught
    mutants control  95 % (at least 70), 19 of 20 caught

Runs of the lane bench
----------------------

============== ==============================================================
run            what it adds
============== ==============================================================
normal         16 bursts back to back, throughput and latency figures
pressure       the same under random and long decision back-pressure
malformed      short, long, empty and unterminated bursts, drop count
bist           March C-, then one read against the wrong background
wrong_code     burst 3 with another code in its header
stress         the 45 stress vectors with their diagonal loading
reset          five resets in traffic, released through the synchronizer
scan_reset     the same in scan mode, each reset shorter than a cycle
============== ==============================================================

Every run checks that ``smp_ready`` and ``sts_idle`` rise together on the
third edge after the first release (the first in scan mode). The reset runs
cut samples going in, decisions held with ``dec_ready`` low, both stages at
work and the handover from stage A to stage B. At each assertion
``smp_ready`` and ``dec_valid`` must be low at once and stay low, after the
release they must rise on the expected edge, and a header waiting at the pins
must go in on the first ready cycle. Every later burst must be bit exact. All
eight runs take 1.4 s of simulation together.

How the three were caught
-------------------------

- 13, the reset synchronizer's first stage stuck at 1: the lane leaves reset
  one edge early, which the release check of every run sees. The top's bench
  cannot, because the lanes' ``smp_ready`` is hidden behind the table-valid
  bit.
- 5, ``u_control.launched`` never reset: ``launched`` is high for one cycle
  after stage A hands a burst over, and it keeps ``sts_idle`` low. The lane's
  reset lasts at least two edges through the synchronizer, so the lost reset
  shows only in scan mode, where the pin reaches the flops directly. The
  scan_reset run asserts and releases the reset within that cycle and expects
  ``sts_idle`` high on the next edge, which the mutant holds low.
- 12, ``u_bist.mem_bist_wen`` stuck at 1: every BIST read then also writes
  the background, and the memory model returns the written word, so a read
  against the wrong background sets no flag. The bist run expects all four
  flags from such a read, then none from a read of the same word against the
  right background.

Survivors
---------

- 1, ``product_im`` of the MAC unit never reset: its operands are reset, and
  the covariance chain and accumulator that take it load only on enables that
  are reset low. Even a reset shorter than a cycle in scan mode leaves those
  enables low at the next edge, where ``product_im`` reloads from zeroed
  operands, so no port can see it.
- 3, ``g <= LAST_PRODUCT`` stuck at 1: at ``MAC_COUNT`` 1 the load counter
  never passes the last product while a load is valid.
- 17, ``first_pending`` stuck at 0: the solver's order of operations does not
  depend on the data, so every burst takes the same path through it, and on
  that path the term never decides a stall. No run changes with it, the 45
  stress vectors included.
- 18, the inverted index test in the solver's ``half_next``: both branches
  give the same value, because ``half`` is 0 in the only phase that reads it.
  An earlier whole run had set it aside; these runs keep it as a survivor.

Control survivor 102 (the inverted ``quotient_pending`` match in the solver's
stall) survives in both runs.

Failed and unchecked
--------------------

The first run with the lane bench failed the design check on two calls out of
SystemVerilog (``$c32`` and ``$c``), which the unit run bist_mid_burst uses to
read the simulator's count of failed assertions. The bench's sign-off build
now defines ``PORTABLE_BENCH``, which leaves them out, and the design check
passes (14 of 14). The mutants check still fails on the pending row of the
lane's mutant score, which has to be removed now that the score is met.

The lane's figures now come from its own bench: ``bench_burst_cycles`` 2,508
(the longest header interval of one lane, against 2,512 from the top's
workload) and ``bench_latency_cycles`` 2,846 (against 2,850). The lane bench
has no TAP, so ``bench_bist_cycles``, ``bench_bist_hold_cycles`` and
``bench_header_gap_cycles`` no longer come from the lane's run. The record
check was not run.

``signoff run signoff/stirc_lane.toml --only gatesim -j 6`` passed the eight
runs on the synthesized and the final netlists (16 of 16, 94 s). The whole
lane sign-off was not run again, and the top's bench and sign-off are
unchanged.

Release 1.1
-----------

The clock gates of release 1.1 changed the lane's RTL, so the draw moved
with the new text. The lane's whole sign-off of R10 (``signoff run
signoff/stirc_lane.toml --record -j 8``, layout of fc928b4) catches 26 of 30
and 19 of 20 with the locked design bench, as in 1.0, with coverage of
98.30% of lines and 97.57% of branches::

    PASS  mutants      2 of 2 items passed, 810 s

Four of the five survivors are those of 1.0 under new numbers: 19 is 17
(``first_pending`` stuck at 0), 21 is 18 (the inverted index test in
``half_next``), 22 is 3 (``g <= LAST_PRODUCT`` stuck at 1), and control 99
is 102 (the inverted ``quotient_pending`` match). The fifth is new:

- 1, ``u_mac.known_low`` never reset: the known sums now load only during
  the covariance, behind their gate, and are read only by the residuals,
  one cycle after ``cov_pipe[1]``. Every covariance begins with COV_LEAD,
  whose first cycle loads them from the new signs, so the value left from
  before a reset, even one shorter than a cycle in scan mode, is replaced
  before any residual reads it. No port can see it.

The two mutants proved to change no output (23 and control 97) are replaced
in the draw as the check allows.

The top's draw of release 1.1 (T17, ``signoff run signoff/stirc.toml --record
-j 10``) catches 27 of 30 and 16 of 20, against 28 and 17 in 1.0, and meets
both bars. Its survivors lie in the lanes' RTL, which the top's bench reaches
through the dispatcher:

============ ================================================================
mutant       change
============ ================================================================
7            the divider's remainder select, one bit of ``coefficients``
             stuck at 1 (``u_lane1``)
14           the clock inverted at the clock pin of the solver's weight 3
             gate (``u_lane1``)
29           one bit of ``bit_length``'s result inverted (``u_lane1``)
control 92   ``tag.op == OP_QUOTIENT`` stuck at 0 in weight 4's write
             (``u_lane2``)
control 102  ``!element_valid`` stuck at 0 in ``element_fill`` (``u_lane3``)
control 105  ``tag.op == OP_QUOTIENT`` stuck at 0 in weight 3's write
             (``u_lane2``)
control 106  the lane's ``scan_mode`` stuck at 1 in its reset bypass
             (``u_lane0``)
============ ================================================================

The design benches are locked, so the seven are answered in the unit
benches. Each mutant was applied by hand, in the same expression, to a copy of
the RTL as it stands after the lane change that added ``weights_ready``
(536f3e7). The unit benches and the nine runs of the lane bench were built on
that copy as ``tests/unit/unit.mk`` builds them. Four of the mutants change an
output of their unit and now fail a unit bench, and three change no output.

============ ============================== ==================================
mutant       what changes                   answer
============ ============================== ==================================
7            the solver's ``whitened``      solver bench, new drain check,
             during a solve                 174 of 218 solves fail
14           the solver's ``weights``,      solver bench, new low-phase
             half a cycle early             check, 1,225 errors
29           ``shift`` and ``whitened``     solver bench as it was, 5 of 218
             for a peak below 64            solves fail
control 92   nothing                        weight 4 never takes a quotient
control 102  nothing                        the element buffer is full
                                            whenever the term could act
control 105  nothing                        weight 3 never takes a quotient
control 106  the lane's reset release,      new ``rst_sync_tb``, 8 errors,
             two edges early                and 8 of the lane bench's 9 runs
============ ============================== ==================================

The first failing line of each::

    7    case 0 at 2869117: reciprocals and divider 06000060000600006000200040000 at the drain, expected 06000060000600006000000040000
    14   case 3 at 10458538: w[3] changed in the low phase
    29   case 0 at done: mismatch
           shift got -7 want -8
    106  ERROR power-up reset, released: rst_n_out 1, expected 0 at 32072

- 7, one bit of ``coefficients`` stuck at 1 in the divider's remainder
  select: the top bit of the remainder is set in every cycle in which the
  divider is active with no division under way. A division loads its
  remainder at its start, so every reciprocal is right. The remainder lies in
  bits 33 to 19 of the coefficient register, though, which drives
  ``whitened`` until the scale overwrites it. The Viterbi unit loads
  ``whitened`` only at its start, after the scale, so no port of the lane sees
  the mutant. The solver bench now reads the register as ``weights_ready``
  rises: bits 113 to 0 must hold reciprocals 0 to 3 and what the division of
  D[7] leaves (count 0, the mantissa, and 2^29 modulo the mantissa). The
  vector generator derives them from the model's D. The mutant fails in every
  solve whose last remainder is below 2^14.
- 14, the clock inverted at the weight 3 gate: the gate's latch then samples
  the enable while the clock is high, and weight 3 loads at the falling edge
  the value that it would load at the next rising edge. Inside the solver,
  every read of weight 3 in the cycle of its write takes the bypass
  (``lower_value`` or the accumulator), and weight 3 is written only before
  the drain, while the prefilter reads the weights only once
  ``weights_ready`` is high. No port of the lane sees it in a two-state
  simulation, but the solver's ``weights`` port changes half a cycle early.
  The solver bench now samples every output 1 ns after each rising and each
  falling edge, and both samples of a cycle must agree. The mutant changes
  ``w[3]`` in the low phase from case 3 on (cases 0 to 2 have zero weights).
  In silicon it would also make every path into weight 3 a half-cycle path.
- 29, one bit of ``bit_length``'s result inverted: the bit is inverted at the
  multiplexer for bit 5 of the magnitude, so ``magnitude_bits`` is wrong only
  for magnitudes below 32 (0 gives 4 and 4 gives 0). The peak's length can
  then change only for a peak below 64, and the shift with it. The solver
  bench catches it as it was. The three all-zero cases give a shift of -7
  instead of -8, and two of the cases with tiny channels (47 and 50) give a
  wrong shift and whitened channel.
- 92 and 105, the quotient term of ``writes_weight`` stuck at 0 in the write
  of weight 4 and of weight 3: a quotient carries ``last`` only in row 7, and
  its destination is its row, so the only quotient that writes a weight
  writes weight 7. The tags pass unchanged from the issue through ``tag1``
  and ``tag2`` to ``tag3``, or are cleared, so the removed term is 0 for
  weights 3 and 4 in every reachable state, and their write enables and
  selects never change. The proof of the mutants check would have had to reach
  the issue logic three registers back. A probe in a copy of the RTL saw 347
  quotients with ``last`` over the solver bench and the nine lane runs, all
  to weight 7, and both mutants pass every unit and lane run.
- 102, ``!element_valid`` stuck at 0 in ``element_fill``: the term decides a
  fill only while the loader is in LOAD_CHANNEL with ``load_row`` above 0 and
  the element buffer empty. The loader enters LOAD_CHANNEL with element
  (7, 7) in the buffer and ``load_row`` at 0. ``initial_write`` moves it to
  row 1 in the cycle after the first diagonal operation of column 7 issues,
  and that operation takes the element from ``tag2`` one cycle later, when
  ``load_row`` is already 1, so the take and the next fill coincide. Every
  later take is a fill in the same cycle, until row 7 sends the loader idle.
  A start clears the loader, the phase and the tags together, so the order is
  the same after any start. The probe found the mutant's ``element_fill``
  equal to the RTL's in every cycle of the same runs (7 channel fills a
  solve), and the mutant passes every unit and lane run.
- 106, the lane's ``scan_mode`` stuck at 1 in its reset bypass: the lane's
  logic takes ``rst_n`` straight from its pin and leaves reset as the pin
  rises, instead of on the second rising edge after it. In the top, lane 0's
  pin comes from the top's own synchronizer, so that lane leaves reset two
  edges before the others, which the top's bench cannot see behind the
  table-valid bit. The lane bench sees it, because every run except
  scan_reset expects ``smp_ready`` low on the first two edges after the
  release. The new unit bench ``tests/unit/rst_sync_tb.sv`` checks the
  synchronizer alone. In functional mode the output must fall with the pin,
  stay low on the first rising edge after the release and rise on the second,
  for a power-up reset, a reset of several cycles, one shorter than a cycle
  and one held across the change from scan mode. In scan mode it must follow
  the pin with no edge in between. The pin is changed 1 ns after a falling
  edge and judged 1 ns later, and the output again 1 ns after each rising
  edge, so a two-state simulation sees the early release. The mutant fails at
  each of the four functional releases.

The solver bench also connects ``weights_ready``. It must be high after
reset and low from the edge that takes ``start``. At its rise the weights must
equal the model's final weights, and from then until the next start it must
stay high with the weights unchanged, with ``done`` never ahead of it. Three
bad copies of the solver failed this check: ``weights_ready`` also high in
PHASE_SUM (not yet final at the rise, from case 3 on), low in PHASE_IDLE (low
after reset and after every solve), and tied high (high after the start).
``rst_sync_tb`` also fails a synchronizer with one stage, one with
``scan_mode`` stuck at 0 and one whose second stage is not reset.

``make unit`` passes 21 of 21 with the new bench. The top's draw counts only
the top's bench, so its score stays at 27 of 30 and 16 of 20, and the mutants
check was not run again.

Release 1.2
-----------

The stage A change of release 1.2 moved the lanes' draws (the lane's whole
runs R11 and R12, ``signoff run signoff/NAME.toml --record -j 6``). With the
locked design bench alone both lanes catch 25 of 30 and 19 of 20. In the
96-carrier lane the survivors are 1, 19, 21 and 22, four of 1.1's that change
no output, and a new one, 4, ``u_control.launched`` never reset. In the
derivative's they are 1, 19, 24 (22's change), 11 (the second unit's
imaginary chain never reset, which changes no output either) and 4; its 21
was set aside by rule and drawn again. Mutant 4 changes an output when a
reset shorter than a cycle in scan mode comes in the one cycle after stage B
starts. The lane's new
short-reset bench (``tests/unit/stirc_lane_reset_tb.sv``), an extra bench of
both lanes' sign-off, catches it, so both whole runs catch 26 of 30 and pass;
a release leaves the extra bench out and binds the design bench's 25. The
analysis of each survivor and the three attempts at the release bar are in
``runs/derivative.rst`` (Mutants). Survivors 1, 19, 21 and 22 (24 in the
derivative) of both lanes have formal proofs that they change no register
(``make formal``, ``runs/derivative.rst``, Survivors proved to change no
register); the derivative's 11 rests on the analysis alone. The tops' draws are those of 1.1, 27 of 30
and 16 of 20 in both products, with the seven survivors above.
