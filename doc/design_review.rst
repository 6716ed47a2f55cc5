Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. The clock gating of release 1.1 (Specification,
Clock gating) was reviewed the same way against the plan and the RTL, with
the 1.0 and 1.1 lanes run in lockstep on the lane bench and on random
traffic at 1, 2 and 3 MACs (no output differed); its rows start with G.
The plan of the 128-carrier derivative (two MACs a lane) was reviewed
against its budgets before its RTL changes; its rows start with D. Each row gives the failing case that was shown,
its severity, the fix that went into the specification, and the test or run
that covers it. A row marked open has no passing test or run yet.

======= ================================================ ======== ================================================ ===========================================
finding failing case                                     severity fix                                              covered by
======= ================================================ ======== ================================================ ===========================================
R1      MAC_COUNT chosen by cell count can leave 1 MAC   high     The goals follow the chosen value by the         sizing run R02 (1 MAC nearest 18,000); bench
        nearest 18,000, where a burst takes 2,600                 requirements' figures.                           run workload: 2,512 and 2,850 cycles against
        cycles against 1,600.                                                                                      the locked one-MAC goals of 2,600 and 3,200
                                                                                                                   (sign-off goals pass, top run T15)
R2      BIST started while bursts are in flight breaks   high     BIST starts only with the core drained;          bench runs bist and bist_traffic; the
        the SRAM's one-cycle rule around A_BIST_EN and            A_BIST_EN comes from a collar register that      assertions on every memory's pins in
        corrupts bursts.                                          changes with the memory enables low.             the lane
R3      With dec_ready low, completion order across      medium   Order is kept within a lane; across lanes it is  bench run backpressure (scoreboard by tag)
        lanes differs from round-robin order.                     free and the tag identifies the burst.
R4      Under long back-pressure stage A overwrites the  medium   Stage A waits before writing the prefiltered     bench run backpressure (every burst bit for
        one-burst prefiltered memory before stage B               memory until stage B's forward pass of the       bit)
        reads it.                                                 previous burst has finished.
R5      The decision format left the last word and the   medium   116 decisions in 15 words after a header, last   every bench run checks count, padding,
        word count undefined.                                     four slots zero.                                 dec_first and dec_last
R6      A core reset clears the training-code table      high     A table-valid bit, cleared by reset and set by   bench run rst_core
        while bursts are still accepted.                          the ring master; smp_ready low until it is set.
R7      A core reset in mid-burst turns a sample beat    high     A burst without smp_last on its 157th beat is    bench runs rst_core and malformed
        into a header and misframes every later burst.            dropped and counted; framing restarts after its
                                                                  smp_last.
R8      A synchronizer on TRST swallows the first TCK    high     The TAP controller and instruction register are  bench run rst_tap
        edges after release.                                      reset and released directly by jtag_trst_n.
R9      Scan shift checks time ring-to-core scan hops    medium   Ring flops sit at one end of a chain; each hop   sign-off constrained, exceptions, crossings
        between asynchronous clocks in func, jtag and             is bounded at its lockup latch by set_max_delay  and slack at the top on the stitched layout
        bist.                                                     with a hold false path.                          (run T15: ring flops first in each segment)
R10     Top registers balanced to the lane pins carry    high     The top's registers are timed to the lane        flat timing F03: insertion 3.38 ns, skew 0.30
        2.8 ns of skew against the lane flops.                    flops' latency from the views: the lane pins get ns, boundary paths pass at both corners
                                                                  a trunk of their own and the registers' tree
                                                                  waits for the lanes' middle.
R11     The skew split left too little for the derate    medium   Skew is taken without the derate; 0.4 ns lane,   flat timing F03: skew 0.30 ns slow, 0.12 ns
        on the unshared tree.                                     0.3 ns top, 0.1 ns spare.                        fast, top share 0.13 ns; sign-off slack
                                                                                                                   with the derate passes
R12     The die estimate was 1.58:1.                     medium   The die is derived again from the synthesized    floorplan check on the top: 1.600, channels
                                                                  area.                                            20 um, pin sides pass
R13     The SRAM input hold figures were low.            low      Figures corrected; an early memory clock eases   sign-off hold at both corners (lane +0.007 ns,
                                                                  hold.                                            top +0.089 ns); hold buffers 0.99% and 1.98%
C1      A core reset during the table load leaves        high     One loaded bit per entry, cleared by core reset; bench run table_reset
        cleared entries marked valid once the master              a table-valid write is refused with status 0x82
        finishes the load and sets table-valid.                   until every entry has been written since reset.
C2      Stream port delays counted from the clock pin    medium   Port delays count from the mean clock arrival    sign-off timing (sdc and slack checks) at
        with a fixed latency give false hold margin at            at the registers, taken at each corner from the  both corners
        the fast corner.                                          built tree.
C3      A core reset during a decision burst cuts it,    medium   dec_first marks every header word; the decoder   bench run rst_core (reset while decisions
        and the decoder cannot tell the next header               discards an unfinished burst when it sees it.    leave)
        from a decision word.
G1      The Viterbi's forward_last flop opened the       low      Removed; the pipe's gate opens with the forward  lane bench, all runs, and the lane sign-off
        branch pipe for a cycle after the forward pass,           pass alone.                                      of R10 (bench, gatesim, equiv, rtl)
        whose values nothing reads: the last step's pipe
        registers load while the phase is still FORWARD.
G2      The known sums' gate also opened while cov_pipe  low      Term removed.                                    lane bench, MAC unit bench at 1, 2 and 3
        was non-zero, which never happens outside                                                                  MACs, lane sign-off of R10
        COV_LEAD and COV_RUN, because the last read is
        issued four slots before the covariance ends.
G3      The solver's b operands shared the a operands'   low      b has a gate of its own on the operand load.     lane bench, solver unit bench, lane
        gate, which also opens on the swap between an                                                              sign-off of R10
        operation's halves, so they kept their hold
        multiplexers.
G4      The plan said every gated group loses its hold   low      Clock gating corrected: groups that keep         Specification (Clock gating)
        multiplexer, gave 64 gates for every MAC count,           multiplexers, 4 gates more for each further MAC,
        and did not name the MAC array's prefilter phase          the prefilter duty, and the divider state behind
        or the sequencing state behind gates.                     the coefficient gate.
G5      The chain definitions were not written again     medium   tests/defs are written from the final netlists   make gate (test-defs-check, scan shift
        from the netlist after the lane gained and lost           of each release, and make gate compares them.    through all 48 chains)
        flops.
D1      At two MACs the lane's bench would read 1,600    high     Stage A gives up 24 cycles: each unit starts in  both design benches at one and two MACs in
        cycles a burst and the top's 1,604, over the              the cycle its predecessor is done; the prefilter RTL simulation before any layout (1,576
        goal: the covariance (293) and the prefilter              starts once the solver's weights are final, as   lane, 1,580 top; 2,484 and 2,488 at one
        (628) keep fixed lead-in and drain cycles, the            the whitened sums drain, its scale settling      MAC), and the goals of the four whole sign-
        sequencer adds 5 cycles to the 157 beats and the          before its first write; the next header is taken off runs; assertion shift_held (the scale
        dispatcher 4 at the top.                                  once the prefilter has requested its last burst- holds across a burst's writes)
                                                                  memory read, with stage B's header held. One RTL
                                                                  serves both products; the 96-carrier product is
                                                                  laid out and signed off again.
D2      The receive cannot overlap the estimate: each    medium   Cycles taken elsewhere (D1); the next burst is   lane bench at one and two MACs, bit exact;
        burst memory has one port, addressed by the OR            taken only after the prefilter's last read       assertion burst_port_exclusive in the lane,
        of the writer's and readers' addresses, and the           request, and the next estimate waits for stage   live in every bench, seen to fire with the
        lane cannot stall inside a burst (beat 90                 B's start.                                       header taken two cycles early
        written at 0x5A while word 63 is read at 0x3F                                                              (runs/unit_benches.rst)
        sends both to 0x7F).
D3      The derivative's limits carry no die-area goal,  low      The floorplan check holds every outline term of  floorplan check at both levels of both
        so its die could grow unseen.                             both products: lane utilization, the lane's      products, seen to fail on a widened column
                                                                  width against the top's terms, each channel, the (runs/derivative.rst); the outline recorded
                                                                  die against the lane and the terms, the columns  at RTL freeze (Specification, Derivative)
                                                                  and the south strip.
======= ================================================ ======== ================================================ ===========================================
