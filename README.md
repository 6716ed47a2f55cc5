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

The RTL is frozen at commit 3f1c76c (`runs/freeze.rst`). The design is not
signed off: the sign-off command gives SIGNOFF OPEN at both levels, and
what is closed and what is open is listed below.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`),
on the layouts built from commit 4e0f5b1 (the lane's from c5670ca, which
the later commits leave unchanged) unless the record names another.
MAC_COUNT is 1, as the size rule gives from the first synthesis (the count
nearest 18,000 cells).

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 7.518 ns | lane setup +0.424 ns, top +1.341 ns (routed, flow's extraction) | second_pass.rst |
| hold, fast and slow corners | 0 ns | lane +0.099 / +0.290 ns, top +0.092 / +0.305 ns | second_pass.rst |
| sign-off slack, lane | 0 ns | setup +0.362 ns, hold +0.007 ns | second_pass.rst |
| sign-off slack, top | 0 ns | setup +1.538 ns, hold +0.074 ns | second_pass.rst |
| flat timing, all modes and corners | 0 ns | setup +0.423 ns, hold +0.076 ns (shift, fast) | second_pass.rst |
| clock insertion to every flop and SRAM clock pin | 5.1 ns | 3.24 ns slow, 1.42 ns fast (flat) | second_pass.rst |
| clock skew across the block | 0.8 ns | 0.37 ns slow, 0.15 ns fast (flat); lane 0.25 ns, top 0.15 ns | second_pass.rst |
| partition utilization | 53% | 53.0% at global placement, 53.3% placed, 54.7% routed | second_pass.rst |
| top aspect, channels | 1.6:1, at most 25 um | 1.600, 20 um | floorplan check |
| pin sides, routing layers | as planned | pass at both levels | floorplan check |
| static IR drop per rail | lane 0.6%, top 1.0% | lane 0.025% (48.0 mW); top 0.21% VDD, 0.18% VSS (200.6 mW) | second_pass.rst |
| hold buffers | 10% of cell area | lane 0.93%, top 2.16% | second_pass.rst |
| scan chains | at most 48, 600 flops, within 5% | 48 chains of 501 to 506 | second_pass.rst |
| scan hops other than at lockup latches | 150 um | lane 112.7 um; top 88.0 um | lane_scan.rst, second_pass.rst |
| BIST, first TAP shift to status read | 50,000 cycles | 3,006 (RTL and routed netlists) | gate_sims.rst |
| cycles a burst per lane | 1,600 locked (2 MACs); 2,600 at 1 MAC | 2,512 at 1 MAC (open against 1,600) | bench workload |
| last sample to last decision | 2,000 locked (2 MACs); 3,200 at 1 MAC | 2,850 at 1 MAC (open against 2,000) | bench workload |
| lane cells | 36,000 (synthesis may hold 1.5 times) | 45,871 synthesized (1 MAC); sign-off's size check passes | sizing.rst |
| top cells | 20,000 | 5,093 synthesized, 8,097 placed (sign-off size check) | second_pass.rst |
| mutants caught | 26 of 30, 14 of 20 | top 28 and 17; lane 24 (open) and 19 | CI, second_pass.rst |
| coverage | 90% lines and branches | lane 98.3% / 97.6%, top 98.4% / 96.3% | CI |

## Closed and open

Closed:

- The RTL of both levels, bit exact against the reference model on 60
  bursts, in eleven bench runs (workload, each reset alone in mid-traffic,
  back-pressure, malformed bursts, ring, table reset, BIST, BIST in traffic,
  stress); coverage above 96%.
- Both levels placed, clock-tree built, routed with no router, antenna or
  overflow fault, and written to GDS with the lanes merged; lane views at
  three corners.
- At the lane, the whole sign-off run on its final layout says SIGNOFF OPEN:
  all 27 checks that apply pass, DRC (without the kit's extra rules), LVS,
  IR drop, power, gate simulation, equivalence and slack among them, and
  only mutants are open.
- At the top, the whole sign-off run on its final layout says SIGNOFF OPEN:
  26 checks pass, DRC (without the kit's extra rules), LVS, IR drop,
  antenna, routing, slack, gate simulation and mutants among them, and
  equivalence, RTL comparison, levels and goals are open.
- The project's own checks: floorplan and scan targets, flat timing in every
  mode at both corners, insertion and skew, hold-buffer area, scan shift
  through all 48 chains, gate-level BIST, known outputs after reset in four
  states.

Open, each in `signoff/pending` with its figure:

- The throughput and latency goals: 2,512 and 2,850 cycles at one MAC, which
  the size rule sets, against locked goals set for two MACs (1,600 and
  2,000). The goals of one MAC are 2,600 and 3,200, which both figures meet.
- The lane's mutant score, 24 of 30 against 26. The six survivors change no
  output (the reasons stand in `signoff/pending`). The lane's own bench,
  now among the sign-off benches, catches a reset synchronizer one stage
  short, which the top's bench cannot see.
- Equivalence and RTL comparison at the top, where the sign-off command
  compares the lanes' scan inputs that the top's chains rewire (a tool
  limit; a trace of all 48 chains stands in).
- The top's levels check, which stays open while the lane is open.

Not checked: the kit's extra DRC rules, which sign-off leaves out above
10,000 cells as a release does (a lane run with them had not finished after
70 minutes), and the density rules, since the layouts carry no metal fill.

## Using the repository

The test command, which continuous integration runs on a clean clone:

    make ci

It runs the function checks (design, bench, coverage, mutants) of both
levels, the lane's flow through global placement with its rule, floorplan
and equivalence checks, the early sign-off of both levels and the BIST fault
test, and ends with a line of counts. `make signoff` rebuilds both levels to
GDS, runs the sign-off command on each, and runs the project's own checks
(flat timing, insertion and skew, hold-buffer area, gate-level simulations,
the floorplan check). `make unit` runs the unit benches: 13 runs pass, and
three fail as listed misses of the benches (`runs/unit_benches.rst`).

The project needs the sign-off command `signoff`, the OpenROAD flow scripts
with the IHP SG13G2 kit, OpenROAD, KLayout, Verilator, and Python 3 with
NumPy. Synthesis, the router, the simulator and the equivalence check are
the team's tools; `tools/README.rst` gives their versions and which step
each runs.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/`, `top/`, `common/` (wrappers) |
| `model/` | bit-exact lane model and the vector generator |
| `tb/` | top-level testbench, which is also the lane's |
| `tests/` | vectors (`cases/`), unit benches, the BIST fault test |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, clock and routing scripts by level |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
