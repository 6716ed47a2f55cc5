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

Release 1.1 recovers power and area in the lane with clock gates, with the
function, throughput and every target of 1.0 unchanged and the design benches
locked as 1.0 has them (`runs/power_area.rst`). A lane draws 23.6 mW on its
design bench's workload against 51.1 mW, and holds 775,609 um2 of routed
standard cells against 839,697 um2; both levels are laid out again around
the smaller lane. Both levels are signed off: the sign-off command's whole
runs on the 1.1 layouts end in SIGNOFF PASS at the lane and at the top, with
nothing on the pending list, and the project's own checks pass on the same
layouts. Release 1.1 is commit 0e6d4df (tag `v1.1`): a clean clone of it,
placed where the sign-off command's lock check applies and rebuilt by
`make signoff`, gave SIGNOFF PASS at both levels, whole and as a release,
with every own check and the hand-off views, and layouts identical to those
of the record runs (`runs/release.rst`). The README and records after it add
the records of that run and a stronger merger bench.

Release 1.0 is commit bfecaeb (tag `v1.0`): a clean clone of it, rebuilt by
`make signoff`, gave SIGNOFF PASS at both levels, whole and as a release.
It stays buildable from that commit: `git checkout v1.0` (or bfecaeb) in a
clean clone, then `make signoff`, which rebuilds its layouts from its own
RTL and scripts.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
The 1.0 column is from the layouts built at bfecaeb (top T15, lane R06), the
1.1 column from the layouts built at commit fc928b4 (top T17, lane R10)
unless the record names another. MAC_COUNT is 1, as the size rule gives from
the first synthesis (the count nearest 18,000 cells).

| target | limit | 1.0 | 1.1 | run (1.1) |
|---|---|---|---|---|
| lane power, design bench's workload | 1.1: at most 43.4 mW (15% below 1.0) | 51.1 mW | 23.6 mW | power_area.rst (R10) |
| lane standard-cell area, routed | 1.1: at most 797,700 um2 (5% below 1.0) | 839,697 um2 | 775,609 um2 | power_area.rst (R10) |
| top power, all four lanes on back-to-back bursts | reported | 213.5 mW | 103.3 mW | power_area.rst (T17) |
| lane synthesized cells, cell area | reported | 47,832; 964,879 um2 | 39,638; 896,917 um2 | power_area.rst |
| sign-off slack, lane | 0 ns | setup +0.362 ns, hold +0.007 ns | setup +0.405 ns, hold +0.034 ns | power_area.rst (R10) |
| sign-off slack, top | 0 ns | setup +1.119 ns, hold +0.089 ns | setup +0.865 ns, hold +0.102 ns | power_area.rst (T17) |
| flat timing, all five modes, slow and fast corners | 0 ns | setup +0.423 ns, hold +0.098 ns | setup +0.477 ns, hold +0.067 ns | power_area.rst (F04) |
| clock insertion to every flop and SRAM clock pin | 5.1 ns | 3.38 ns slow, 1.49 ns fast | 3.41 ns slow, 1.51 ns fast | power_area.rst (F04) |
| clock skew across the block | 0.8 ns | 0.30 ns slow, 0.12 ns fast | 0.42 ns slow, 0.16 ns fast | power_area.rst (F04) |
| partition utilization | 53% | 54.7% routed | 55.2% routed | power_area.rst (R10) |
| die area, lane | 2,124,000 um2 (ceiling) | 3,613.4 x 585.9 um, 2,117,114 um2 | 3,492.5 x 567.0 um, 1,980,236 um2 | sign-off goals |
| die area, top | 10,572,000 um2 (ceiling) | 4,106.4 x 2,566.6 um, 10,539,500 um2 | 3,985.4 x 2,491.0 um, 9,927,800 um2 | sign-off goals |
| top aspect, channels | 1.6:1, at most 25 um | 1.600, 20 um | 1.600, 20 um | floorplan check |
| pin sides, routing layers | as planned | pass | pass | floorplan check |
| static IR drop per rail at full load | lane 0.6%, top 1.0% (2% at 1.25 times in all) | lane 0.025%; top 0.248% VDD, 0.249% VSS | lane 0.023%; top 0.329% VDD, 0.128% VSS | power_area.rst |
| hold buffers | 10% of cell area | lane 0.99%, top 1.98% | lane 1.34%, top 1.90% | power_area.rst (F04) |
| scan chains | at most 48, 600 flops, within 5% | 48 chains of 501 to 506 | 48 chains of 501 to 506 | make gate |
| scan hops other than at lockup latches | 150 um | lane 112.7 um; top 93.7 um | lane 112.1 um; top 107.6 um | lane floorplan check; top stitch |
| BIST, first TAP shift to status read | 50,000 cycles | 3,006 | 3,006 (routed netlists) | make gate |
| cycles a burst per lane | 2,600 at 1 MAC | 2,512 (top bench), 2,508 (lane bench) | 2,512 (top bench), 2,508 (lane bench) | sign-off goals |
| last sample to last decision | 3,200 at 1 MAC | 2,850 (top bench), 2,846 (lane bench) | 2,850 (top bench), 2,846 (lane bench) | sign-off goals |
| each ACS in one cycle | one cycle | met | met: each state's metric register takes one step's add, compare and select | lane bench (2,508 cycles a burst) |
| lane cells | 36,000 (synthesis may hold 1.5 times) | 45,890 | 38,731 | sign-off size |
| top cells | 20,000 | 4,830, buffers and ties aside | 4,830, buffers and ties aside | sign-off size |
| mutants caught | 26 of 30, 14 of 20 | lane 26 and 19; top 28 and 17 | lane 26 and 19; top 27 and 16 | mutants.rst |
| coverage | 90% lines and branches | lane 98.3% / 97.6%, top 98.4% / 96.3% | lane 98.3% / 97.6%, top 98.4% / 96.3% | sign-off coverage |

## Closed and open

Closed, for release 1.1:

- The RTL of both levels, bit exact against the reference model on the
  design benches that 1.0 has, which are locked. The top's bench has eleven
  runs (workload, each reset alone in mid-traffic, back-pressure, malformed
  bursts, ring, table reset, BIST, BIST in traffic, stress), and the lane's
  own bench, its design bench, has eight (among them resets in traffic and
  in scan mode, stress and a changed training code).
- The lane's power and area targets: 23.6 mW (at most 43.4) and 775,609 um2
  (at most 797,700), with 65 clock gates whose test enable is `scan_en`
  (`runs/power_area.rst`, Specification, Clock gating), and the lane and the
  top laid out again around the smaller lane at 53% and 1.6:1 with 20 um
  channels.
- Both levels placed, clock-tree built, routed with no router or antenna
  fault, and written to GDS with the lanes merged.
- The whole sign-off runs: SIGNOFF PASS at the lane (29 checks) and at the
  top (30 checks, levels among them), DRC (without the kit's extra
  rules), LVS, IR drop, equivalence, RTL comparison, crossings and slack
  included.
- The project's own checks: floorplan and scan targets, the chain trace of
  all 48 chains, flat timing in every mode at both corners, insertion and
  skew, hold-buffer area, scan shift through every chain, gate-level BIST,
  known outputs after reset in four states, and the unit benches (20 runs,
  among them the dispatcher and merger bench, now free of its same-edge
  race and judging the merger's round robin with two to four lanes
  waiting, and a bench of the clock gate), built by the team's simulator.
- Hand-off views of both levels (`make views`) with the top's timing view
  held to flat timing within 25 ps (`runs/views.rst`), test definitions
  written from the 1.1 netlists (`tests/defs/`) and integration notes
  (`doc/integration.rst`).

Open: nothing is on the pending list.

Not checked: the kit's extra DRC rules at the top, which sign-off leaves out
above 10,000 cells as a release does (at the 1.0 lane they were run once on
the final layout and found no marker, in 2 h 45 min, `runs/closure.rst`; they
were not run on the 1.1 lane). The density rules are not checked, since the
layouts carry no metal fill; `doc/integration.rst` gives each layer's density
and the fill that integration must add.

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
