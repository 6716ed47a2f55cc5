Gate-level checks on the team's tools, and the test definitions
================================================================

The gate-level checks now run on the team's simulator and synthesis alone,
and read the chain, BIST and test pin definitions that chip integration
receives. The definitions are written from the routed netlists by
``tests/gate/test_defs.py`` and committed in ``tests/defs``. A simulation that
reads a damaged definition fails. Which tool runs each step is listed in
``tools/README.rst``.

The runs were made at commit ``03a6fef`` on these netlists, the top's
written after its chains were stitched again (lane first, then a lockup
latch and the top's segment):

============ ================================ ======= =================
input        file in the flow's results       written sha256 (first 12)
============ ================================ ======= =================
lane netlist ``stirc_lane/.../6_final.v``     12:04   cfa06e171611
top netlist  ``stirc/.../6_final.v``          15:49   c2efff622116
============ ================================ ======= =================

Simulator and synthesis
-----------------------

Only the two-state BIST run still called open tools: Yosys wrote its cell
models from the typical Liberty file, and Verilator built it. Synthesis'
own model writer and the simulator's Verilator-compatible build now stand in
for both, through ``TWO_STATE_SIM`` and ``CELL_MODELS`` in ``tools/tools.mk``.
Neither failed. The model writer leaves out the two clock gates and the
signal-hold cell (``sg13g2_lgcp_1``, ``sg13g2_slgcp_1``, ``sg13g2_sighold``),
which no routed netlist uses; its warning stands in ``tools/README.rst``.
Its 81 models are the cells that Yosys wrote, less ``sg13g2_sighold``. The
two-state build took 8 s, so the run joined ``make gate``. The BIST fault test
(``tests/bist_fault``) now builds with the same simulator. The unit benches
(``tests/unit/unit.mk``) stayed on Verilator then; for release 1.1 they are
built by the same simulator (``unit_benches.rst``).

=========================== ================================ ==========================================
step                        before                           after
=========================== ================================ ==========================================
two-state cell models       Yosys ``read_liberty``           synthesis, ``CELL_MODELS``
two-state build and run     Verilator, 445 s and 6 s         the simulator, 8 s and 28 s
BIST run                    the testbench's, codes built in  the definition's steps, codes and lengths
BIST fault                  by lane and word width           by memory instance, from the definition
scan shift                  lengths from the flow's files    definitions, every place checked
``make gate``               5 checks, 23 s                   8 checks, 52 s
=========================== ================================ ==========================================

Results
-------

``make gate`` passed with all eight checks:

======================= =============================================== ====================================
target                  check                                           figure
======================= =============================================== ====================================
``gate-bist``           the BIST definition's steps through the TAP     ``bist_cycles`` 3,006, status 30000
``gate-bist-fault``     stuck-at-0 at word 0x5A, bit 7, of              status 20400 (flag 10 alone)
                        ``u_lane2.u_mem_pref``
``gate-bist-bench``     the testbench's own BIST run with bursts        3,006 cycles, hold 2,581 cycles
``gate-bist-two-state`` the definition's run, two states, random start  3,006 cycles, status 30000
``gate-scan``           shift at 40 ns through all 48 chains            501 to 506 flops, order held
``gate-known``          RTL top from unknown                            control outputs known
``gate-known-netlist``  the same bench on both netlists                 control outputs known
``test-defs-check``     committed definitions against the netlists      4 of 4 equal
======================= =============================================== ====================================

The definition's run gives the same count as the testbench's::

    STEP 1 instruction 0001: register reads ffffffff15c1c001
    STEP 2 instruction 0009: register reads fffffffffffc0000
    STEP 7 9 reads, the last 0000000000030000 at cycle 6343
    FIGURE bist_cycles 3006

Three more faults, each planted in one instance, set exactly the bit that
the BIST definition gives the memory: ``u_lane1.u_mem_surv`` word 0xC3 bit 40
stuck-at-1 gave flags 0x0080, ``u_lane3.u_mem_ant1`` word 0 bit 0 stuck-at-1
gave 0x2000, and ``u_lane0.u_mem_ant0`` word 0xFF bit 47 stuck-at-0 gave
0x0001. The two antenna memories of a lane now flag apart, where the earlier
fault, planted by word width, set both.

The scan bench compares 24,162 flops and lockup latches with the bit that
their place in the definitions gives them, at each of the last 16 shifts.
The latches are compared 1 ns after the falling edge, once they have opened.
Every chain starts with 479 or 480 lane flops behind its own ``scan_in``,
followed by a lockup latch and the top's segment of 22 to 26 flops. Five
chains carry a second latch ahead of their ring flops, which gives 53
latches in all. The longest chain is chain 37 at 506 flops and the shortest
are chains 0 and 24 at 501.

Test definitions
----------------

==================================== =========================================== ============================
file                                 written from                                read by
==================================== =========================================== ============================
``tests/defs/stirc_lane_chains.def`` the lane netlist, traced from each          ``gate-scan``
                                     ``scan_in`` through buffers, inverter
                                     pairs and scan data pins
``tests/defs/stirc_chains.def``      the top netlist, with each lane chain as a  ``gate-scan``
                                     block of the lane's definition
``tests/defs/stirc_bist.def``        the TAP's RTL (codes, register taps), the   ``gate-bist``,
                                     top netlist (register widths), the lane     ``gate-bist-fault``,
                                     netlist (the memory in front of each fail   ``gate-bist-two-state``
                                     flag) and the last ``gate-bist`` run
                                     (cycles)
``tests/defs/stirc_test_pins.rst``   the top netlist's ports, each mode's        ``gate-scan`` (shift),
                                     constraints run in plain Tcl, and the       ``gate-bist`` (bist)
                                     sign-off port limits, which must agree
==================================== =========================================== ============================

``make test-defs`` writes the four files to ``build/gate/defs``.
``test-defs-check``, part of ``make gate``, fails when a committed file
differs. It needs a passing ``gate-bist`` run on the same netlists, because
the BIST definition takes its cycle count from that run, and the run compares
its count with the committed one. After a layout change the files are
written again and committed.

Damaged inputs
--------------

Each was run once, and failed with exit code 1 or a failing make target:

================================================ ============== ============================================================
damage                                           check          outcome
================================================ ============== ============================================================
two neighbouring flops of lane chain 5 swapped   ``gate-scan``  ``SCAN FAIL: 4 of 48 chains`` (5, 17, 29, 41 out of order)
``scan_en`` at 0 in the pin list's shift column  ``gate-scan``  ``SCAN FAIL: 48 of 48 chains``
BIST_START code 1010 in place of 1000            ``gate-bist``  ``BIST FAIL: step 7: not done after 200 reads``
BIST_STATUS length 19 in place of 18             ``gate-bist``  ``instruction 0009 reads fffffffffffc0000, expected 19 bits``
fail bits of lane 2's prefiltered and survivor   fault run      ``BIST status 20400, expected 20800``
memories exchanged
a flop name changed in ``stirc_chains.def``      check          ``committed definitions differ from the netlists``
the scan data pin of the first top flop of       generator      ``the chain from scan_in[3] reaches nothing after 2 elements``
chain 3 tied low in a netlist copy
================================================ ============== ============================================================

Not checked
-----------

The roles in the pin list that the constraints do not set (resets, TAP data,
unused pins) come from a table in the generator. Only the shift and BIST
columns are read by a simulation, and the scan bench drives the pins marked
x as unknown. The func, jtag and capture columns are not simulated. The
sign-off limits give ``ring_clk`` a period in shift and capture, where the
constraints create no ring clock because the ring runs on ``clk``. The
generator compares clock periods only where both name the clock, so this
is not flagged. The IDCODE fields come from the generator, and the run checks
only the whole value. Capture is not simulated, so the chain definitions are
held to shift alone.
