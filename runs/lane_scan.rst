Lane scan stitching
===================

The lane's 5,759 scan flops are stitched into twelve chains between
``scan_in[11:0]`` and ``scan_out[11:0]`` by ``flow/scripts/scan_stitch.tcl``,
which ``scan_order.py`` plans from the flops' places. The chains are written
one a line (scan_in pin, flops in shift order, scan_out pin) to
``build/stirc_lane/scan_chains.txt``. ``flow/scripts/check_floorplan.tcl``
traces the chains in a database through buffers, delay cells and inverter
pairs, and checks their count, lengths, balance, ends, longest hop and the
chain file.

Runs
----

============================== ============== =========== ================================
plan                           stitched after longest hop result
============================== ============== =========== ================================
bands by height, out and back  skip-IO place  614.5 um    fails: holes in the flop spread
slabs by x, nearest neighbour  skip-IO place  128.8 um    3,435 um once placed with pins
and 2-opt
same                           placement with 203.8 um    fails: pockets behind one-flop
                               pins                       corridors
slabs, 2-opt, segment moves,   placement with 113.2 um    passes
four starts                    pins
============================== ============== =========== ================================

Bands of equal count across the full width ran into the blocks of logic
without flops (the multiplier and the Viterbi's distance units leave holes
of about 200 um). Slabs of equal count from west to east, each a path from
a nearest-neighbour start improved by 2-opt with hops over 100 um weighted
heavily, stayed under 130 um at the skip-IO placement.

Stitching there did not hold, because the placement with pins moves every
flop that drives or reads a port towards its pin. The reset synchronizer's
flops went to the ``rst_n`` pin on the west edge, 3,435 um from their chain
neighbours in the Viterbi's slab::

    FAIL  no scan hop over 150 um (longest 3435.2 um,
          u_viterbi.sv_din\[60\]$_DFF_PP0_ -> u_rst_sync.stage1$_DFF_PN0_)

The stitch now runs after the placement with pins (``POST_GLOBAL_PLACE_TCL``).
There two slabs held pockets of flops joined to the rest by a single column
of flops (a product register across the multiplier), and 2-opt alone left
hops of 204 and 241 um. Moves of whole segments next to a long hop, turned if
need be, and four starting corners a slab brought the longest hop to 113 um.
The planner also tries slanted slab boundaries when a plan's longest hop is
over 120 um.

The resizer later rebuilt some chain links as inverter pairs from an inverter
that the flop's output already had, which the first trace took for a broken
chain (lengths 48, 44, 126 and so on). The trace now follows inverters with
their polarity.

The check was seen to fail on a database with one flop moved 400 um and one
link cut, and on one without chains::

    FAIL  twelve chains each from scan_in[k] to scan_out[k] (12 traced, lengths 479,480,480,100,...)
    FAIL  chains within 5% of the longest (shortest 100, 20.8% of 480)
    FAIL  no scan hop over 150 um (longest 414.5 um, ...)

Not checked here: a shift simulation through the chains, and hops measured
along the routed wires (hops are Manhattan distances between cell centres).
