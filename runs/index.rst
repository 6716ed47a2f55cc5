Runs
====

Each row is a run that decided something. Its record is the file named in the
last column. Slack is setup at the slow corner unless the record says
otherwise; hold is not repaired before the clock tree.

===== ======= ============ =========== ========= ========= ======== ===== ============ ====================
run   level   stage        WNS (ns)    TNS (ns)  hold (ns) overflow DRC   area (um2)   record
===== ======= ============ =========== ========= ========= ======== ===== ============ ====================
R01   lane    synthesis    met (est.)  --        --        --       --    1,247,588    lane_size.rst
R02   lane    synthesis    met (est.)  --        --        --       --    679,693      lane_size.rst, sizing.rst
R03   lane    placement    -2.18       -443      --        --       --    --           lane_place.rst
R04   lane    placement    +0.025      0         --        --       --    807,007      lane_place.rst
R05   lane    routed       +0.262      0         +0.116    23       0     836,235      lane_route.rst, lane_signoff.rst
T04   top     placement    +1.242      0         +0.072    --       --    120,324      top_place.rst
T12   top     routed       +0.735      0         +0.109    37       0     132,589      top_route.rst, top_signoff.rst
F01   both    routed       +0.262      0         +0.047    --       0     968,224      final.rst
R06   lane    routed       +0.424      0         +0.099    33       0     839,697      second_pass.rst
T13   top     routed       +1.341      0         +0.092    37       0     131,127      second_pass.rst
F02   both    routed       +0.423      0         +0.076    --       0     970,824      second_pass.rst
T14   top     routed       +0.229      0         +0.114    24       --    133,553      closure.rst
T15   top     routed       +0.711      0         +0.110    5        0     134,041      closure.rst
F03   both    routed       +0.423      0         +0.098    --       0     973,738      closure.rst
R07   lane    routed       +0.489      0         +0.011    6        0     808,270      power_area.rst
R08   lane    routed       +0.320      0         +0.037    111      0     792,330      power_area.rst
R09   lane    routed       +0.123      0         +0.007    161      0     779,408      power_area.rst
R10   lane    routed       +0.405      0         +0.034    6        0     775,609      power_area.rst
T16   top     routed       +1.161      0         +0.074    9        0     132,470      power_area.rst
T17   top     routed       +0.865      0         +0.102    281      0     130,444      power_area.rst
F04   both    routed       +0.477      0         +0.067    --       0     906,053      power_area.rst
R11   lane    routed       +0.379      0         +0.077    124      0     778,962      derivative.rst
T18   top     routed       +1.206      0         +0.070    158      0     131,695      derivative.rst
F05   both    routed       +0.463      0         +0.021    --       0     910,657      derivative.rst
R12   lane128 routed       +0.129      0         +0.085    89       0     842,747      derivative.rst
T19   top128  routed       +1.253      0         +0.100    16       0     131,682      derivative.rst
F06   both128 routed       +0.264      0         +0.071    --       0     974,429      derivative.rst
F07   both    routed       +0.275      0         +0.025    --       0     910,657      flat_timing.rst
F08   both128 routed       +0.050      0         +0.081    --       0     974,429      flat_timing.rst
T20   top     routed       +1.165      0         +0.111    372      0     132,888      reset_crossings.rst
T21   top128  routed       +0.590      0         +0.107    3        0     137,252      reset_crossings.rst
T22   top     routed       +1.326      0         +0.088    17       0     132,273      reset_crossings.rst
T23   top128  routed       +1.298      0         +0.091    6        0     134,081      reset_crossings.rst
F09   both    routed       +0.275      0         +0.089    --       0     911,235      reset_crossings.rst
F10   both128 routed       +0.050      0         +0.081    --       0     976,828      reset_crossings.rst
T24   top     routed       +0.930      0         +0.108    4        0     132,740      bist_status.rst
T25   top128  routed       +0.808      0         +0.104    7        0     133,752      bist_status.rst
F11   both    routed       +0.275      0         +0.037    --       0     911,702      bist_status.rst
F12   both128 routed       +0.050      0         +0.081    --       0     976,499      bist_status.rst
===== ======= ============ =========== ========= ========= ======== ===== ============ ====================

Area is standard-cell area without the memories (284,370 um2 a lane); F01
is one lane and the top. Hold is the worst at either corner. Overflow counts the global-route edges
over the capacity held back for detailed routing, each with free tracks. The run
records of the clock tree, scan and sign-off are ``lane_cts.rst``,
``lane_scan.rst``, ``lane_signoff.rst``, ``top_signoff.rst``,
``flat_timing.rst``, ``gate_sims.rst``, ``second_pass.rst``,
``unit_benches.rst``, ``mutants.rst``, ``gate_tools.rst``, ``views.rst``,
``closure.rst``, ``release.rst`` and ``antenna.rst`` (checks on the 1.2
layouts). T14 is the top rebuilt on the restitched
chains, whose clock tree took the lane pins round the west column; T15 is the
final top of release 1.0. R07 to R10 are the lane's clock-gating steps of
release 1.1, with slack and hold from sign-off's timing check, and R10 the
lane of release 1.1; T16 is the top around the R09 lanes, and T17 the top of
release 1.1 around the R10 lanes, with its tree built of stronger buffers.

The overflow of R07 to R10, T16 and T17 is the router's last count of the
global route stage, taken after the repairs on the global routes (and at the
top after the clock retune), just before detailed routing. In all six, every
counted edge still has free tracks. The counts are from the build logs of the runs,
each matched to its run by the routed cell area: ``build/lane_r1.log`` (R07),
``build/lane_r2.log`` (R08), ``build/lane_r3.log`` (R09),
``build/lane_r5.log`` (R10), ``build/top_r3.log`` (T16, whose sign-off run in
``build/so_top_r3`` also gives its setup slack) and ``build/top_r5.log``
(T17). The clean rebuilds of release 1.1 route R10 and T17 again with the same
counts. No figure of these rows is missing, although the flow folders keep
only the latest run of a level and have been rebuilt since. Three earlier
figures had been read at other points of the stage and are now read as the
rest: in logs of the same layouts, R05's 40 was the track count of the first
global route (39 edges, 23 at the end of the stage), R06's 35 the track
overflow left before the last incremental reroute (33 edges at the end), and
T13's 263 the edge count of the first global route (37 at the end).

R11, T18 and F05 are the 96-carrier product of release 1.2, R12, T19 and F06
the 128-carrier derivative (level names ending in 128), each from its
layout's first pass, with sign-off's figures; their overflow is the same last
count of the global route stage, from the flow's ``5_1_grt.log``. F07 and
F08 are the flat checks of the same layouts again, with sign-off's RC
corners in place of the flow's nominal parasitics at both corners.

The clean rebuild of commit ffa9d2c on the later machine (``release.rst``,
Rebuild on a later machine) routed R11, T18, R12 and T19 again into the same
DEFs (same sha256), so their rows, figures and layout pictures
(``readme_top.png``, ``readme_top128.png``) stand for it; its flat checks
repeated F07 and F08 (setup +0.275 and +0.050 ns, hold +0.025 and
+0.081 ns). The derivative's whole sign-off runs there end SIGNOFF OPEN on
two pending rows (``derivative.rst``, Survivor 21 on another machine).

The clean rebuild of commit b22fd28 (``release.rst``, Rebuild of commit
b22fd28) routed the same four DEFs once more, with the same sign-off figures
and flat checks.

Until the tops of T20 to T23, no layout was built after the rebuild of
ffa9d2c but those. Runs in between read its layouts: the lanes' DRC with the kit's extra rules on R11 and R12, no marker in 862 rules
(``derivative.rst``, DRC with the kit's extra rules), and the views'
clock-to-output by corner (``views.rst``, Clock-to-output at each corner).
The mutants check alone, run again on the lanes' RTL, gave the same scores
(``derivative.rst``, Survivors proved to change no register).

T20 and T21 are the tops laid out again with their reset crossings mended,
around the lanes R11 and R12 (same DEFs); T20 failed sign-off's slew limit on
one port net, and T22 and T23 are the tops laid out once more with slew
repaired to 20% under its limit. F09 and F10 are the flat checks of T22 and
T23 with their lanes, with sign-off's RC corners. Their overflow is the last
count of the global route stage, from the flow's ``5_1_grt.log``
(``reset_crossings.rst``).

T24 and T25 are the tops laid out again with the TAP's BIST status mended,
around the same lanes, and F11 and F12 their flat checks
(``bist_status.rst``).
