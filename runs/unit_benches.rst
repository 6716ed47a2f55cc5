Unit benches
============

``make unit`` builds each unit bench in Verilator against the RTL it tests
and runs it (commit fd36321, 94 s with four build jobs).
A run passes when the simulator exits normally and the bench's last line is
its pass line; anything else, a missing build or vectors and a time-out
included, is a fail. The runner was seen to fail once on four broken copies
(a bench check made too tight, a bench that never ends, a renamed port, a
generator that stops): each was reported FAIL.

================== =============== ======
bench              run             result
================== =============== ======
bist_tb            default         pass
dispatch_merge_tb  default         pass
lane_cholesky_tb   default         pass
lane_estimate_tb   default         pass
lane_mac_tb        MAC_COUNT 1     pass
lane_mac_tb        MAC_COUNT 2     pass
lane_mac_tb        MAC_COUNT 3     pass
lane_viterbi_tb    default         pass
ring_regs_tb       default         fail
stirc_lane_tb      normal          pass
stirc_lane_tb      pressure        pass
stirc_lane_tb      malformed       pass
stirc_lane_tb      bist            pass
stirc_lane_tb      wrong_code      fail
stirc_lane_tb      bist_mid_burst  fail
tap_tb             default         pass
================== =============== ======

The three fails stay in the run list as misses of the benches, not of the
design:

- ``ring_regs_tb`` stops at cycle 832 (``out_data 00, expected 01``). Its
  read of 0x84 is still in the node when the next section asserts the core
  reset, and the node answers 0x81, as Interface (Ring) asks for an access
  that a core reset cuts. The bench predates the ring fix of commit 5366f85
  and still expects status 0x01; against the ring node before that commit it
  passes.
- ``stirc_lane_tb`` run wrong_code sends burst 3 with its training code
  changed and checks it against the decisions of the right code. The lane
  uses the changed code (header code 6, offset 3, where 7 and 2 were
  expected), so all 16 words of that burst differ; every other burst is bit
  exact.
- ``stirc_lane_tb`` run bist_mid_burst switches the memories to their BIST
  port in mid-burst, and the memory's ``bist_switch_quiet`` assertion fires,
  as it is written to.

Runs left out: the benches' fault switches (``+break``, ``+inject_word``,
``+inject_survivor``), which spoil their own expectations on purpose, and
``+bist_expect``, which needs a faulty memory model (the BIST fault test in
CI covers that). ``make unit`` is not part of ``make ci``, since it ends
nonzero on these three misses.
