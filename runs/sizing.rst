Lane sizing by MAC count
========================

The lane was synthesized for each accepted ``MAC_COUNT`` with the parameter
given on the synthesis command alone, so the RTL's default is unchanged.
Each run used the slow corner, the lane's flow constraints and the same
synthesis script as the flow, and met the 7.518 ns clock by the synthesis
estimate. The command was::

    make sizing

which synthesizes the same copy of the sources as the lane's own synthesis
into ``build/stirc_lane/sizing/macN/`` for N = 1, 2 and 3, and prints the
table below from each run's cell counts.

========== ============ ========= ======= ================ ==================
MAC_COUNT  cells        buffers   flops   cell area (um2)  with memories (um2)
========== ============ ========= ======= ================ ==================
1          45,871       1,891     5,759   679,693          964,062
2          50,761       2,006     5,889   734,396          1,018,765
3          57,848       2,187     6,183   814,706          1,099,075
========== ============ ========= ======= ================ ==================

Cells are standard cells without the synthesis buffers (``sg13g2_buf_*``),
which placement removes and rebuilds. Flops are the plain reset flops before
the scan swap, which adds 14.5 um2 to each. The memories add 284,370 um2 at
every count.

Each MAC unit costs about 5,000 to 7,000 cells and 130 to 290 flops. Every
count lies far above the estimate of 18,000 cells a lane and the ceiling of
36,000 in the lane's limits, so the size rule (the count nearest 18,000)
gives 1. The figures follow the lane RTL as it stood when the runs were made,
and move with it. The placed lane, at the RTL's default count of 1, holds
53,631 cells, because placement removes the synthesis buffers and adds its
own for wire length, fan-out and timing.
