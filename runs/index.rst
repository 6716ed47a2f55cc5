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
===== ======= ============ =========== ========= ========= ======== ===== ============ ====================

Area is standard-cell area without the memories (284,370 um2 a lane).
