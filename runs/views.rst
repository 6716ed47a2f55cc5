Hand-off views
==============

``make views`` (``flow/views.mk``) writes the views of the lane and of the top
from their final routed databases and the committed constraints, into
``build/views/stirc_lane`` and ``build/views/stirc``. The databases are read as
they stand. A level's views are redone when the content of its final database
or GDS changes, and the make target never starts a layout run. Every view
comes from a router session of its own with four threads, and each timing
view is written in a session of its own for its corner. Release 1.0's views
come from the layouts of the lane of commit c5670ca and the top of commit
40c10b2, and release 1.1's from the layouts of commit fc928b4 (lane R10, top
T17).

======================= ========================================= ==============================================
view                    lane                                      top
======================= ========================================= ==============================================
GDS                     ``stirc_lane.gds``                        ``stirc.gds`` (lanes merged),
                                                                  ``stirc_without_lanes.gds``
LEF abstract            ``stirc_lane.lef``                        ``stirc.lef``
Liberty                 ``stirc_lane_{slow,typ,fast}.lib``        ``stirc_{slow,typ,fast}.lib``
netlist                 ``stirc_lane.v``, ``stirc_lane.pg.v``     ``stirc.v``, ``stirc.pg.v``
SPEF                    ``stirc_lane_{slow,fast}.spef``           ``stirc_{slow,fast}.spef``
SDC, one file a mode    func, bist, shift, capture                func, jtag, bist, shift, capture
======================= ========================================= ==============================================

The merged GDS is the one that the flow writes for the top, which already
holds the lane's layout. In ``stirc_without_lanes.gds`` each lane is an
instance of an empty ``stirc_lane`` cell that keeps only the lane's outline
(prBoundary) and its pin shapes and labels, so that the lane's GDS can be
merged into it by name. The abstracts come from ``write_abstract_lef
-bloat_occupied_layers``, with each input's gate area written without a layer
as the lane's abstract for the top already was. The timing views are written
from the func constraints without the ports' driving cell. The SDC files are
written by the router from each mode's committed constraints on the routed
level, so they name the register clock pin that the port budgets count from
(``-reference_pin``) and need none of the sign-off procedures
(``at_mean_arrival``) that the committed files source. Their exceptions keep no reasons, which stand in the
committed files.

Parasitics
----------

The platform's extraction rules hold one RC corner, which the flow and the
sign-off extraction also start from, so the slow and the fast SPEF of a level
come from the same extraction. The kit also ships minimum, nominal and
maximum rule files for the same extractor. On the lane of 1.0 they gave 2.6
to 2.9 times the capacitance of the platform's rules, so they were not used.
They were not tried again on the lane of 1.1. Its figure is the sum of the
``*D_NET`` totals in ``stirc_lane_slow.spef`` from ``make views``.

============================= ============ ============
lane extraction, rules        1.0          1.1
============================= ============ ============
platform (used)               442 pF       403 pF
kit, nominal                  1,152 pF     not run
kit, maximum                  1,285 pF     not run
============================= ============ ============

All three timing views of a level use this extraction. In 1.0 the lane's
views were then the same as those that the top was built with (``make
views-lane``), to within 0.01 ps of rounding. In 1.1 the lane's abstract, GDS
and three Liberty views from ``make views`` are the same files, byte for
byte, as those that the top was built with and signed off with (T17).

Read-back
---------

Each level's views are read back in the router with both netlists. The
abstract is read beside the kit's LEF and must have supply pins and
obstructions, each Liberty view and each netlist must have the abstract's
pins, the SPEF files must annotate every loaded driver, and each mode's SDC
is read on the netlist. A warning of the timer fails the read-back. Lines of
the runs named below, of the lane and then of the top, first of 1.0:

.. code-block:: text

   readback lef: 192 signal pins, 2 supply pins, 6 obstructions, 3613.44 x 585.9 um
   readback lib slow: 192 pins as in the abstract
   readback netlist stirc_lane.v: 298960 instances, 192 ports as in the abstract
   readback spef slow: every loaded driver annotated (12 tie cells or drivers without load)
   readback sdc func: 1 clocks, 138 inputs
   readback lef: 261 signal pins, 2 supply pins, 7 obstructions, 4106.4 x 2566.62 um
   readback netlist stirc.pg.v: 134352 instances, 261 ports as in the abstract
   readback sdc capture: 3 clocks, 166 inputs
   views gds: merged top holds 4 lanes, each 774748 instances and 503831 shapes
   views gds: top alone holds 4 empty lanes of 747 pin and outline shapes, 81 cells against 335 merged

and of 1.1:

.. code-block:: text

   readback lef: 192 signal pins, 2 supply pins, 6 obstructions, 3492.48 x 567.0 um
   readback lib slow: 192 pins as in the abstract
   readback netlist stirc_lane.v: 271205 instances, 192 ports as in the abstract
   readback spef slow: every loaded driver annotated (13 tie cells or drivers without load)
   readback sdc func: 1 clocks, 138 inputs
   readback lef: 261 signal pins, 2 supply pins, 7 obstructions, 3985.44 x 2491.02 um
   readback netlist stirc.pg.v: 129957 instances, 261 ports as in the abstract
   readback sdc capture: 3 clocks, 166 inputs

The GDS check of 1.1 passed as well, but the run's log kept none of its lines.

In 1.0 the read-back failed once on an abstract with one pin taken out
(``stirc_slow.lib and stirc.lef differ in their pins``), and the GDS script
failed on the lane's GDS given as the top's.

The top's timing view against flat timing
-----------------------------------------

``make views-check`` measures every arc of the top's view on the flat design
at the same corner and compares the two (``flow/scripts/views_arcs.tcl``,
``flow/scripts/check_top_liberty.tcl``). The flat design is the top's hand-off
netlist with the lane's linked into each ``u_lane*``, with both levels'
SPEF, as flat timing links it. It is timed with the func constraints without
the driving cell, with zero port delays against the related clock and no
clock uncertainty. An arc of the view is read at zero slew, the first point
of every table, because the flat ports have no driver. A delay arc is read
at the port load of the constraints (20 fF) plus the pin's own capacitance,
since the table's load counts that capacitance and starts at it.

============================== =================================================================
arc of the view                flat measurement
============================== =================================================================
setup, hold                    period minus setup slack, minus hold slack, with the 5% derates
clock to output, early, late   arrival at the port after the launching edge, without derates
clock tree, early, late        earliest and latest clock latency at any register (lanes and
                               memories included), by edge at the port and at the register,
                               without derates
============================== =================================================================

The view holds the derated paths inside its setup and hold arcs, and leaves
its delay and clock tree arcs without derates, so that the level above
derates them with its own cells. The view also holds none of the exceptions at its ports.
The bounds on ``rst_n`` and ``ring_rst_n`` (``set_max_delay
-ignore_clock_latency``) and the untimed scan outputs of the operating modes
are left to the constraints of the level above, and the view keeps their plain
arcs, so the flat design is measured without those exceptions.

Every arc must lie within 25 ps of flat timing. That is half of the
specification's 50 ps hold uncertainty, the smallest margin that it keeps at
a port, so that the view's error can never use more than half of it. At the
operating period it is a ninth of the setup uncertainty.

The run of 1.0 is ``make views`` at commit 44d7e99, on the lane's database of
12:04 and the top's database of 16:15, which holds the lanes' clock trunk
(commits 148dce5 and 0a55c00). The run of 1.1 is ``make views`` on the
layouts of commit fc928b4 (R10, T17). In both runs every view of both levels
read back and the check passed. Each corner has 838 arcs in both releases,
which are 222 setup, 220 hold, 190 late and 190 early clock to output, and 8
late and 8 early clock tree arcs. Worst difference, view minus flat, in ns:

====== ============ ======== ========
corner arc          1.0      1.1
====== ============ ======== ========
slow   setup        +0.0008  -0.0001
slow   hold         +0.0001  +0.0001
slow   output late  +0.0064  +0.0096
slow   output early -0.0059  -0.0047
slow   tree late    +0.0009  +0.0002
slow   tree early   +0.0000  +0.0001
typ    setup        +0.0016  +0.0009
typ    hold         -0.0001  +0.0001
typ    output late  +0.0016  +0.0031
typ    output early -0.0033  -0.0030
typ    tree late    +0.0010  +0.0001
typ    tree early   +0.0001  +0.0001
fast   setup        +0.0013  +0.0004
fast   hold         +0.0001  +0.0001
fast   output late  -0.0017  -0.0019
fast   output early -0.0024  -0.0024
fast   tree late    +0.0009  +0.0002
fast   tree early   +0.0009  +0.0001
====== ============ ======== ========

The check passes in both releases. The largest differences are on outputs,
where the load falls between two points of the table and the view
interpolates. The worst of 1.1 is +0.0096 ns against the limit of 0.025 ns,
at the late output arc of ``scan_out[41]`` at the slow corner. The top's arcs
at the slow corner carry its clock insertion. Inputs such as ``smp_data[4]``
must be held 2.70 ns after ``clk`` at the port in 1.0, and ``smp_data[23]``
2.61 ns in 1.1. The latest clock to output is 6.23 ns in 1.0
(``scan_out[36]``) and 6.12 ns in 1.1 (``scan_out[38]``).

In 1.0 the same check on the slow view of the database of 16:12, with the late
clock-to-output table of ``dec_valid`` lowered by 0.1 ns, failed as it must:

.. code-block:: text

   FAIL slow output_max dec_valid rise: view 3.8636, flat 3.9634 ns
   slow  output_max   190   -0.0998    0.0250  dec_valid rise (clk)
   top views against flat timing: FAIL

How the comparison was set
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first runs were on the top's database of 15:49, at the slow corner. The
flat design was first measured with the mode's derates on every arc, the
mode's exceptions, and the port load alone. Outputs then missed by about 5%
of their delay, the derate, and 194 arcs had no flat path, because func mode
leaves the scan outputs untimed and bounds the resets by set_max_delay.
Measured without derates on the delay arcs, outputs of the ring still missed
by up to 0.33 ns, and the resets, timed against the bound, by up to 3.6 ns.
Without the port exceptions every arc had a path, and with the pin's own
capacitance in the load the ring outputs met as well.

=========================================== ======================================= ========
flat measurement, slow                      difference seen                         no path
=========================================== ======================================= ========
mode's derates and exceptions, port load    -0.276 ns, ``dec_first`` late output    194
delay arcs without derates                  -3.633 ns, ``rst_n`` setup;             192
                                            -0.334 ns, ``ring_out_data[0]``
port exceptions off                         -0.334 ns, ``ring_out_data[0]``         0
pin capacitance in the load                 +0.009 ns at most (``dec_data[2]``)     0
=========================================== ======================================= ========

Read-back of the top
--------------------

On the top's databases of 16:05 and 16:12 the read-back of ``stirc.v``
failed, and ``make views`` stopped there. The router warned that 11 nets bear
the name of a cell, such as ``lane_trunk_down``, and the read-back ended with:

.. code-block:: text

   views: stirc: the timer warned on reading stirc.v and its views

The lanes' clock trunk of commit 148dce5 gave each of its buffers and the net
that it drives one name (``lane_trunk_root``, ``lane_trunk_down`` and the
rest). Commit 0a55c00 names the nets apart, and the top's database of 16:15
read back without a warning. The timing check gave the same figures on the
databases of 16:12 and 16:15, and passed within 9 ps on the database of 15:49,
before the trunk.

Not checked
-----------

- The lane's own timing views against flat timing of the lane. They are the
  views that the top was built with, and the flat check of the top reads them
  only through its clock tree arcs.
- Arcs away from zero slew and from the 20 fF port load, and the views'
  minimum period and pulse width arcs.
- Other modes in the timing views, which come from func mode only. The test
  modes stand in the SDC files.
- The timing of the written SDC files against the committed constraints.
  They are only read back without a warning.
- DRC and LVS of ``stirc_without_lanes.gds``, LVS of the netlists with
  supplies, and the abstracts' antenna values.
- Separate RC corners from extraction rules of their own, for which the
  platform has no rules. Since release 1.2 the slow and fast parasitics
  rescale the typical extraction as sign-off does (Sign-off's RC corners,
  below).

In 1.0 ``make views`` took 1 min 20 s from an empty folder, in up to 1.2 GB,
at commit 4f4e15f on the same databases. The run of 1.1 was not timed.

Release 1.2
-----------

``make views`` and ``make PRODUCT=stirc128 views`` in the clean clone of the
release run (runs/release.rst, on commit 484c41e) wrote and read back the views
of both levels of both products. The derivative's Liberty libraries carry its
name (``stirc128_slow``, ``stirc128_lane_slow`` and so on), and its read-back
found 192 lane pins at each corner as in the abstract. The tops' timing views
against flat timing, one session a corner: the worst difference is +0.0090 ns
in the 96-carrier product and +0.0100 ns in the derivative (slow, output
delay of a scan output), against 0.025 ns.

Sign-off's RC corners
---------------------

Until now each level's slow and fast SPEF were the same nominal extraction,
and every timing view was written from it. Sign-off times the slow corner
with the extraction's capacitance 12% higher and the fast corner with it 12%
lower. The views now follow it: ``stirc_typ.spef`` and
``stirc_lane_typ.spef`` are the extraction, the slow and fast files rescale
its capacitance unit to 1.12 and 0.88 pF, each corner's Liberty view is
written from its own corner's file, the read-back reads all three, and the
check against flat timing links the same corner's files. The flat checks
use the same corners (``flat_timing.rst``, F07 and F08).

``make views`` and ``make PRODUCT=stirc128 views`` on the 1.2 layouts (commit
a432308 with this change in the working tree) read back every view of both
levels of both products and pass the check. Worst difference, view minus
flat, in ns, against 0.025 ns:

====== ============ ========== ==========
corner arc          1.2        1.2, 128
====== ============ ========== ==========
slow   setup        +0.0008    -0.0001
slow   hold         +0.0001    -0.0001
slow   output late  +0.0090    +0.0116
slow   output early -0.0046    -0.0051
typ    output late  +0.0025    +0.0035
fast   output late  +0.0015    +0.0021
fast   output early -0.0024    -0.0020
fast   hold         -0.0001    +0.0001
====== ============ ========== ==========

The largest differences are still the late output arcs of scan outputs at the
slow corner (``scan_out[47]`` and ``scan_out[36]``).

The lane views that the top's layout reads (``build/stirc_lane/views``) still
come from the nominal extraction at every corner, since a change there would
lay the top out again. The top's sign-off now times its lanes by the
hand-off views instead ([vars] ``lane_timing``), and ``make signoff`` builds
the lane's hand-off views with the layouts. On the 1.2 layouts, ``signoff run
--only slack`` with the hand-off views gives the same worst slack as the
record runs in both products (setup +1.2055 and hold +0.0703 ns, against
+1.206 and +0.070 in T18; +1.2526 and +0.0999 ns, against +1.253 and +0.100
in T19), because the worst paths lie in the top's own logic. 32 of the 120
slack items differ; the largest change is the lane's minimum period arc at
the slow corner, whose margin falls from 0.463 to 0.275 ns as in the flat
check.

The tops' whole sign-off runs on commit 71e021e (``signoff run
signoff/stirc.toml -j 4`` and the same for ``stirc128``, side by side, 42
minutes, on the lanes' whole runs of the same layouts) end SIGNOFF PASS with
31 checks each, record 20 of 20::

    PASS  slack        120 of 120 items passed, 244 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS stirc: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS stirc128: 31 passed; not applicable: frozen, rebuilt, faults


Clock-to-output at each corner
------------------------------

A level's timing view written in a session that holds several corners takes
the slow corner's clock-to-output at every corner, which would hide hold
misses at the top. Every view here comes from a session of one corner (the
lane's views that the top's layout reads, ``Makefile``, ``lane_views.tcl``;
the hand-off views, ``flow/views.mk``, ``views_timing.tcl``). ``make
view-delays`` prints, for each of these, the first entry (least load and
input slew) of the rising-edge ``cell_rise`` table from ``clk`` of every
output pin (``flow/scripts/view_delays.py``). On the build of the clean clone
of commit ffa9d2c (``release.rst``, Rebuild on a later machine), whose
layouts are R11, T18, R12 and T19, ``make view-delays`` and ``make
PRODUCT=stirc128 view-delays`` gave, in ns (least, median, largest; the
median ratio of fast to slow in the last column):

============================== ==================== ==================== ==================== =====
views                          slow                 typical              fast                 ratio
============================== ==================== ==================== ==================== =====
lane, top's layout, 96         2.481 2.610 3.471    1.574 1.653 2.206    1.057 1.111 1.481    0.425
lane, hand-off, 96             2.559 2.679 3.628    1.574 1.653 2.206    1.028 1.086 1.415    0.402
top, hand-off, 96              3.888 4.236 6.553    2.459 2.628 3.978    1.670 1.743 2.566    0.412
lane, top's layout, 128        2.477 2.565 3.389    1.566 1.625 2.134    1.060 1.097 1.428    0.428
lane, hand-off, 128            2.536 2.625 3.562    1.566 1.625 2.134    1.037 1.074 1.364    0.409
top, hand-off, 128             3.766 4.066 6.568    2.383 2.537 3.935    1.620 1.684 2.501    0.413
============================== ==================== ==================== ==================== =====

Each fast view has the fast corner's clock-to-output, about 0.41 of the slow
one's; the hand-off views' slow and fast corners differ from the top's layout
views by the RC scaling of sign-off's corners. The figure is a report, not a
check. Given a copy of the lane's hand-off views with the slow file in place
of the fast one, the script prints a ratio of 1.000 for fast.
