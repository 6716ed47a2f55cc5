Gate-level and four-state simulations
=====================================

The top's routed netlist was simulated with the lane's routed netlist in all
four of its lane instances. The kit's standard-cell models ran with their
specify blocks off, so every cell has zero delay, and the kit's SRAM models
ran with ``FUNCTIONAL`` defined. Every register and memory word starts
unknown in the four-state simulator (see tools/), so a value read before a
reset or a write has set it shows as unknown. The make targets are in ``tests/gate/gate.mk``
and take the simulator's command from ``FOUR_STATE_SIM`` in
``tools/tools.mk``. For these runs it was given on the make command line,
with 4 threads.

The runs were made at commit ``e1b3fa7``, with the netlists and chain
definitions that the flow had written by then. Each check copies its inputs
to its own folder under ``build/gate`` first, so a flow run can't change
them halfway.

============ ================================== ======= =================
input        file in the flow's results         written sha256 (first 12)
============ ================================== ======= =================
lane netlist ``stirc_lane/.../6_final.v``       08:36   56c39938fbc3
top netlist  ``stirc/.../6_final.v``            08:52   b4395e3a2f49
lane chains  ``stirc_lane/.../scan_chains.txt`` 08:33   cfd4edbc6c05
top chains   ``stirc/.../scan_chains.def``      08:50   f66d76455e6b
============ ================================== ======= =================

Results
-------

====================== =========================================== ========================= ====== ========
target                 check                                       figure                    result run time
====================== =========================================== ========================= ====== ========
``gate-bist``          the testbench's BIST run through the TAP    ``bist_cycles`` 3,006     pass   8 s
                       (``+test=bist``), both levels' netlists     (limit 50,000)
``gate-bist-fault``    stuck-at-0 at word 0x5A, bit 7, of lane 2's fail flags 0x0400,        pass   8 s
                       prefiltered memory                          passed 0
``gate-scan``          shift through all 48 chains at 25 MHz       501 to 503 flops a chain, pass   8 s
                                                                   512 bits each
``gate-known``         RTL top from unknown: control outputs known 9,606 core cycles checked pass   2 s
``gate-known-netlist`` the same bench on both levels' netlists     9,606 core cycles checked pass   10 s
====================== =========================================== ========================= ====== ========

Run times are wall clock for the whole target, on a machine that others
were using and that was building the two-state run below at the same time.
Run again afterwards on the same inputs, ``make gate`` took 23 s for all five.

The BIST run is the testbench's own: March C- over all sixteen memories
through the TAP, then four bursts through the lanes, all bit exact, a second
BIST run on an idle core, and a core reset that clears the status. It gave
the same figures as the RTL::

    BIST status done 1 passed 1 flags 0000 at cycle 3297
    FIGURE bist_cycles 3006
    FIGURE bist_hold_cycles 2581
    test bist: 4 bursts accepted, 4 completed bit exact, 0 flushed by reset, worst latency 2850 cycles, 0 errors

The stuck-at cell is planted in copies of the kit's 256x32 model and its
core model, armed only in the instance under ``u_lane2``. Two more faults
were run the same way: stuck-at-1 at word 0xC3, bit 40, of lane 1's survivor
memory gave flags 0x0080, and stuck-at-1 at word 0, bit 0, of lane 3's 256x48
model gave 0x3000. Both antenna memories of a lane use that model, so both
flag.

The BIST run was repeated in Verilator (``make gate-bist-two-state``), with
two-state cell models written from the kit's Liberty functions and every
register and memory word from a random start. On the same lane netlist and an
earlier top netlist (written 08:42, sha256 2a703c02fc72) it gave the same
lines as above. The build took 445 s and the run 6 s, so this check is not
part of ``make gate``. With the lane 2 fault planted it reported passed 0 and
flags 0x0400 on the final top netlist, and failed.

Scan shift
----------

The scan bench holds ``scan_mode`` and ``scan_en`` high, ``jtag_trst_n`` low
and both functional resets released, with ``clk`` at 40 ns. It shifts a
random pattern into every ``scan_in`` and compares each ``scan_out`` with the
input delayed by the chain's length, for 512 bits after the chain has
filled. A chain's length is the scan flops of its top segment in the top's
chain definitions plus those of the lane chain that it enters, which is
``scan_in[k % 12]`` of lane ``k / 12``. The lockup latches are transparent
while the clock is low, so they add no shift cycle. Every lane chain holds
480 flops, except chain 0, which holds 479.

==== ======================================= =============================================== =======
lane top segment flops, chains 12i to 12i+11 length, chains 12i to 12i+11                    latches
==== ======================================= =============================================== =======
0    22 22 23 22 22 23 22 23 22 23 23 22     501 502 503 502 502 503 502 503 502 503 503 502 12
1    23 22 22 23 22 23 22 22 22 23 22 23     502 502 502 503 502 503 502 502 502 503 502 503 12
2    22 22 22 23 22 22 23 23 22 22 22 22     501 502 502 503 502 502 503 503 502 502 502 502 13
3    23 22 22 22 22 22 22 22 23 22 23 23     502 502 502 502 502 502 502 502 503 502 503 503 21
==== ======================================= =============================================== =======

The ten chains with two latches carry ring flops at the end of their top
segment, behind a latch on ``clk``.

Known outputs
-------------

The four-state bench drives every input from time zero with all three resets
asserted, releases them after ten core cycles, and checks ``smp_ready``,
``dec_valid``, ``dec_first`` and ``dec_last`` at each falling edge of
``clk`` from the fourth edge after release, ``ring_out_valid`` at each
falling edge of ``ring_clk`` from the fourth, and ``jtag_tdo_en`` at each
rising edge of ``jtag_tck`` from the second. It idles for 2,000 cycles with
``dec_ready`` low while the TAP walks through an instruction scan, loads the
training-code table and the table-valid bit through the ring, and then sends
one burst and waits 4,000 cycles. The burst must leave as 16 words with one
``dec_first`` and one ``dec_last``.

Bad inputs
----------

Every check was also run once on an input that must fail, and failed with
exit 1:

================ ======================================================= ====================================
check            bad input                                               outcome
================ ======================================================= ====================================
BIST             the lane 2 fault above, with a passing run expected     passed 0, flags 0x0400
BIST, two states the same fault                                          passed 0, flags 0x0400
scan             scan data of chain 5's first flop tied low in the       chain 5 misses, its output is
                 top netlist's copy                                      constant
scan             chain 7 expected one flop longer than its definitions   chain 7 misses, data arrives after
                                                                         503 flops
known (RTL)      reset of ``out_valid`` left out of a copy of the merger ``dec_valid`` unknown, 5,450 samples
known (netlists) ``RESET_B`` of ``u_merge.out_valid`` tied high in the   ``dec_valid`` unknown, 5,450 samples
                 top netlist's copy
every check      no simulator command, or a netlist missing              fails before simulating
================ ======================================================= ====================================

Not checked
-----------

All cells have zero delay, so these runs say nothing about setup, hold or
clock skew, and a missing lockup latch would pass the scan check: both are
left to the timing checks. The kit's SRAM models are functional only, and
the one-cycle rule around ``A_BIST_EN`` is not watched here. Of the
testbench's runs only the BIST run was made on the netlists. Only the BIST
check was repeated in a second simulator, and the scan and known-output
checks ran in the four-state simulator alone. The scan check shifts and
captures nothing, and each scan output is compared only after its chain has
filled.
