Reset crossings at the top
==========================

Two resets of one domain cleared flops that another domain was reading, in
the tops of both products. The lanes were not touched.

Faults
------

A ring reset cleared the ring node's request toggle, its fields
(``req_op``, ``req_addr``, ``req_data``), ``pending`` and the acknowledge
synchronizer at once. The core decodes the fields in the cycle in which its
request synchronizer shows the toggle, so a ring reset that fell up to about
three ``clk`` cycles after the edge that takes byte 2 lost the write that had
been handed over (Interface, Clocks and resets, ``ring_rst_n``: a handed-over
access completes in the core). Because nothing orders the arrival of the
clear at the 18 field flops against the core's serving edge, a clear that
reached ``req_addr[7]`` early and the other fields late turned a write of
0x23 to DIAG_LOAD into a write of code 3 to TSC entry 1, with its loaded bit
set and counted in LOADED.

A core reset cleared the BIST controller's done, passed and fail flags at
once, while the TAP's done synchronizer, cleared only by ``jtag_trst_n``,
still showed done for two TCK edges and the TAP captured the flags directly.
A BIST_STATUS capture in that window read 0x20000 (done and failed) on good
memories, where Interface gives "not done" and all zero until done.

A third crossing of the same kind was found by going through every flop
read by another domain: ``jtag_trst_n`` cleared the TAP's one-period start
pulse, which the core takes through its synchronizer, so a TAP reset in the
first few ns after the edge that leaves Update-DR could cancel a run that
Integration (BIST) says has started.

Mend
----

Commit c627b16 changes ``rtl/top/stirc_ring.sv``, ``stirc_tap.sv`` and the
TAP's instance in ``stirc.sv``:

- The request toggle, its fields, ``pending`` and ``u_ack_sync`` are cleared
  by the synchronized core reset, with the core side that reads them, and no
  longer by the ring reset. Their release changes none of them, because the
  node issues no request until ``u_core_sync`` has passed the release two ring
  cycles later.
- The frame's operation and address and a copy of byte 2 for a late
  hand-over have no reset, so that a ring reset that arrives with the edge
  that hands an access over cannot give the fields the reset value of some
  of their bits. Their use is qualified by reset flops. The late copy adds 8
  scan flops (1,081 top flops in chains, 59 lockup latches).
- The TAP's done synchronizer is cleared by the core reset too, and a new
  17-bit copy of the flags follows them while done is not seen and holds
  from the edge that sees it. A capture shows the flags that came with done
  or none across a core reset, and across a new start only if TCK runs while
  the core clears done; with TCK stopped through the whole run it kept the
  previous run's status, which commit 4f65510 mended (``runs/bist_status.rst``).
  The TAP has 66 flops.
- The start pulse is cleared by the core reset instead of ``jtag_trst_n``.

The crossing reasons in ``signoff/top_common.toml`` say so, with an entry of
scheme ``other`` for the core reset's paths into the ring node's request
flops and the start pulse, which sign-off lists as not verified. The
recovery paths are covered by the existing one-period bounds between the
clocks (``constraints/stirc/ring.sdc``, ``tap.sdc``).

Unit benches
------------

Commit 9cf2b61 adds ``ring_reset_tb`` (the ring node with the registers) and
``tap_bist_tb`` (the TAP with the BIST controller), both run by ``make
unit``. The early clear of one field is modelled with a second ring node fed
the same bytes and acknowledge, whose ring reset falls 2 ns earlier; in the
window between the two resets the node under test's ``req_addr[7]`` (and, in
a second case, ``req_op[1]``) is forced to the second node's value, so the
early arrival counts only where a ring reset changes that flop. The skew of
the core reset is modelled in the TAP bench with delayed copies of the reset
to the TAP and the BIST controller (none or 2 ns either way).

Both benches were built against the previous RTL (commit 49d31ea, the TAP
without its new port) and failed; with the mend both pass:

============== ======== ==================================================================
bench          old RTL  first failing lines on the old RTL
============== ======== ==================================================================
ring_reset_tb  72 errors ``request fields changed from 26d07 to 00000 under a ring reset
                        at 2676000 while the core owed an answer``; ``entry 0x6D, ring
                        reset 1.0 ns after byte 2, first read, byte 2: out 1 00, expected
                        1 07`` (writes lost up to 15 ns after byte 2 for the entry and
                        19 ns for DIAG_LOAD); ``address bit 7 early by 0.5 ns, DIAG_LOAD,
                        byte 2: out 1 10, expected 1 23`` with entry 1 reading 03 and
                        LOADED 05
tap_bist_tb    33 errors ``core reset 67.00 ns before the capture: 00020000, expected
                        00000000`` at all 9 offsets; ``status 00020000 mixes the run's
                        00028421 with the reset`` (20 lines); ``TAP reset 0.5 ns after
                        Update-DR: BIST not done after 20 status reads`` (also at 1 and
                        2 ns; at 4 and 6 ns a clock edge still caught the pulse)
============== ======== ==================================================================

The checks that passed on the old RTL (an access in the first cycle after a
ring reset, a core reset in mid-access, a start shortly after a core reset)
were each seen to fail once on a scratch copy of the RTL broken for them.
``make unit`` on commit 9cf2b61: 25 runs, 25 passed.

``tap_tb`` now takes the core reset through a synchronizer, as the top does.
One of its stimuli changed: it had changed ``bist_passed`` while
``bist_done`` stayed high, which the BIST controller never does (both change
together at a start and at the end of a run). With the flags held from the
edge that sees done, that check read 0x3A5C3 against 0x2A5C3. The bench now
lets done fall first, as a start does, checks that the status reads 0 during
that run, and then expects 0x2A5C3 as before.

Layout
------

The tops were laid out again from the same scripts (T20, 96 carriers; T21,
the derivative) around the same lanes, whose DEFs are again those of R11 and
R12 (sha256 b15a724774b0 and 5cdd4a37adce). ``make signoff`` on commit
2dc19c4 then failed both tops' whole and release runs on two checks:

- electrical, T20 only: ``slew/func/slow_1p08V_125C: 2 pins over; worst
  ring_out_valid 1.029 ns (at most 1), output388/X 1.027 ns (at most 1)``,
  in every mode. ``output388`` is an ``sg13g2_buf_1`` placed about 510 um
  from the ``ring_out_valid`` pin. The flow repairs slew against the nominal
  parasitics, which sign-off's slow corner raises by 12% in capacitance, and
  the top's SDC sets a 1 ns limit; repair had left the net within the limit
  by its own estimate.
- record, both: ``excepted_endpoints: 4338, recorded as 4112``. The TAP's
  17 held flags and the core reset's new paths into the ring node and the
  TAP add endpoints under the clock-to-clock bounds, as expected.

Commit 4303b84 sets ``SLEW_MARGIN = 20`` in the top's flow configuration, so
that repair leaves every net 20% under the slew limit, and the tops were laid
out again (T22, T23; sha256 bafb240afc2d and dbd5de92bade). Their scan
chains came out as in T20 and T21 (the committed test definitions hold).
Commit 7266b18 takes the record figures from sign-off's size, placement,
routing, power, slack, electrical, constrained and exceptions checks on T22
and T23, which passed electrical in every mode and corner.

===================== ========= ========= ========= ========= ========= =========
figure                T18       T20       T22       T19       T21       T23
===================== ========= ========= ========= ========= ========= =========
synthesized cells     5,093     5,137     5,137     5,093     5,137     5,137
placed cells          --        8,005     7,979     --        8,280     8,044
cell area (um2)       131,695   132,888   132,273   131,682   137,252   134,081
wire length (um)      931,094   936,910   928,741   932,615   921,665   924,231
setup slack (ns)      +1.206    +1.165    +1.326    +1.253    +0.590    +1.298
hold slack (ns)       +0.070    +0.111    +0.088    +0.100    +0.107    +0.091
global-route overflow 158       372       17        16        3         6
worst slew (ns)       --        1.029     within    --        within    within
===================== ========= ========= ========= ========= ========= =========

T20's and T21's worst setup paths start at a stream input with its 3.0 to
3.4 ns budget and pass the hold repair's delay cells on that input (T20:
``smp_valid`` to ``u_dispatch.stage1_data[46]``; T21: ``dec_ready`` to
``u_merge.out_data[12]`` through two ``sg13g2_dlygate4sd3_1`` of 0.62 ns
each). The mend touches neither path. The top scan chains, ordered at global
placement, have a longest hop between top flops of 124.3 um (96 carriers)
and 130.5 um (derivative), against 150, in both pairs of layouts.

Sign-off
--------

``make signoff`` on commit dc599ea (T22 and T23, the pending list empty) took
68 minutes and ended ``stirc: 12 passed, 1 failed`` and ``stirc128: 12
passed, 1 failed``; the failed step of each is the lane's release run, on the
mutant bar of the design bench alone, as in every run since release 1.2:

================ ============== ============== ================================================
level            whole run      release        figures
================ ============== ============== ================================================
stirc_lane       SIGNOFF PASS   SIGNOFF FAIL   R11 again; mutants 26 of 30 whole, 25 at the
                 (30 checks)    (mutants)      release, 19 of 20
stirc            SIGNOFF PASS   SIGNOFF PASS   setup +1.326 ns, hold +0.088 ns, 101.7 mW,
                 (31 checks)    (31 checks)    IR 0.424% VDD, 0.126% VSS; mutants 27 of 30
                                               and 16 of 20; coverage 98.45% and 96.31%
stirc128_lane    SIGNOFF PASS   SIGNOFF FAIL   R12 again; mutants 26 of 30 whole, 25 at the
                 (30 checks)    (mutants)      release, 19 of 20
stirc128         SIGNOFF PASS   SIGNOFF PASS   setup +1.298 ns, hold +0.091 ns, 116.9 mW,
                 (31 checks)    (31 checks)    IR 0.170% VDD, 0.127% VSS; levels passed
================ ============== ============== ================================================

::

    PASS  crossings    18 of 18 items passed
            note: listed with a reason, and not verified: other/u_rst_core.stage2, other/jtag_trst_n, other/rst_n
    SIGNOFF PASS stirc: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS stirc128: 31 passed; not applicable: frozen, rebuilt, faults

The project's own checks in the same run all passed:

================================== ========================== ==========================
check                              96 carriers (T22, F09)     128 carriers (T23, F10)
================================== ========================== ==========================
flat setup, slow                   +0.275 ns (inside a lane)  +0.050 ns (inside a lane)
flat hold, fast                    +0.089 ns (shift)          +0.081 ns
insertion, slow and fast           3.624 and 1.481 ns         3.520 and 1.450 ns
skew over the block, slow and fast 0.330 and 0.103 ns         0.304 and 0.106 ns
hold cells, top                    164, 1.75% of cell area    171, 1.85% of cell area
top chains                         48, 21 to 26 top flops,    48, 22 to 26 top flops,
                                   1,081 in all, 0 faults     1,081 in all, 0 faults
scan shift, routed netlists        48 chains, 503 to 507      48 chains, 514 to 519
BIST through the TAP, routed       3,006 cycles, planted      3,006 cycles, planted
                                   fault flagged exactly      fault flagged exactly
known outputs after reset          RTL and netlists pass      RTL and netlists pass
strict antenna run, merged top     0 markers over 31 rules    0 markers over 31 rules
formal proofs                      all passed, faults found   all passed, faults found
views against flat timing          pass                       pass
================================== ========================== ==========================

The flat setup slack is the lanes' own worst paths, as in F07 and F08. The
96-carrier product's flat hold went from +0.025 ns (F07) to +0.089 ns.

Weaknesses
----------

- Sign-off's crossings check judges structure only; the reset crossings are
  listed under ``other`` and taken on their reason. The unit benches above
  are what tests them.
- A reset whose assertion falls inside the setup and hold window of the
  clock edge that samples it can still be seen by some of the sampling flops
  and not others, as any asynchronous event at a sampling edge can: a
  BIST_STATUS capture at that instant, or the ``issue`` enable of the ring
  node at the edge that takes byte 2. The mend removes the windows that came
  from the reset tree's skew (up to about three ``clk`` cycles before), not
  this one.
- A BIST_START whose Update-DR falls while the core is in reset, or in the
  cycles before the release has passed the core's synchronizers, is lost, as
  before; Interface says that a core reset clears the BIST controller.
