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
R05   lane    routed       +0.262      0         +0.116    40       0     836,235      lane_route.rst, lane_signoff.rst
T04   top     placement    +1.242      0         +0.072    --       --    120,324      top_place.rst
T12   top     routed       +0.735      0         +0.109    37       0     132,589      top_route.rst, top_signoff.rst
F01   both    routed       +0.262      0         +0.047    --       0     968,224      final.rst
R06   lane    routed       +0.424      0         +0.099    35       0     839,697      second_pass.rst
T13   top     routed       +1.341      0         +0.092    263      0     131,127      second_pass.rst
F02   both    routed       +0.423      0         +0.076    --       0     970,824      second_pass.rst
T14   top     routed       +0.229      0         +0.114    24       --    133,553      closure.rst
T15   top     routed       +0.711      0         +0.110    5        0     134,041      closure.rst
F03   both    routed       +0.423      0         +0.098    --       0     973,738      closure.rst
R07   lane    routed       +0.489      0         +0.011    --       0     808,270      power_area.rst
R08   lane    routed       +0.320      0         +0.037    --       0     792,330      power_area.rst
R09   lane    routed       +0.123      0         +0.007    --       0     779,408      power_area.rst
R10   lane    routed       +0.405      0         +0.034    --       0     775,609      power_area.rst
T16   top     routed       +1.161      0         +0.074    --       0     132,470      power_area.rst
T17   top     routed       +0.865      0         +0.102    --       0     130,444      power_area.rst
F04   both    routed       +0.477      0         +0.067    --       0     906,053      power_area.rst
===== ======= ============ =========== ========= ========= ======== ===== ============ ====================

Area is standard-cell area without the memories (284,370 um2 a lane); F01
is one lane and the top. Hold is the worst at either corner. Overflow counts the global-route edges
over the capacity held back for detailed routing, each with free tracks. The run
records of the clock tree, scan and sign-off are ``lane_cts.rst``,
``lane_scan.rst``, ``lane_signoff.rst``, ``top_signoff.rst``,
``flat_timing.rst``, ``gate_sims.rst``, ``second_pass.rst``,
``unit_benches.rst``, ``mutants.rst``, ``gate_tools.rst``, ``views.rst``,
``closure.rst`` and ``release.rst``. T14 is the top rebuilt on the restitched
chains, whose clock tree took the lane pins round the west column; T15 is the
final top of release 1.0. R07 to R10 are the lane's clock-gating steps of
release 1.1, with slack and hold from sign-off's timing check, and R10 the
lane of release 1.1; T16 is the top around the R09 lanes, and T17 the top of
release 1.1 around the R10 lanes, with its tree built of stronger buffers.
