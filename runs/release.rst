Releases
========

Rebuild of commit b22fd28
-------------------------

``make signoff`` was run again on the same machine, on a clean clone of
commit b22fd28 (the formal proofs of the survivors 1 and 19 in ``make
formal`` and ``make signoff``, and the views' clock-to-output report, on
the sources and layouts of ffa9d2c), beside the project's checkout with an
empty ``build/``, so that every lock check applied. It took 2 h 47 min and
ended ``stirc: 12 passed, 1 failed`` and ``stirc128: 11 passed, 2 failed``,
the failures being the same release runs as below: the two lanes' (the
mutant bar of the design bench alone) and the derivative top's (its level
check). The four DEFs are again those of R11, T18, R12 and T19 (sha256
b15a724774b0, a3d5e0136e0b, 5cdd4a37adce, ccecb4172f45); every sign-off
figure of the table below and both flat timing summaries came out the same,
digit for digit; ``make formal`` passed in both products (the four proofs of
that commit's ``prove.sh``, before the model correction of dc17fe0, whose
``make formal`` is in ``runs/derivative.rst``, Survivors proved to change no
register). The verdicts::

    SIGNOFF PASS stirc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL stirc_lane (not signed off): 29 passed; failed: mutants; ...      (release)
    SIGNOFF PASS stirc: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS stirc: 31 passed; not applicable: frozen, rebuilt, faults       (release)
    SIGNOFF OPEN stirc128_lane (not signed off): 29 passed; open: mutants; ...
    SIGNOFF FAIL stirc128_lane (not signed off): 29 passed; failed: mutants; ... (release)
    SIGNOFF OPEN stirc128 (not signed off): 30 passed; open: levels; ...
    SIGNOFF FAIL stirc128 (not signed off): 30 passed; failed: levels; ...       (release)

Rebuild on a later machine
--------------------------

After release 1.2 the project moved to another machine of the same kind.
``make signoff`` was run there on a clean clone of commit ffa9d2c, which holds
release 1.2's sources and layouts with the later changes to the hand-off
views (sign-off's RC corners), the top's sign-off by those views, the strict
antenna run of the top in ``make signoff``, and the two pending rows of the
derivative (``runs/derivative.rst``, Survivor 21 on another machine). The
clone had an empty ``build/`` and an empty ``HOME`` and lay beside the
project's checkout, so that every run's lock check applied (and passed). The
rebuilt DEFs of all four levels are again those of R11, T18, R12 and T19
(sha256 b15a724774b0, a3d5e0136e0b, 5cdd4a37adce and ccecb4172f45), and the
lanes' and the 96-carrier top's figures are those of the record runs:

================ ============== ============== ================================================
level            whole run      release        figures
================ ============== ============== ================================================
stirc_lane       SIGNOFF PASS   SIGNOFF FAIL   setup +0.379 ns, hold +0.077 ns, 23.14 mW, IR
                 (30 checks)    (mutants)      0.027%; mutants 26 of 30 whole, 25 at the
                                               release, 19 of 20
stirc            SIGNOFF PASS   SIGNOFF PASS   setup +1.206 ns, hold +0.070 ns, 101.8 mW, IR
                 (31 checks)    (31 checks)    0.485%, mutants 27 of 30 and 16 of 20
stirc128_lane    SIGNOFF OPEN   SIGNOFF FAIL   setup +0.129 ns, hold +0.085 ns, 26.87 mW, IR
                 (29 passed,    (mutants)      0.028%; mutants 25 of 30 whole, 24 at the
                 mutants open)                 release, 19 of 20
stirc128         SIGNOFF OPEN   SIGNOFF FAIL   levels open or failed with the lane; the other
                 (30 passed,    (levels)       30 checks pass
                 levels open)
================ ============== ============== ================================================

From the derivative's runs::

    OPEN  mutants      1 of 2 items passed, 3000 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
    SIGNOFF OPEN stirc128_lane (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

    OPEN  levels       0 of 1 items passed, 0 s
            fail stirc_lane: build/signoff/stirc128_lane/report.json says OPEN [open: tool: ...]
    SIGNOFF OPEN stirc128 (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, faults

    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL stirc128 (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

The derivative top's release, which passed in the release 1.2 run, now
fails on its level check alone, since the lane's whole run that it reads is
open. The 96-carrier product's ``make signoff`` ended ``stirc: 11 passed, 1
failed`` (the lane's release run): its layouts, all four sign-off runs, the
strict antenna run (0 markers over 31 rules), flat timing (setup +0.275 ns,
hold +0.025 ns, as F07), flat clock, hold buffers, the lane and floorplan
checks, 48 chains of 1,073 top flops, the gate-level checks (48 chains of
502 to 507 flops shift, known outputs, the test definitions) and the views
(top views against flat timing) passed. The derivative's ended ``stirc128: 10
passed, 2 failed`` (the lane's and the top's release runs): its layouts, its
lane's and top's whole runs (as open above), the strict antenna run (0
markers), flat timing (setup +0.050 ns, hold +0.081 ns, as F08), flat clock,
hold buffers, the lane and floorplan checks, 48 chains of 1,073 top flops,
the gate-level checks (BIST through the TAP on the routed netlists in 3,006
cycles, 48 chains of 514 to 519 flops shift, known outputs, the test
definitions) and the views passed. The run took 2 h 48 min, both products
side by side.

An earlier try on commit 58075ea was stopped: the kit's extra DRC rules,
run on both lanes beside it, took the machine's memory, and two of the
derivative lane's sign-off runs were ended by the kernel for want of it. The
extra-rules runs were stopped too and were not run again, since they cannot
share the machine with ``make signoff`` and take about three hours alone.

Release 1.2
-----------

Release 1.2 is commit 484c41e, which holds both products: ``stirc`` (96
carriers, one MAC a lane) and ``stirc128`` (128 carriers, two). ``make
signoff`` was run on a clean clone of commit 7409d45 with an empty
``build/`` and an empty ``HOME``, placed beside the project's checkout so that
every run's lock check applied (and passed, lock and limits unchanged). It
built both products side by side in 88 minutes. The rebuilt DEFs of all four
levels are identical to those of the record runs R11, T18, R12 and T19
(sha256 b15a724774b0, a3d5e0136e0b, 5cdd4a37adce and ccecb4172f45), and every
whole run's record check holds its main figures to ``signoff.csv``.

The run found two faults of the build in the derivative's own checks, which
commit 484c41e mends (runs/derivative.rst has no part in them): the scan
shift of the derivative simulated the product's lane netlist, which a
product's make inherited from the other's environment, and the views'
read-back looked for the lane's cell in a library named after the level
rather than the product. The two steps were then run again in the same clone
on commit 484c41e (``make PRODUCT=stirc128 gate views`` and ``make gate
views``); 484c41e changes no layout, sign-off configuration or RTL, so the
sign-off runs of 7409d45 stand for it.

Verdicts
~~~~~~~~

================ ============== ============== ================================================
level            whole run      release        figures
================ ============== ============== ================================================
stirc_lane       SIGNOFF PASS   SIGNOFF FAIL   setup +0.379 ns, hold +0.077 ns, 23.14 mW, IR
                 (30 checks)    (mutants)      0.027%; mutants 26 of 30 whole, 25 at the
                                               release, 19 of 20
stirc            SIGNOFF PASS   SIGNOFF PASS   setup +1.206 ns, hold +0.070 ns, 101.8 mW, IR
                 (31 checks)    (31 checks)    0.485%, mutants 27 of 30 and 16 of 20
stirc128_lane    SIGNOFF PASS   SIGNOFF FAIL   setup +0.129 ns, hold +0.085 ns, 26.87 mW, IR
                 (30 checks)    (mutants)      0.028%; mutants 26 of 30 whole, 24 at the
                                               release, 19 of 20
stirc128         SIGNOFF PASS   SIGNOFF PASS   setup +1.253 ns, hold +0.100 ns, 116.8 mW, IR
                 (31 checks)    (31 checks)    0.177%, mutants 27 of 30 and 16 of 20
================ ============== ============== ================================================

Both lanes' release runs fail on one bar alone, the mutant score of the
locked design bench, which a release takes without the lane's extra bench
(runs/derivative.rst, Mutants)::

    signoff run signoff/stirc_lane.toml --release --out build/release/stirc_lane -j 4
    FAIL  mutants      1 of 2 items passed, 1610 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL stirc_lane (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/stirc128_lane.toml --release --out build/stirc128/release/stirc_lane -j 4
    FAIL  mutants      1 of 2 items passed, 1697 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL stirc128_lane (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The derivative's lane reads 24 here, where its mutant 21, which changes no
output, was not set aside, against 25 in the record run R12. From the tops'
release runs::

    signoff run signoff/stirc.toml --release --out build/release/stirc -j 4
    PASS  gatesim      22 of 22 items passed, 2351 s
    PASS  drc          3 of 3 items passed, 2329 s
    PASS  mutants      2 of 2 items passed, 2930 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stirc: 31 passed; not applicable: frozen, rebuilt, faults

    signoff run signoff/stirc128.toml --release --out build/stirc128/release/stirc -j 4
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS stirc128: 31 passed; not applicable: frozen, rebuilt, faults

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

=================== ================================== ==================================
step                96 carriers                        128 carriers
=================== ================================== ==================================
checks-flat         PASS: setup +0.463 ns, hold +0.021 PASS: setup +0.264 ns, hold +0.071
                    ns; insertion 3.414 / 1.574 ns,    ns; insertion 3.361 / 1.510 ns,
                    skew 0.310 / 0.188 ns; hold cells  skew 0.236 / 0.115 ns; hold cells
                    1.37% and 2.18%                    1.28% and 1.95%
checks-lane         PASS                               PASS
check-chains-top    PASS: 48 chains, 1,073 top flops   PASS: 48 chains, 1,073 top flops
floorplan-top-final PASS, every outline term           PASS, every outline term
gate                PASS: BIST 3,006 cycles, planted   PASS on 484c41e: BIST 3,006
                    fault found, shift of 48 chains of cycles, planted fault found, shift
                    502 to 507, known outputs, defs    of 48 chains of 514 to 519, known
                                                       outputs, defs
views               PASS, top views against flat       PASS on 484c41e, top views against
                    timing                             flat timing
=================== ================================== ==================================

``make signoff`` itself ended with ``stirc: 10 passed, 1 failed`` and
``stirc128: 8 passed, 3 failed``: the lanes' release runs, and the
derivative's gate and views steps of the build faults above. On commit
484c41e both products' gate and views steps pass in the same clone (the
product's again too, since the read-back changed for both).

Release 1.1
-----------

Release 1.1 is commit 0e6d4df. It was built from a clean clone
of that commit with an empty ``build/`` by ``make signoff``, which rebuilt
both levels to GDS, ran the sign-off command on each level whole and then as
a release, ran the project's own checks and built the hand-off views. The
clone lay beside the project's checkout, where the sign-off command finds
the lock folder, so every run's lock check applied and passed: the design
benches and the limits are those of the lock, unchanged. ``make signoff``
ended ``10 passed, 0 failed`` in 91 minutes. The rebuilt lane and top DEFs
are identical to those of the record runs R10 and T17 (sha256 e5e5bf8f4ec0
and 7211d8d686dc), and each run's record check holds its main figures to
``signoff.csv``.

Verdicts
~~~~~~~~

============ ============== ============== ================================================
level        whole run      release        figures (release run)
============ ============== ============== ================================================
stirc_lane   SIGNOFF PASS   SIGNOFF PASS   setup +0.405 ns, hold +0.034 ns, 23.58 mW, IR
             (30 checks)    (30 checks)    0.023%, mutants 26 of 30 and 19 of 20
stirc        SIGNOFF PASS   SIGNOFF PASS   setup +0.865 ns, hold +0.102 ns, 103.3 mW, IR
             (31 checks)    (31 checks)    0.329%, mutants 27 of 30 and 16 of 20
============ ============== ============== ================================================

From the top's release run::

    signoff run signoff/stirc.toml --release --out build/release/stirc -j 12
    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1021 s
    PASS  drc          3 of 3 items passed, 1449 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stirc: 31 passed; not applicable: frozen, rebuilt, faults

From the lane's::

    signoff run signoff/stirc_lane.toml --release --out build/release/stirc_lane -j 12
    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 484 s
    PASS  drc          3 of 3 items passed, 854 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS stirc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

=================== ======================================================================
step                result
=================== ======================================================================
checks-flat         flat timing PASS in all five modes at both corners: setup +0.477 ns,
                    hold +0.067 ns (func, fast); insertion 3.406 / 1.512 ns, skew 0.420 /
                    0.157 ns, latest lane pin 1.288 / 0.606 ns, top skew 0.221 / 0.115 ns
                    (slow / fast); hold cells lane 1.34%, top 1.90% of cell area
checks-lane         every flop a scan flop, 12 chains of 479 to 480, floorplan and
                    placement rules: 0 failed
check-chains-top    48 chains, 22 to 26 top flops each, 1,073 in all, 0 faults
floorplan-top-final lanes in one column, aspect 1.600, channels 20.0 um, pin sides,
                    routing layers: 0 failed
gate                BIST passes on the routed netlists in 3,006 cycles (limit 50,000), a
                    planted fault flags exactly its memory, 48 chains shift with every flop
                    and latch in its defined place (501 to 506 flops, 61 lockup latches),
                    control outputs known after reset in four states, the 4 committed test
                    definitions equal those written from the netlists
views               every view of both levels read back; top views against flat timing
                    PASS, worst +0.0096 ns of 0.025 ns (``scan_out[41]``, slow)
=================== ======================================================================

Not checked
~~~~~~~~~~~

- The kit's extra DRC rules at the top and at the 1.1 lane, which a release
  leaves out above 10,000 cells.
- The density rules, since the layouts carry no metal fill
  (Integration notes, Fill and density).
- The kit's own minimum and maximum extraction rules (``views.rst``).

Release 1.0
-----------

Release 1.0 is commit bfecaeb. It was built from a clean clone of that commit
with an empty ``build/`` by ``make signoff``, which rebuilt both levels to
GDS, ran the sign-off command on each level whole and then as a release, ran
the project's own checks and built the hand-off views. The clone lay outside
the project's workspace, where the sign-off command finds no lock folder to
compare with, so its lock check does not apply in these runs; it passes in the
record runs of the same commit (``closure.rst``). The rebuilt lane netlist and
DEF are identical to those of the record runs (netlist sha256 cfa06e171611,
DEF 857672d91a65).

Verdicts
~~~~~~~~

Each level was run whole (``signoff run signoff/NAME.toml -j 12``) and then
as a release (``--release --out build/release/NAME``), which allows nothing
open and runs the design bench alone.

============ ============== ============== ================================================
level        whole run      release        figures (release run)
============ ============== ============== ================================================
stirc_lane   SIGNOFF PASS   SIGNOFF PASS   setup +0.362 ns, hold +0.007 ns, 51.1 mW, IR
             (29 checks)    (29 checks)    0.025%, mutants 26 of 30 and 19 of 20
stirc        SIGNOFF PASS   SIGNOFF PASS   setup +1.119 ns, hold +0.089 ns, 213.5 mW, IR
             (30 checks)    (30 checks)    0.249%, mutants 28 of 30 and 17 of 20
============ ============== ============== ================================================

From the top's release run, whose lock check did not apply (see above)::

    signoff run signoff/stirc.toml --release --out build/release/stirc -j 12
    PASS  slack        120 of 120 items passed, 88 s
    PASS  crossings    17 of 17 items passed, 89 s
    PASS  rtl          6 of 6 items passed, 106 s
    PASS  ir           2 of 2 items passed, 504 s
    PASS  lvs          10 of 10 items passed, 762 s
    PASS  mutants      2 of 2 items passed, 980 s
    PASS  drc          3 of 3 items passed, 1430 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stirc: 30 passed; not applicable: lock, frozen, rebuilt, faults

From the lane's::

    signoff run signoff/stirc_lane.toml --release --out build/release/stirc_lane -j 12
    PASS  bench        11 of 11 items passed, 47 s
    PASS  mutants      2 of 2 items passed, 504 s
    PASS  drc          3 of 3 items passed, 960 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS stirc_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The rebuilt top is identical to the record runs' as well (DEF sha256
4f137e8cedeb, netlist 01d1c04aeb84), and the record check holds every main
figure of both runs to ``signoff.csv``.

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ended ``10 passed, 0 failed``. Its own steps:

=================== ======================================================================
step                result
=================== ======================================================================
checks-flat         flat timing PASS in all five modes at both corners: setup +0.423 ns,
                    hold +0.098 ns (func, fast); insertion 3.380 / 1.494 ns, skew 0.297 /
                    0.122 ns, top share 1.336 ns, top skew 0.131 ns (slow / fast); hold
                    buffers lane 0.99%, top 1.98% of cell area
checks-lane         every flop a scan flop, 12 chains of 479 to 480, longest hop 107.7 um,
                    floorplan and placement rules: 0 failed
check-chains-top    48 chains, 22 to 26 top flops each, 1,073 in all, 0 faults
floorplan-top-final lanes in one column, channels 20.0 um, pin sides, routing layers:
                    0 failed
gate                BIST passes on the routed netlists in 3,006 cycles (limit 50,000), a
                    planted fault flags exactly its memory, 48 chains shift with every flop
                    and latch in its defined place (501 to 506 flops), control outputs known
                    after reset in four states, the 4 committed test definitions equal
                    those written from the netlists
views               every view of both levels read back; top views against flat timing PASS
=================== ======================================================================

Flat timing, slack in ns::

    mode     corner    setup     hold in_setup  in_hold out_setup out_hold
    func     slow     0.423    0.251    2.348    0.998    1.506    1.018
    func     fast     1.817    0.098    5.199    0.409    2.723    0.358
    shift    fast     1.817    0.098   36.926    0.409   17.990    0.358
    flat timing: PASS

Hand-off views
~~~~~~~~~~~~~~

``make views`` wrote GDS (the top with the lanes merged, and without them),
LEF, Liberty at three corners, netlists with and without supply pins, slow
and fast SPEF and one SDC for each mode for both levels, under
``build/views/``. The top's Liberty against flat timing, worst difference of
838 arcs a corner against a limit of 25 ps (``views.rst``)::

    corner arc        count view-flat     limit  worst pin
    slow  output_max   190   +0.0083    0.0250  scan_out[47] fall (clk)
    typ   output_max   190   +0.0087    0.0250  scan_out[47] fall (clk)
    fast  output_max   190   +0.0084    0.0250  scan_out[47] fall (clk)
    top views against flat timing: PASS

The test definitions in ``tests/defs/`` (chains of both levels, BIST, test
pins) equal those written from the release's netlists, and the gate-level
simulations read them.

Not checked
~~~~~~~~~~~

- The kit's extra DRC rules at the top, which a release leaves out above
  10,000 cells; at the lane they were run once on the same layout and found
  no marker (``closure.rst``).
- The density rules, since the layouts carry no metal fill
  (Integration notes, Fill and density).
- The project's flat timing reads the flow's one extraction at both corners,
  and the views' slow and fast SPEF come from that same extraction; the kit's
  own minimum and maximum rule files were not used (``views.rst``). Sign-off
  extracts afresh and scales the capacitance for each corner.
