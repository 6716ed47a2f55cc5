RTL freeze
==========

The RTL is frozen at commit 3f1c76c. Later RTL changes need a reason from a
report, a review or a failing test, named in their commit message.

The last changes before the freeze came from this pass:

- f421c45: the solver's whitened-channel write through fixed part-selects,
  because the mutant check's model of the RTL wrote only one slot, and every
  index made in range, which cleared synthesis's out-of-range warnings.
- 3f1c76c: the memory-switch assertion judged only after two cycles out of
  reset, because sign-off's gate-level runs from random starts failed on it.

At the freeze, the bench passes all eleven runs on the RTL and on the
netlists of both levels (sign-off's gate-level check at the top, 22 of 22
runs), coverage is 98.3% of lines and 97.6% of branches at the lane and 98.4%
and 96.3% at the top, and the mutant check catches 28 of 30 at the top and
22 of 30 at the lane (open, ``signoff/pending``).

After the freeze
----------------

Up to release 1.0 the RTL did not change after 3f1c76c. Closure and release
1.0 changed benches, the flow scripts and the sign-off configuration only
(``closure.rst``, ``release.rst``): the lane's own bench became its design
bench, and its mutant check caught 26 of 30 and 19 of 20.

Release 1.1 changed the lane's RTL for power and area, with the design
benches locked as 1.0 has them (``power_area.rst``). Each commit names its
reason and its measured gain:

- 61670b1: the ``clock_gate`` wrapper and the MAC array's gates.
- 40ca297: the solver's gates.
- dd1dbce: the Viterbi's and the estimator's gates.

The top's RTL is unchanged. With the 1.1 RTL both design benches pass every
run, the lane's throughput and latency are unchanged (2,508 and 2,846
cycles), and the lane's mutant check catches 26 of 30 and 19 of 20.
