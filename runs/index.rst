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
final top.
