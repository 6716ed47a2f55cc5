BIST status with TCK stopped
============================

BIST_STATUS could read the previous run's result, in the tops of both
products. A failing run then read as passed, and a passing one as failed.
The lanes were not touched.

Fault
-----

IEEE 1149.1 lets TCK stop at 0 for any time with the test logic keeping its
state, and Interface (Memory BIST) has the status hold done, passed and the
fail flags until the next start or core reset. The TAP took done through a
two-flop synchronizer on TCK and copied the flags into ``flags_q`` only while
the synchronized done was 0, holding the copy from the edge that saw done.
The synchronized done could only fall through TCK edges. With TCK stopped at
0 in Run-Test/Idle from the edge that leaves Update-DR (the start pulse)
until after the run, it stayed at 1 from the previous run through the whole
of the new one, so ``flags_q`` never took the new run's flags and the
capture showed the old ones. The fault came with commit c627b16
(``reset_crossings.rst``), whose crossing reason for the flags said the
opposite; before it the TAP captured the flags directly.

The other places where one domain waits on a change in another were gone
through for the same cause. The ring node and the configuration registers
hand requests and answers over by toggles, which each side compares as
levels, so a stopped ring clock finds the change when it runs again. The
core reset clears the ring node's synchronizers and the TAP's done
asynchronously. The start pulse stays high for as long as TCK is stopped
after it, and the core clock does not stop. No other case was found.

Mend
----

Commit 4f65510 adds ``rtl/top/sync_bit_clear.sv``, a two-flop synchronizer
with a clear from the receiving domain, and uses it for the TAP's done. It
repeats the two stages of ``sync_bit`` rather than building on it, because
``sync_bit`` serves the lanes too, whose signed-off layouts a change to it
would reopen, and the clear has to reach both stages inside it. The
start pulse ``start_q`` clears both stages at the first TCK edge that sees it
high, so done is sampled again only from the second TCK edge after the
pulse rose. The core clears done and the flags a few ``clk`` cycles after
the pulse rises, well inside one period of the 10 MHz TCK, and a stopped TCK
only lengthens that interval. The crossing entries in
``signoff/top_common.toml`` give ``u_bist.done`` a synchroniser entry of its
own with ``u_tap.start_q`` under ``gated_by``, name it there for the core
reset's entry as well, and state the flags' reason for a TCK that runs or
not. Without the second ``gated_by``, sign-off's crossings check failed 18
of 19 items on the new top:

::

    fail reset/u_rst_core.stage2: in mode bist, u_rst_core.stage2 to u_tap.u_done_sync.stage1:
    logic between stage 1 (u_tap.u_done_sync.stage1) and u_tap.u_done_sync.stage2 takes
    u_tap.start_q (a clear or an enable goes under gated_by)

Unit bench
----------

Commit fcf4727 adds to ``tap_bist_tb`` two runs from both resets, in which
TCK stops at 0 in Run-Test/Idle 0, 1 or 2 periods after the edge that
leaves Update-DR and runs again 40 us (once 150 us) after that edge: a
failing run (memories 0, 5, 10 and 15, fail 0x8421) after a passing one,
and a passing run after a failing one (0x1248). TCK is gated only while its
free-running source is low, so that it keeps its phase. Before the read, the
bench checks that the controller itself ended the run as the case expects.

On the previous TAP (commit 153f58f) the bench fails with 3 errors, one for
each case stopped at once; the cases stopped one or two periods later pass
there, because TCK has already seen done fall:

::

    fail 0000 then 8421, TCK stopped 0 periods after the start until 40000 ns after it,
      second run: 00030000, expected 00028421
    fail 1248 then 0000, TCK stopped 0 periods after the start until 40000 ns after it,
      second run: 00021248, expected 00030000
    fail 0000 then 8421, TCK stopped 0 periods after the start until 150000 ns after it,
      second run: 00030000, expected 00028421

On the present RTL every case passes; ``make unit`` passes 25 of 25 runs.
The run-1 read and the controller check pass on both RTLs; they were seen
to fail once with the bench's memory fault model left at zero.

Layout
------

The tops were laid out again from the same scripts around the same lanes
(T24, 96 carriers; T25, the derivative). In T25 placement left one register
flop (``u_regs.diag_value[2]``) 114 um from every other flop, between two
large clusters, and the scan stitch gave it a chain segment of its own: a
chain of 493 flops against 519, 5.0% short, outside the rule that every
chain is within 5% of the longest. No project check judged the top's whole
chains, so the fault was seen only in the test definitions' lengths.
Commit c121b18 lets a cluster smaller than half a segment join the cluster
of its nearest flop, and commit 7df3cb7 makes ``check-chains-top`` judge
whole chains (none over 600 flops, each within 5% of the longest) and hops
between top flops outside lockup latches (150 um at most). On a copy of the
lane's chain list with one chain cut by 30 flops it fails (471 against 508,
92.7%). T24 came out the same with and without the stitch change.

===================== ========= ========= ========= =========
figure                T22       T24       T23       T25
===================== ========= ========= ========= =========
synthesized cells     5,137     5,139     5,137     5,139
placed cells          7,979     8,006     8,044     8,047
cell area (um2)       132,273   132,740   134,081   133,752
wire length (um)      928,741   909,139   924,231   918,398
setup slack (ns)      +1.326    +0.930    +1.298    +0.808
hold slack (ns)       +0.088    +0.108    +0.091    +0.104
global-route overflow 17        4         6         7
top chains (flops)    503-507   501-508   514-519   511-517
lockup latches        59        59        59        61
===================== ========= ========= ========= =========

The figures are from sign-off's size, placement, routing, power, slack and
record checks on T24 and T25. The worst setup paths are a lane's scan output
into its lockup latch, a half-cycle path (T24), and ``dec_ready`` into
``u_merge.out_first`` (T25); the mend touches neither. The derivative's two
more lockup latches add 24 excepted and 10 timed endpoints.

Sign-off
--------

``make signoff`` on commit a9b6e44 (T24 and T25, the pending list empty) took
79 minutes and ended ``stirc: 12 passed, 1 failed`` and ``stirc128: 12
passed, 1 failed``; the failed step of each is the lane's release run, on the
mutant bar of the design bench alone, as in every run since release 1.2:

================ ============== ============== ================================================
level            whole run      release        figures
================ ============== ============== ================================================
stirc_lane       SIGNOFF PASS   SIGNOFF FAIL   R11 again; mutants 26 of 30 whole, 25 at the
                 (30 checks)    (mutants)      release
stirc            SIGNOFF PASS   SIGNOFF PASS   setup +0.930 ns, hold +0.108 ns, 101.6 mW,
                 (31 checks)    (31 checks)    IR 0.281% VDD, 0.128% VSS; mutants 27 of 30
                                               and 16 of 20; coverage 98.46% and 96.33%
stirc128_lane    SIGNOFF PASS   SIGNOFF FAIL   R12 again; mutants 26 of 30 whole (survivor
                 (30 checks)    (mutants)      21 set aside), 25 at the release
stirc128         SIGNOFF PASS   SIGNOFF PASS   setup +0.808 ns, hold +0.104 ns, 116.9 mW,
                 (31 checks)    (31 checks)    IR 0.160% VDD, 0.134% VSS; levels passed
================ ============== ============== ================================================

::

    PASS  crossings    19 of 19 items passed
            note: listed with a reason, and not verified: other/u_rst_core.stage2, other/jtag_trst_n, other/rst_n
    SIGNOFF PASS stirc: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS stirc128: 31 passed; not applicable: frozen, rebuilt, faults

The project's own checks in the same run all passed:

================================== ========================== ==========================
check                              96 carriers (T24, F11)     128 carriers (T25, F12)
================================== ========================== ==========================
flat setup, slow                   +0.275 ns (inside a lane)  +0.050 ns (inside a lane)
flat hold, fast                    +0.037 ns (``smp_data[3]`` +0.081 ns (a lane's BIST
                                   into the dispatcher)       write enable)
insertion, slow and fast           3.545 and 1.502 ns         3.501 and 1.483 ns
skew over the block, slow and fast 0.338 and 0.161 ns         0.286 and 0.139 ns
hold cells, top                    254, 2.63% of cell area    188, 1.98% of cell area
top chains                         48 of 501 to 508 flops,    48 of 511 to 517 flops,
                                   1,081 top flops, longest   1,081 top flops, longest
                                   hop 137.9 um, 0 faults     hop 121.5 um, 0 faults
scan shift, routed netlists        48 chains, 501 to 508      48 chains, 511 to 517
BIST through the TAP, routed       3,006 cycles, planted      3,006 cycles, planted
                                   fault flagged exactly      fault flagged exactly
known outputs after reset          RTL and netlists pass      RTL and netlists pass
strict antenna run, merged top     0 markers over 31 rules    0 markers over 31 rules
formal proofs                      all passed, faults found   all passed, faults found
views against flat timing          pass                       pass
================================== ========================== ==========================

The flat hold of the 96-carrier product fell from +0.089 ns (F09) to
+0.037 ns, on an input path: in the flat design the port budgets count from
the mean clock arrival over every register, the lanes' included, which lies
about 0.23 ns before the dispatcher's registers at the fast corner, while the
top's own sign-off run gives the same path +0.108 ns. The flat figure is the
one judged here, and it passes.

Weaknesses
----------

- The clear works because the core has cleared done before the TAP samples
  it again, two TCK edges after the start pulse rose. The core takes about
  four ``clk`` cycles (30 ns) for that, against 200 ns at the 10 MHz of the
  requirements; a TCK above about 60 MHz would break it, while the core still
  catches the pulse up to about 130 MHz. No bench runs TCK faster than
  10 MHz.
- A start issued while a run is going on is ignored by the core (Interface,
  Memory BIST) but still clears the TAP's done; the status then shows the
  running run's result when it ends, which is the last run's, as before.
