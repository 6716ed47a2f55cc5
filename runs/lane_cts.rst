Lane clock tree
===============

The lane's tree is built from the clock pin at the middle of the south edge
with clusters of at most 8 sinks (the kit's fanout limit), 50 um clusters and
buffers every 100 um. Sinks are the 5,759 flops and the eight memory clock
pins (``A_CLK`` and ``A_BIST_CLK`` of four memories, joined in the wrapper).
The lane's share is 2.8 ns of insertion and 0.4 ns of skew. Timing is
repaired after the tree in ``lane_post_cts.tcl``, once the port budgets count
from the clock's mean arrival, at both corners with a hold margin of 0.1 ns.
``flow/scripts/lane_figures.tcl`` measures insertion and skew over every sink,
one corner a session, without the OCV derate (``make figures-lane-STAGE``).

Cause and fix
-------------

The tree builder put the memory pins on a tree of their own, with a few
buffers, and balanced it apart from the registers. At the slow corner it
reached them 0.4 to 0.75 ns before the flops::

    memory pin u_mem_surv.g_256x64.u_macro/A_CLK 1.151 ns
    clock slow: 5767 sinks, insertion 1.913 ns, earliest 1.151 ns
                (u_mem_surv.g_256x64.u_macro/A_CLK), skew 0.762 ns, flops 1.857 to 1.913 ns

After the tree, each memory clock net is hung from the register tree by a
copy of the branch above the nearest flop's leaf, up to the first net with
room for another sink, and the branch that fed the memory alone is removed.
Hung two levels higher than the flops' leaves, the memories came 0.26 ns
before the earliest flop and the skew was 0.47 ns, so they are hung beside the
leaves. In one run the builder had made the memories' leaves of inverters,
and a buffer in their place inverted the memory clock (5.5 ns of insertion
at ``u_mem_ant0``); the copy now takes the leaf's own cell, inverter or
buffer. In another, every parent net near ``u_mem_pref`` already had 8 sinks,
which is why a whole branch is copied.

========================== ========== ========= ========== =========
stage, corner              insertion  skew      memories   flops
========================== ========== ========= ========== =========
tree builder alone, slow   1.913 ns   0.762 ns  1.15-1.46  1.86-1.91
hung two levels up, slow   1.919 ns   0.471 ns  1.45-1.66  1.71-1.92
hung beside leaves, slow   1.875 ns   0.116 ns  1.76-1.85  1.81-1.88
hung beside leaves, fast   0.849 ns   0.051 ns  0.80-0.84  0.81-0.85
global route, slow         1.899 ns   0.181 ns             1.74-1.90
global route, fast         0.839 ns   0.071 ns             0.77-0.84
========================== ========== ========= ========== =========

The memories lose the early clock that the tree builder gave them, which
cost the read paths into the capture registers about 0.4 ns: worst setup
slack after the repair fell from +0.52 to +0.09 ns at the slow corner, and
was +0.43 ns at global route. Hold repair at both corners inserted 399 hold
buffers (5,478 um2, 0.66% of cell area) after the tree and 483 (0.77%) by
global route.

Not checked here: the figures at the typical corner, and skew between the
lane's clock pin and the top's registers, which the top measures.
