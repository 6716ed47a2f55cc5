# grunion-stirc

grunion-stirc is the space-time interference-rejection equalizer of a GSM and
GSM-R base-station receiver, in IHP SG13G2 at 133 MHz. Four identical hardened
lanes sit under a top level that dispatches bursts, merges decisions and holds
the configuration ring node, an IEEE 1149.1 TAP and the memory BIST
controller. A lane estimates the channel over the training sequence, forms the
residual space-time covariance of two antennas at two samples a symbol, solves
it for a whitening prefilter, and runs a 16-state Viterbi estimator that emits
each coded bit with a 3-bit reliability.

![top level, routed](runs/readme_top.png)

The RTL is frozen at commit 3f1c76c (`runs/freeze.rst`). Both levels are
signed off: the sign-off command's whole runs on the final layouts end in
SIGNOFF PASS at the lane and at the top, with nothing on the pending list,
and the project's own checks pass on the same layouts. Release 1.0 is commit
bfecaeb: a clean clone of it, rebuilt by `make signoff`, gave SIGNOFF PASS at
both levels, whole and as a release, with every own check and the hand-off
views (`runs/release.rst`).

## Targets and results

Figures come from the runs named in the last column (records in `runs/`),
on the layouts built from commit bfecaeb (top T15, whose layout is that of
40c10b2; the lane R06, whose layout is that of c5670ca) unless the record
names another. The release run rebuilt the same layouts and repeated the
sign-off and flat figures. MAC_COUNT is 1, as the size rule gives from the first
synthesis (the count nearest 18,000 cells).

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 7.518 ns | lane setup +0.424 ns, top +0.711 ns (routed, flow's extraction) | second_pass.rst, closure.rst |
| sign-off slack, lane | 0 ns | setup +0.362 ns, hold +0.007 ns | closure.rst |
| sign-off slack, top | 0 ns | setup +1.119 ns, hold +0.089 ns | closure.rst |
| flat timing, all modes and corners | 0 ns | setup +0.423 ns, hold +0.098 ns | closure.rst (F03) |
| clock insertion to every flop and SRAM clock pin | 5.1 ns | 3.38 ns slow, 1.49 ns fast (flat) | closure.rst (F03) |
| clock skew across the block | 0.8 ns | 0.30 ns slow, 0.12 ns fast (flat); lane 0.25 ns, top 0.13 ns | closure.rst (F03) |
| partition utilization | 53% | 53.0% at global placement, 53.3% placed, 54.7% routed | second_pass.rst |
| die area, lane and top | 2,124,000 and 10,572,000 um2 | 3,613.4 x 585.9 um (2,117,100 um2); 4,106.4 x 2,566.6 um (10,539,500 um2) | sign-off goals |
| top aspect, channels | 1.6:1, at most 25 um | 1.600, 20 um | floorplan check |
| pin sides, routing layers | as planned | pass at both levels | floorplan check |
| static IR drop per rail at full load | lane 0.6%, top 1.0% (2% at 1.25 times in all) | lane 0.025% (51.1 mW); top 0.248% VDD, 0.249% VSS (213.5 mW) | closure.rst |
| hold buffers | 10% of cell area | lane 0.99%, top 1.98% | closure.rst (F03) |
| scan chains | at most 48, 600 flops, within 5% | 48 chains of 501 to 506 | closure.rst |
| scan hops other than at lockup latches | 150 um | lane 112.7 um; top 93.7 um | lane_scan.rst, closure.rst |
| BIST, first TAP shift to status read | 50,000 cycles | 3,006 (RTL and routed netlists) | gate_tools.rst |
| cycles a burst per lane | 2,600 at 1 MAC | 2,512 (top bench), 2,508 (lane bench) | sign-off goals |
| last sample to last decision | 3,200 at 1 MAC | 2,850 (top bench), 2,846 (lane bench) | sign-off goals |
| lane cells | 36,000 (synthesis may hold 1.5 times) | 45,890 synthesized (1 MAC) | sign-off size |
| top cells | 20,000 | 4,830 synthesized, buffers and ties aside | sign-off size |
| mutants caught | 26 of 30, 14 of 20 | lane 26 and 19; top 28 and 17 | closure.rst, mutants.rst |
| coverage | 90% lines and branches | lane 98.3% / 97.6%, top 98.4% / 96.3% | closure.rst |

## Closed and open

Closed:

- The RTL of both levels, bit exact against the reference model. The top's
  bench has eleven runs (workload, each reset alone in mid-traffic,
  back-pressure, malformed bursts, ring, table reset, BIST, BIST in traffic,
  stress), and the lane's own bench, its design bench, has eight (among them
  resets in traffic and in scan mode, stress and a changed training code).
- Both levels placed, clock-tree built, routed with no router, antenna or
  overflow fault, and written to GDS with the lanes merged.
- The whole sign-off runs: SIGNOFF PASS at the lane (29 checks) and at the
  top (30 checks, levels among them), DRC (without the kit's extra rules),
  LVS, IR drop, equivalence, RTL comparison, crossings and slack included.
- The project's own checks: floorplan and scan targets, the chain trace of
  all 48 chains, flat timing in every mode at both corners, insertion and
  skew, hold-buffer area, scan shift through every chain, gate-level BIST,
  known outputs after reset in four states, and the unit benches (19 runs).
- Hand-off views of both levels (`make views`) with the top's timing view
  held to flat timing within 25 ps (`runs/views.rst`), test definitions
  (`tests/defs/`) and integration notes (`doc/integration.rst`).

Open: nothing is on the pending list.

Not checked: the kit's extra DRC rules at the top, which sign-off leaves out
above 10,000 cells as a release does (at the lane they were run once on the
final layout and found no marker, in 2 h 45 min; `runs/closure.rst`). The
density rules are not checked, since the layouts carry no metal fill;
`doc/integration.rst` gives each layer's density and the fill that
integration must add.

## Using the repository

The test command, which continuous integration runs on a clean clone:

    make ci

It runs the function checks (design, bench, coverage, mutants) of both
levels, the lane's flow through global placement with its rule, floorplan
and equivalence checks, the early sign-off of both levels, the BIST fault
test and the unit benches, and ends with a line of counts. `make signoff`
rebuilds both levels to GDS, runs the sign-off command on each, whole and
as a release, runs the project's own checks (flat timing, insertion and
skew, hold-buffer area, floorplan and chain checks, gate-level simulations)
and builds the hand-off views. `make views` builds the views alone from
the final databases, which `make lane gds-top` builds first: GDS, LEF, Liberty at three corners, netlists, SPEF and
one SDC for each mode, under `build/views/` (`runs/views.rst`).

The project needs the sign-off command `signoff`, the OpenROAD flow scripts
with the IHP SG13G2 kit, OpenROAD, KLayout, Verilator, and Python 3 with
NumPy. Synthesis, the router, the simulator and the equivalence check are
the team's tools; `tools/README.rst` gives their versions and which step
each runs.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/`, `top/`, `common/` (wrappers) |
| `model/` | bit-exact lane model and the vector generator |
| `tb/` | top-level testbench |
| `tests/` | vectors (`cases/`), unit benches (the lane's is its design bench), gate-level checks, test definitions (`defs/`), the BIST fault test |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, clock and routing scripts by level |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
