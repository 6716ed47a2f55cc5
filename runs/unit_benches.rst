Unit benches
============

``make unit`` builds each unit bench in the team's simulator's two-state
build against the RTL it tests and runs it. A run passes when the simulator
exits normally and the bench's last line is its pass line; anything else, a
missing build or vectors and a time-out included, is a fail. The runner was
seen to fail once on four broken copies (a bench check made too tight, a bench
that never ends, a renamed port, a generator that stops): each was reported
FAIL.

At commit a5c5628 all 16 runs pass (52 s, with the ring and lane benches
rebuilt). At commit fd36321 three runs had failed (94 s with four build
jobs), and each was settled as a fault of the bench against the interface
specification, with no change to the RTL.

================== =============== ======= =======
bench              run             fd36321 a5c5628
================== =============== ======= =======
bist_tb            default         pass    pass
dispatch_merge_tb  default         pass    pass
lane_cholesky_tb   default         pass    pass
lane_estimate_tb   default         pass    pass
lane_mac_tb        MAC_COUNT 1     pass    pass
lane_mac_tb        MAC_COUNT 2     pass    pass
lane_mac_tb        MAC_COUNT 3     pass    pass
lane_viterbi_tb    default         pass    pass
ring_regs_tb       default         fail    pass
stirc_lane_tb      normal          pass    pass
stirc_lane_tb      pressure        pass    pass
stirc_lane_tb      malformed       pass    pass
stirc_lane_tb      bist            pass    pass
stirc_lane_tb      wrong_code      fail    pass
stirc_lane_tb      bist_mid_burst  fail    pass
tap_tb             default         pass    pass
================== =============== ======= =======

ring_regs_tb
------------

The bench stopped at ring cycle 832 (``out_data 00, expected 01``). Its last
read of LOADED in the section that starts an access in the first cycle after
a core reset is still in the node when the next section asserts the core
reset. Interface (Configuration ring) gives status 0x81 when a core reset
begins during an access, and data 0x00 for a read whose status is not 0x01,
so the node was right. The bench now expects 0x00 and 0x81 for that frame and
checks 861 bytes.

stirc_lane_tb wrong_code
------------------------

The run sends burst 3 with its header code changed from 7 to 6. Interface
(Sample stream, Lane ports) says that the header beat's ``[10:8]`` carries the
code and is used by the lane, while the top inserts the table's code. The lane
follows that (it takes the code from the header beat), and all 16 words of the
burst came out as the code 6 gives. The bench had compared them with the
decisions of code 7. It now expects the decisions that the model gives for
code 6 (offset 3, header code field 6), which
``tests/unit/make_code_change.py`` writes to
``tests/cases/code_change_decisions.hex``. Every burst is bit exact.

stirc_lane_tb bist_mid_burst
----------------------------

The run switches the memories to their BIST ports while a burst is written.
Specification (Test) and Interface (Memory BIST) allow the switch only on a
drained core, with no memory access in the cycle before or after it, and the
memory's ``bist_switch_quiet`` assertion is written to catch the forbidden
case. The run now passes only when that assertion fires at the switch: it
raises the simulator's stop count, reads the count of failed assertions after
the switch (2, for the two burst memories), fails if no assertion fired or if
one fires later, then resets the lane and checks two further bursts bit exact.
The count is read through a call into Verilator, so this run needs it; the
sign-off build defines ``PORTABLE_BENCH``, which leaves the call out.

The run was seen to fail twice on purpose, each time with ``ERROR the switch
to the BIST ports in mid-burst was not flagged by an assertion``: once built
with assertions off (``--no-assert``) and once from a copy that waits instead
of switching.

Not run
-------

The benches' fault switches (``+break``, ``+inject_word``,
``+inject_survivor``) spoil their own expectations on purpose, and
``+bist_expect`` needs a faulty memory model (the BIST fault test in CI
covers that).

Now in CI
---------

``make unit`` runs 19 runs, the lane's ``stress``, ``reset`` and
``scan_reset`` among them, and is a step of ``make ci`` (about 2 minutes with
its builds). At commit bbbd8c1 all 19 passed.

Built with the team's simulator in place of Verilator, 18 of
the 19 passed and ``dispatch_merge_tb`` stopped at its first decision word
(``dec_first at word 0``). The unit benches stay on Verilator
(``tools/README.rst``).

dispatch_merge_tb races
-----------------------

That stop came from two same-edge races in the bench, and the design was
not at fault. The lane model's clocked block pops and pushes its queues by
``=``, and continuous assignments handed the queue heads to the merger and
to the bench's round-robin check, which sample them on the same edge. The
source also put a new burst up on a clock edge in three places, once after
the check with no table and twice after waits that read the sink's word
count on the edge where the sink changes it by ``=``. The dispatcher could
then take the header beat one cycle before the source counted it. A copy
with only the lane outputs registered shows this second race in the team's
simulator. Burst 40 reached lane 0 with 158 beats, was dropped, and the run
ended at the watchdog, as the earlier registered copy had.

The lane model now drives the queue heads from registers written by ``<=``.
The source and the other settings change only half a nanosecond after an
edge. The waits on the word count, the drop count and the final checks now
read those counts at that point too. Every check and count of the bench is
kept, and the bench still reads the DUT's ready, drained and decision
outputs on the edge, before the design's registers update.

The bench was run in Verilator (``make unit`` with ``UNIT_RUNS`` set to
``dispatch_merge_tb.default``), in the team's simulator, four-state (its
four-state command from ``tools/tools.mk`` with the bench and the two RTL
files), and in the team's simulator's two-state build with the options of
the ``make unit`` build.

=============================== ========================= ===============
run                             before                    after
=============================== ========================= ===============
Verilator                       pass                      pass
team's simulator, four-state    pass                      pass, seeds 0-3
team's simulator, two-state     fail, dec_first at word 0 pass
=============================== ========================= ===============

A copy of the merger that loads ``out_last`` from the arriving word in place
of the skid register failed in all three on ``dec_last``. A copy whose round
robin starts two lanes past the lane just served passed in all three, and so
did the bench before the change. Over the whole run another lane is waiting
at the end of a burst only twice, and never two lanes at once, so the
round-robin check has almost no case to judge. That check also lost lanes 2
and 3 in the team's simulator, because it indexed the waiting lanes with a
signed two-bit cast, which reads those lanes as -2 and -1 and so as outside
the mask. A phase of its own now covers the rule (dispatch_merge_tb round
robin, below).

Built by the team's simulator
-----------------------------

With that race mended, ``make unit`` builds every bench in the team's
simulator's two-state build with the options that Verilator was given, and
no bench is left on Verilator. The earlier sections record Verilator builds,
apart from the runs named as the team's simulator's. All 20 runs pass. The
check was ``make unit`` with three build jobs, run once as usual and once
with an empty home folder, as in CI, and both gave the same logs.

================================= ======== ===============
build                             passed   make unit, s
================================= ======== ===============
Verilator                         20 of 20 143
team's simulator                  20 of 20 15 to 23
team's simulator, empty home      20 of 20 21
================================= ======== ===============

The benches' random stalls come from ``$urandom``, whose sequence belongs to
each simulator, so latencies and counts differ by a few cycles between the
two builds. ``dispatch_merge_tb`` spreads its bursts over the lanes as 14,
12, 10 and 7 here, against 14, 11, 11 and 7 in Verilator, and every check
holds in both. The ``bist_mid_burst`` run's calls for the error limit and
the count of failed assertions work in this build too, and it counts the two
assertions that it expects.

That run failed once, when ``make unit`` rebuilt the lane bench over its
earlier build after a change to ``unit.mk``. It stopped at the first
switch assertion, as a run with the error limit never raised would. The
simulator's build had written the bench's C++ calls afresh but linked the
object of the earlier build, whose numbering of the calls no longer matched,
so the call that raises the limit did nothing while the build still
succeeded. Six rebuilds in a row into one folder kept the stale object three
times, and each of those failed the run. All 48 builds into empty folders
linked the right object and passed. This is a fault of the simulator's
build, and Verilator passes the run. The bench and the design are not at
fault, so the runner now empties each build folder before it builds, and
four ``make unit`` runs in a row, each rebuilding every bench over the
last, then passed 20 of 20 (``tools/README.rst`` has the details).

The runner still fails a bench that fails. ``dispatch_merge_tb`` run with
``+break`` stopped at ``burst 002c052c: wrong data`` and was reported FAIL.
So were a copy of ``tap_tb`` that prints a line after its pass line and a
copy of ``bist_tb`` that does not compile, and so was every build with no
simulator command set. Each time ``make unit`` exited with an error.

dispatch_merge_tb round robin
-----------------------------

Interface (Decision stream) gives the rule: after a burst of lane ``i`` the
merger takes the next burst from the first of lanes ``i+1``, ``i+2``, ``i+3``
and ``i`` that has one. The bench now has a last phase for it. Its lane
models can hold a finished burst until the bench releases it, and its sink
can hold ``dec_ready`` low. For every lane and every set of two or more
lanes, the phase serves that lane alone and then releases the set to the idle
merger at once. For every lane and every set of two or three other lanes, it
also stalls a burst of that lane on the decision stream and releases the set
behind it.

A reference of the rule in the bench watches the merger's lane ports. After
each burst it takes the lanes that offer a first word on the edge that takes
the last word, or if there are none, on the first later edge on which any
lane offers one, and it names the next lane. The lane number in each header
leaving on the decision stream is compared with that name, burst by burst.
The first difference is reported with the lane that left, the lane served
before it and the lanes that waited. The run prints the decisions judged by
the number of lanes waiting, and it fails with fewer than 50, 20 and 4
decisions with two, three and four lanes waiting, or with any of the 44
cases (lane served and set of two or more waiting lanes) not judged.

=========================== ===== ===== ===== ===== ========
decisions judged            1     2     3     4     cases
=========================== ===== ===== ===== ===== ========
before the phase            41    0     0     0     0 of 44
whole run                   162   61    25    5     44 of 44
=========================== ===== ===== ===== ===== ========

The counts are the same in the two-state build and four-state with seeds 0
to 3, and the run takes 0.3 s in place of 0.1 s. Three copies of the merger
were each built with the options of the ``make unit`` build and run four-state
too. Each failed in both at its first judged decision with two lanes waiting,
``burst 44 out from lane 0, but after lane 0 with lanes 0 1 waiting lane 1 is
next``, and the bench before the change passed all three.

====================================== ========== ========== ============
merger                                 two-state  four-state bench before
====================================== ========== ========== ============
as designed                            pass       pass       pass
starts two lanes past the lane served  fail       fail, 67   pass
starts at the lane served              fail       fail, 29   pass
lowest lane first                      fail       fail, 29   pass
====================================== ========== ========== ============

The four-state figure is the number of bursts that left out of order. A
merger that starts at the lane served differs only when that lane offers a
new burst together with others to an idle merger, because at the end of a
burst the merger leaves the lane that sent it out of the choice. The 29 such
decisions of the phase are what catch it.

Stage A sequencing checks
-------------------------

The lane's stage A now starts each unit on its predecessor's done and takes
the next burst's header once the prefilter has requested its last
burst-memory read, which the MAC array flags on ``pre_issued``.
``lane_mac_tb`` connects that output and fails a prefilter run unless
``pre_issued`` is high for exactly one cycle, the cycle before the run's last
``rd_en`` (a read is requested one cycle ahead of its ``rd_en``), and before
``pre_done``. It also fails on ``pre_issued`` outside a prefilter run,
covariance runs included, and unless all 54 prefilter runs were judged.

Three copies of the MAC array were built and run as ``make unit`` does, each
at MAC counts 1, 2 and 3. Every one of the nine runs ended in ``BENCH FAIL``,
and the real RTL passes at all three counts.

========================================= ======================================================
``pre_issued`` in the copy                first error
========================================= ======================================================
one cycle early                           ``pre_issued high for 1 cycles, last at cycle 943,
                                          last read at 945`` (MAC count 2), 54 errors
one cycle late (registered)               ``last at cycle 945, last read at 945`` (MAC count 2),
                                          54 errors
without its ``state == PRE_RUN`` term     ``pre_issued high for 8 cycles``, then
                                          ``pre_issued during the covariance``
========================================= ======================================================

The two assertions added with this sequencing were each seen to fire on a
copy of the lane RTL. The lane bench was built by Verilator with the kit's
memory models, the clock gate model, ``PORTABLE_BENCH`` and the lane's design
files, once with ``STIRC_MAC_COUNT`` set to 2 and once without it (one MAC),
and run with ``+run=normal``.

``shift_held`` was tested with a solver whose ``weights_ready`` is also true
in ``PHASE_SUM``, so the prefilter starts before the scale settles.
``burst_port_exclusive`` was tested with a MAC array whose ``pre_issued``
comes two cycles early, so the sequencer takes the next header two cycles
before the prefilter's last read request.

================================ ========= ===============================================================
copy                             MAC count result of ``+run=normal``
================================ ========= ===============================================================
unchanged                        1         pass, 2,484 cycles a burst, latency 2,829
unchanged                        2         pass, 1,576 cycles a burst, latency 1,921
``weights_ready`` in PHASE_SUM   1, 2      ``Assertion failed in stirc_lane_tb.dut.u_mac.shift_held``
header two cycles early          1, 2      ``Assertion failed in stirc_lane_tb.dut.burst_port_exclusive``
header one cycle early           1, 2      pass, 2,483 and 1,575 cycles a burst
================================ ========= ===============================================================

Each failing run stopped at the first failed assertion with exit status 1.
A header taken only one cycle early does not collide, because the header beat
writes nothing and the first sample is written two cycles after the header is
taken, by which time the last read has been issued. That copy was run with
``+run=normal`` only, and none of the copies was run with the lane bench's
other runs.

With the check added, ``make unit`` passes 20 of 20 runs (22 s with three
build jobs).

Lane short-reset bench
----------------------

``tests/unit/stirc_lane_reset_tb.sv`` (``stirc_lane_reset_tb``) holds the
lane in scan mode with shift off (``scan_mode`` high, ``scan_en`` low), where
the lane runs functionally and ``rst_n`` bypasses its synchronizer. It pulses
``rst_n`` low for less than one clock cycle, with no clock edge inside the
pulse, at every cycle of a window around the start of stage B, and the lane
bench has no such run.

The reference is the handover edge, after which ``smp_ready`` rises at the end
of stage A. An undisturbed burst (vector 5) fixes that edge at 2,327 edges
after its last beat at one MAC and 1,419 at two. Each pass then sends a burst
to be checked and vector 5 again, and cuts vector 5 in the cycle after the
edge ``handover + offset``, for offsets -4 to 19. Stage B starts
(``vit_start`` high) at offset 7 at both MAC counts, so the window covers the
prefilter's last cycles, the handover to the Viterbi unit and the first steps
of its forward pass. Every pass checks the following:

- the edges up to the handover fall where the undisturbed burst put them;
- ``smp_ready``, ``sts_idle`` and ``dec_valid`` are low at once after the
  reset is asserted, just before it is released, and between the release and
  the next edge;
- ``smp_ready`` and ``sts_idle`` are both high on the first edge after the
  release, with ``dec_valid`` low;
- the header waiting at the pins is taken in that first ready cycle;
- the next burst comes out bit exact against ``tests/cases/decisions.hex``,
  under random decision back-pressure, with every stalled word held.

Throughout the run ``sts_idle`` must be low while the lane holds a burst,
from the second cycle after its header is taken until its last word is
taken, because the output is registered. No word may come out of a cut
burst, and ``sts_drop`` must never pulse. The run ``+pulse=narrow`` asserts the reset at 30% of the cycle and releases it at
60%. ``+pulse=wide`` asserts it 0.2 ns after the edge and releases it 0.1 ns
before the next one. Both runs have 24 resets and 26 bursts, and a watchdog
stops a run at 300,000 cycles.

Interface (Clocks and resets) states that scan mode bypasses the
synchronizer but gives no edge count for the release. The bench takes the
rule of the lane bench's scan reset run, which is that the first edge after
the release loads both outputs high.

The bench was built by Verilator (``--binary --timing``) with the kit's
memory models, the clock gate model and the lane's design files, once with
``STIRC_MAC_COUNT`` set to 2 and once without it (one MAC), and run from the
project root with ``+period_ns=7.518``. A copy of the RTL was then built in
which ``launched`` in ``lane_control`` has lost its reset and loads
``vit_start`` in a clocked block without reset. A reset in the cycle after
stage B's start leaves that copy's ``launched`` high, so ``sts_idle`` rises
one edge late. Every run of the copy failed at offset 8 alone, with
``ERROR offset 8: first clk edge after reset release gives smp_ready 1
sts_idle 0, expected 1 1``. All eight runs of the lane bench pass on the same
copy at one MAC.

========================== ========= ================= =============== ============
RTL                        MAC count ``+pulse=narrow`` ``+pulse=wide`` cycles a run
========================== ========= ================= =============== ============
as designed                1         pass, 0.52 s      pass, 0.38 s    125,447
as designed                2         pass, 0.24 s      pass, 0.29 s    80,041
``launched`` without reset 1         fail, 1 error     fail, 1 error   125,447
``launched`` without reset 2         fail, 1 error     fail, 1 error   80,041
========================== ========= ================= =============== ============

The two runs take under 1 s together at one MAC, against the 40 s that
sign-off allows. Two further copies showed that the other checks fail. A
copy whose ``sts_idle`` ignores the Viterbi unit's idle flag failed both runs
at cycle 2,499 (``sts_idle 1 while the lane holds 1 bursts``). A copy of the
bench that expects the decisions of the next vector failed both runs at the
first word of the undisturbed burst. The bench also passes both runs in the
simulator's two-state build at one MAC.

Reset crossings at the top
--------------------------

``ring_reset_tb`` and ``tap_bist_tb`` test the resets of the ring and core
domains against the flops that the other domain reads, and ``tap_tb`` takes
the core reset through its synchronizer. Their cases, the failures on the
RTL before the mend and the one changed stimulus of ``tap_tb`` are in
``reset_crossings.rst``. ``make unit`` on commit 9cf2b61: 25 runs, all
passed, in under 15 s of simulation.

BIST status with TCK stopped
----------------------------

``tap_bist_tb`` also runs two BIST runs in a row with TCK stopped at 0 from
the start of the second until after it ends, one failing after one passing
and the reverse, and reads BIST_STATUS when TCK runs again. The cases and
their failures on the RTL before the mend are in ``bist_status.rst``.
``make unit`` on commit b96de03: 25 runs, all passed.
