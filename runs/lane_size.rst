Lane size at the first synthesis
================================

The first synthesis of the whole lane (R01, two MACs) gave 71,699 cells,
7,040 flops and 1,247,588 um2 of cells, against a planned 18,000 cells and
the locked ceiling of 36,000 (synthesis may hold 1.5 times that, 54,000).
Its flops also broke the scan budget: 48 chains of at most 600 hold 28,800
flops, and four lanes of 7,040 with the top's 1,116 need 29,276.

The kit has no full-adder cell, so an adder or accumulator bit costs about
five cells and a register bit with its hold mux two more. Per unit:

============== ======== ====== ==========================================
unit           cells    flops  cause
============== ======== ====== ==========================================
estimator      14,517   1,434  80 parallel 16-bit correlation accumulators
MAC array (2)  19,721   2,130  eight 12 x 18 multipliers and the store
solver         17,539   2,012  shifting column store with three-way muxes
Viterbi        13,813   1,059  32 distance units, one trellis step a cycle
============== ======== ====== ==========================================

Each unit was rebuilt without changing its function, as the model still
defines it bit for bit:

- The estimator works two lags a pass with 16 accumulators: 4,479 cells, 623
  flops, 127 cycles instead of 48.
- The solver keeps its triangle in a 28-slot register file and multiplies
  over two cycles on two real multipliers: 13,382 cells, 1,727 flops, 390
  cycles instead of 345.
- The Viterbi computes its branch metrics over two cycles with 16 distance
  units and updates every add-compare-select every other cycle: 9,456 cells,
  937 flops, forward pass 302 cycles instead of 154.
- The MAC array registers the known sum one word ahead, so only a
  subtraction and the 12-bit saturation follow the memory read.

R02 (``make sizing`` at commit 83b32bb) gave 45,871, 50,761 and 57,848 cells
at 1, 2 and 3 MACs (``sizing.rst``), so the size rule, the count nearest
18,000, sets ``MAC_COUNT`` to 1. The lane then holds 5,759 flops. The bench
measures 2,512 cycles a burst and 2,850 cycles from last sample to last
decision at one MAC (the goals at one MAC are 2,600 and 3,200; the locked
goals, set for two MACs, are 1,600 and 2,000 and are listed as open).

Not done: a Gauss three-multiplier MAC was tried and passed the benches but
saved only 173 cells at one MAC while adding 32 flops and becoming the
tightest path, so it was not kept. A clock-gated register file in the
solver would save about 2,400 cells and was not tried.
