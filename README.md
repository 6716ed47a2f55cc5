# grunion-stirc

grunion-stirc is the space-time interference-rejection equalizer of a GSM and
GSM-R base-station receiver, in IHP SG13G2 at 133 MHz. Four identical hardened
lanes of 32 carriers each sit under a top level that dispatches bursts,
merges decisions and holds the configuration ring node, an IEEE 1149.1 TAP and
the memory BIST controller. A lane estimates the channel over the training
sequence, forms the residual space-time covariance of two antennas at two
samples a symbol, solves it for a whitening prefilter and runs a 16-state
Viterbi estimator that emits each coded bit with a 3-bit reliability.

The design is not signed off. What is closed and what is open is listed
below.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner | 7.518 ns | open | |

## Closed and open

Open: everything in the table above that has no measured figure.

## Using the repository

The test command, also run by continuous integration:

    make ci

The tools that the project needs are the sign-off command `signoff`, the
OpenROAD flow scripts with the IHP SG13G2 kit, Verilator and Python 3 with
NumPy. Synthesis, the router, the simulator and the equivalence check are the
team's tools, described in `tools/README.rst`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/`, `top/`, `common/` (wrappers) |
| `model/` | bit-exact lane model and the vector generator |
| `tb/` | top-level testbench |
| `tests/` | vectors (`cases/`), unit benches, the BIST fault test |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan and placement scripts by level |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
