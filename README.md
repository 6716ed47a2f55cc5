# grunion-stirc

grunion-stirc is the space-time interference-rejection equalizer of a GSM and
GSM-R base-station receiver, in IHP SG13G2 at 133 MHz. Four identical hardened
lanes sit under a top level that dispatches bursts, merges decisions and holds
the configuration ring node, an IEEE 1149.1 TAP and the memory BIST
controller. A lane estimates the channel over the training sequence, forms the
residual space-time covariance of two antennas at two samples a symbol, solves
it for a whitening prefilter, and runs a 16-state Viterbi estimator that emits
each coded bit with a 3-bit reliability.

![top level of the 96-carrier product, routed (T24)](runs/readme_top.png)

The 128-carrier derivative's top, routed (T25), is `runs/readme_top128.png`;
both pictures are the routed DEFs drawn by the open viewer and scaled to 800
pixels.

Release 1.2 builds two products from the same sources: `stirc`, the
96-carrier product with one MAC a lane, and `stirc128`, the 128-carrier
derivative with two (Specification, Derivative). The lane's stage A gives up
24 cycles a burst, so that two MACs meet the requirements' 1,600 cycles a
burst at the top with 20 to spare; the 96-carrier product takes the same RTL
and is laid out and signed off again. The records are `runs/derivative.rst`
(this release) and `runs/release.rst` (the release runs).

Release 1.2 is commit 484c41e. A clean clone, placed where the sign-off
command's lock check applies and rebuilt by `make signoff` (on commit 7409d45,
whose layouts and sign-off inputs 484c41e leaves as they are), gave SIGNOFF
PASS in the whole runs of all four levels, with nothing on the pending list,
and in the release runs of both tops; the two lanes' release runs miss one
bar, the mutant score of the locked design bench alone (Closed and open). The
project's own checks pass on the same layouts, the derivative's gate and view
checks after 484c41e mended two faults of the build that the run found. The
rebuilt DEFs equal those of the record runs (`runs/release.rst`).

On the second machine that the project ran on, clean clones of commits
ffa9d2c and b22fd28 rebuilt by `make signoff` gave the same four DEFs and
figures: the 96-carrier product's lane and top ended SIGNOFF PASS whole and
its top as a release too; the derivative's lane and top ended SIGNOFF OPEN
on two pending rows of survivor 21, so that the derivative top's release,
which reads the lane's run, failed on its level check; every project check
of both products passed (`runs/release.rst`, Rebuild on a later machine,
and Rebuild of commit b22fd28).

Since release 1.2 the tops' RTL has changed in both products, and this is
the state that the figures below describe. Two reset crossings are mended: a
ring reset cleared the ring node's request while the core read it, so that a
write handed to the core could be lost or land in another register, and a
core reset cleared the BIST status while the TAP read it, so that BIST_STATUS
could read done and failed on good memories; a TAP reset could also cut
short the BIST start pulse. The ring node's request now clears with the core,
the TAP's done clears with the core reset, and the start pulse clears with
the core reset (`runs/reset_crossings.rst`). The TAP's synchronized done is
also cleared by the start pulse, so that BIST_STATUS shows the last run's
result when TCK is stopped through the whole run; before, it kept the
previous run's (`runs/bist_status.rst`). The unit benches of both mends fail
on the RTL before them and pass now. The tops were laid out again around the
same lanes (T24, T25; the lanes' DEFs are those of R11 and R12), with a scan
stitch that no longer leaves a chain short, and `make signoff` on commit
a9b6e44 gave SIGNOFF PASS in the whole runs of all four levels, with nothing
on the pending list, and in the release runs of both tops; the two lanes'
release runs miss the mutant bar of the design bench alone, as before. Every
project check of both products passed in that run. The interface and
integration notes were brought up to date with it.

Release 1.1 is commit 0e6d4df and release 1.0 commit bfecaeb; each was rebuilt
from a clean clone by `make signoff` and gave SIGNOFF PASS at both levels,
whole and as a release (`runs/release.rst`). Each stays buildable from its
commit: check it out in a clean clone and run `make signoff`, which rebuilds
its layouts from its own RTL and scripts. The repository holds no tags, so
releases are named by commit.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
The 1.1 column is from the layouts built at commit fc928b4 (lane R10, top
T17, flat F04). The other two columns are the present products: the lanes
built at commit bcb3770 (R11, R12, release 1.2's, rebuilt with the same DEFs
since) and the tops built at commit c121b18 (T24, T25), with the flat checks
F11 and F12, all from `make signoff` on commit a9b6e44
(`runs/bist_status.rst`) unless the record names another. Release 1.2's
own tops (T18, T19, flat F07, F08) are in `runs/derivative.rst` and
`runs/release.rst`. F11 and F12 read the layouts with sign-off's RC corners;
1.1's F04 read the nominal parasitics at both corners. `MAC_COUNT` is 1 in the 96-carrier product, as the size
rule gives from the first synthesis, and 2 in the derivative.

| target | limit | 1.1 | 96 carriers | 128 carriers | runs |
|---|---|---|---|---|---|
| cycles a burst per lane, top bench | 2,600 at 1 MAC; 1,600 at 2 | 2,512 | 2,488 | 1,580 | sign-off goals (T17, T24, T25) |
| cycles a burst, lane bench | as above | 2,508 | 2,484 | 1,576 | sign-off goals (R10, R11, R12) |
| last sample to last decision, top bench | 3,200 at 1 MAC; 2,000 at 2 | 2,850 | 2,833 | 1,925 | sign-off goals |
| last sample to last decision, lane bench | as above | 2,846 | 2,829 | 1,921 | sign-off goals |
| carriers served | 96 at 1 MAC, 128 at 2 | 96 | 96 | 128 | from the above |
| lane power, design bench's workload | 1.1 on: at most 43.4 mW (96 carriers) | 23.6 mW | 23.1 mW | 26.9 mW | sign-off power (R10, R11, R12) |
| top power, all four lanes on back-to-back bursts | reported | 103.3 mW | 101.6 mW | 116.9 mW | sign-off power (T17, T24, T25) |
| lane standard-cell area, routed | 1.1 on: at most 797,700 um2 (96 carriers) | 775,609 um2 | 778,962 um2 | 842,747 um2 | sign-off (R10, R11, R12) |
| lane synthesized cells | 36,000 (synthesis may hold 1.5 times) | 39,638 | 39,803 | 44,950 | sign-off size |
| lane flops | reported | 5,759 | 5,782 | 5,912 | derivative.rst |
| top cells, own logic | 20,000 | 4,830, buffers and ties aside | 4,868 | 4,868 | sign-off size |
| sign-off slack, lane | 0 ns | setup +0.405, hold +0.034 ns | setup +0.379, hold +0.077 ns | setup +0.129, hold +0.085 ns | sign-off slack (R10, R11, R12) |
| sign-off slack, top | 0 ns | setup +0.865, hold +0.102 ns | setup +0.930, hold +0.108 ns | setup +0.808, hold +0.104 ns | sign-off slack (T17, T24, T25) |
| flat timing, all five modes, slow and fast corners | 0 ns | setup +0.477, hold +0.067 ns | setup +0.275, hold +0.037 ns | setup +0.050, hold +0.081 ns | make checks-flat (F04, F11, F12) |
| clock insertion to every flop and SRAM clock pin | 5.1 ns | 3.41 slow, 1.51 fast | 3.55 slow, 1.50 fast | 3.50 slow, 1.48 fast | make checks-flat |
| clock skew across the block | 0.8 ns | 0.42 slow, 0.16 fast | 0.34 slow, 0.16 fast | 0.29 slow, 0.14 fast | make checks-flat |
| partition utilization | 53% | 55.2% routed | 55.3% routed | 55.5% routed | sign-off (R10, R11, R12) |
| die area, lane | 96 carriers: 2,124,000 um2 (ceiling) | 3,492.5 x 567.0 um, 1,980,236 um2 | 3,497.3 x 567.0 um, 1,982,958 um2 | 3,600.0 x 582.1 um, 2,095,632 um2 | sign-off goals, floorplan check |
| die area, top | 96 carriers: 10,572,000 um2 (ceiling) | 3,985.4 x 2,491.0 um, 9,927,811 um2 | 3,985.4 x 2,491.0 um, 9,927,811 um2 | 4,082.4 x 2,551.5 um, 10,416,244 um2 | sign-off goals, floorplan check |
| top aspect, channels, outline terms | 1.6:1, at most 25 um | 1.600, 20 um | 1.600, 20 um, every term held | 1.600, 20 um, every term held | floorplan check |
| pin sides, routing layers | as planned | pass | pass | pass | floorplan check |
| static IR drop per rail at full load | lane 0.6%, top 1.0% (2% at 1.25 times in all) | lane 0.023%; top 0.329% VDD, 0.127% VSS | lane 0.027%; top 0.281% VDD, 0.128% VSS | lane 0.028%; top 0.160% VDD, 0.134% VSS | sign-off ir |
| hold buffers | 10% of cell area | lane 1.34%, top 1.90% | lane 1.37%, top 2.63% | lane 1.28%, top 1.98% | make checks-flat |
| scan chains | at most 48, 600 flops, within 5% | 48 of 501 to 506 | 48 of 501 to 508 | 48 of 511 to 517 | make gate, make check-chains-top |
| scan hops other than at lockup latches | 150 um | lane 112.1 um; top 107.6 um | lane 102.5 um; top 137.9 um | lane 136.4 um; top 121.5 um | lane floorplan check; make check-chains-top |
| BIST, first TAP shift to status read | 50,000 cycles | 3,006 | 3,006 (routed netlists) | 3,006 (routed netlists) | make gate |
| each ACS in one cycle | one cycle | met | met | met | the Viterbi's metric registers take one step's add, compare and select |
| mutants caught, all and control | 26 of 30, 14 of 20 | lane 26 and 19; top 27 and 16 | lane 26 and 19 (25 and 19 by the design bench alone); top 27 and 16 | lane 26 and 19 (25 and 19 by the design bench alone; 25 of 30 on the previous machine); top 27 and 16 | mutants.rst, derivative.rst |
| coverage, lines and branches | 90% | lane 98.3% / 97.6%, top 98.4% / 96.3% | lane 98.3% / 97.6%, top 98.5% / 96.3% | lane 98.3% / 97.6%, top 98.5% / 96.3% | sign-off coverage |

## Closed and open

Closed since release 1.2, on the present layouts (T24, T25):

- The tops' reset crossings: a ring reset no longer changes the request that
  the core reads, a core reset makes BIST_STATUS read not done at once and no
  read mixes flags from before and after it, and a TAP reset no longer cuts
  short a BIST start. `ring_reset_tb` and `tap_bist_tb` fail on the RTL
  before the mend (72 and 33 errors) and pass (`runs/reset_crossings.rst`).
- BIST_STATUS with TCK stopped from the start until after the run: it now
  shows that run's result, not the previous run's. `tap_bist_tb` fails on
  the RTL before the mend (3 errors) and passes; `make unit` passes 25 of 25
  runs (`runs/bist_status.rst`).
- The whole scan chains, the lane's and the top's flops together, within 5%
  of the longest in both products (501 to 508 and 511 to 517 flops), and the
  top's scan hops within 150 um, both judged by `make check-chains-top`
  (`runs/bist_status.rst`, Layout).
- SIGNOFF PASS in the whole runs of all four levels and in both tops'
  release runs, from `make signoff` on commit a9b6e44, with the pending list
  empty; on this machine the derivative lane's mutant check again sets its
  survivor 21 aside (26 of 30), so the two `tool:` rows of the previous
  machine are gone (`runs/derivative.rst`, Survivor 21 on the present
  machine).
- The top's slew at sign-off's slow RC corner: T20 left one port net at
  1.029 ns against 1 ns; the flow now repairs slew to 20% under its limit.
- Interface, Clocks and resets: a ring write in scan mode takes effect only
  when its byte 2 enters at least six `clk` cycles after the previous
  access's; the interface now says so.

Closed, for release 1.2:

- The derivative's throughput and latency: 1,580 cycles a burst and 1,925
  from the last sample at the top (1,576 and 1,921 in the lane's bench),
  against 1,600 and 2,000, from 24 cycles taken off the lane's stage A in one
  RTL for both products (`runs/derivative.rst`, Specification, Cycle budget).
  Both locked design benches pass every run, bit exact, at one and two MACs.
- Both products laid out from the same scripts with each product's outline
  terms: the lanes at 53% (55.3% and 55.5% routed), the tops 1.600:1 with
  20 um channels and pins on their edges, every outline term held by the
  floorplan check, which fails a widened column (Specification, Derivative).
- Every target of the requirements on each product's own layouts: timing in
  all five modes at both corners, flat and at each level, insertion and skew,
  IR drop within the shares, hold buffers, 48 chains within 5%, scan shift
  through every chain, BIST through the TAP on the routed netlists in 3,006
  cycles, four-state known outputs after reset, and the 96-carrier product's
  power and area targets of 1.1 (23.1 mW, 778,962 um2).
- The sign-off command's whole runs: SIGNOFF PASS at each lane (30 checks)
  and each top (31, levels among them) in the record runs and the release
  1.2 run, DRC (the lanes' without the kit's extra rules, which were run
  separately), LVS, IR drop, equivalence, RTL comparison, crossings, slack, the record and the mutant bars (the
  lanes' with their extra bench) included; the tops' release runs too (31
  checks). On the previous machine the derivative's lane and top ended
  SIGNOFF OPEN on two `tool:` rows; on the present one they pass (above).
- The top's seven mutant survivors of 1.1 answered in the unit benches, and
  the lanes' new survivor given a bench of its own (`runs/mutants.rst`,
  `runs/unit_benches.rst`); the unit benches, now 25 runs, built by the
  team's simulator.
- Hand-off views, test definitions (`tests/defs/`, `tests/defs/stirc128/`)
  and integration notes of both products (`doc/integration.rst`). The flat
  checks and the views' slow and fast parasitics use sign-off's RC corners
  (capacitance 12% over and under the nominal extraction) since F07 and F08;
  the derivative's flat setup slack is then +0.050 ns, inside a lane's
  second MAC unit, on the lane sign-off's own worst path (+0.129 ns there):
  the clock skew on it is the same in both, and the data path is slower
  flat, since the router's extraction that the flat check reads holds about
  4% more capacitance on its nets than sign-off's own (`runs/flat_timing.rst`). The tops' sign-off times the
  lanes by those views; both tops' whole runs on commit 71e021e end SIGNOFF
  PASS with the same worst slack (`runs/views.rst`). Each timing view is written in
  a session of one corner; `make view-delays` shows each fast view with
  about 0.41 of its slow view's clock-to-output (`runs/views.rst`,
  Clock-to-output at each corner).
- Antennas on the top's nets into the lanes, which sign-off's antenna deck
  passes even with the top's diodes taken out: `make antenna-top` runs a copy
  of the kit's deck in which a diode counts only on the layers that join it,
  and finds no marker on either product's merged top, nor on the lanes run
  alone; it finds 138 unprotected gates on a copy of the top without its
  diodes (`runs/antenna.rst`).

Open:

- The lanes' release runs: the mutant bar is met in the whole runs (26 of
  30) with the lane's short-reset bench, which a release leaves out. The
  locked design bench alone catches 25 of 30 in the 96-carrier lane, one
  short of 85%, and 25 of 30 in the derivative's in the present run (24 in
  some earlier runs, since sign-off sets its survivor 21, which changes no
  output, aside in some runs and not in others). Every survivor but one changes no output; that one (the
  `launched` flag losing its reset) shows only under a reset shorter than a
  cycle in scan mode, in the one cycle after stage B starts. Of the others,
  1, 19, 21 and 22 (24 in the derivative) of both lanes are proved by
  `make formal` to change no register; the derivative's 11 rests on
  analysis (`runs/derivative.rst`, Survivors proved to change no
  register). The design bench is
  locked and the design is not changed to remove a mutant, so this bar stays
  missed at a release; three attempts are in `runs/derivative.rst`. The
  pending list cannot hold it for the 96-carrier lane, whose whole run
  passes the check.
- The derivative lane's mutant score at its whole run rests on sign-off's
  own analysis setting survivor 21 aside, which stops at a fixed CPU limit
  of about 20 s: it did on this machine and on the first, and not on the
  previous one, where the lane and top ended SIGNOFF OPEN on two `tool:`
  rows. On a slower machine the rows would come back, with `make formal`'s
  proof that mutant 21 changes no register standing in
  (`runs/derivative.rst`).
- The reset crossings are listed in sign-off's crossings check with scheme
  `other`, which it takes on the written reason; the unit benches test them.
  A reset whose assertion falls within the setup and hold window of the edge
  that samples it can still be seen by some flops and not others
  (`runs/reset_crossings.rst`, Weaknesses).
- The TAP's clear of done at a start relies on the core having cleared done
  two TCK edges after the start pulse rose: about 30 ns against 200 ns at
  the specified 10 MHz, so a TCK above about 60 MHz would break it. No bench
  runs TCK faster than 10 MHz (`runs/bist_status.rst`, Weaknesses).
- The tightest output hold and, in the 96-carrier product, the tightest
  input setup are known only as bounds, because the top's sign-off runs
  report only their tightest paths of each group; flat timing's port slack
  counts from another mean clock arrival and does not stand in
  (`doc/integration.rst`, Timing at the ports).

The kit's extra DRC rules: the tops' sign-off runs include them, since the
tops' own cells are under 10,000 with the lanes as black boxes (862 rules in
the rebuild of ffa9d2c, and no note of their absence in any top report on
record), which earlier versions of this README denied. The lanes' sign-off runs leave
them out above 10,000 cells, as a release does; separate runs of the
sign-off command's DRC with them on the 1.2 lanes (R11 and R12, 3 h 28 min
and 3 h 48 min) found no marker (`runs/derivative.rst`, DRC with the kit's
extra rules). Not checked: the density rules, since the layouts carry no
metal fill; `doc/integration.rst` gives each layer's density and the fill
that integration must add, for both products.

## Using the repository

The test command, which continuous integration runs on a clean clone:

    make ci

It runs the function checks (design, bench, coverage, mutants) of both
levels of the 96-carrier product and the design, bench and coverage checks
of both levels of the derivative, the lane's flow through global placement
with its rule, floorplan and equivalence checks, the early sign-off of both
levels, the BIST fault test, the unit benches and the formal proofs of the
solver's `half` flag, of the MAC unit's known sums and of the lane's
prefilter loads (each with its planted fault; `make formal` adds the
solver's `first_pending`, about six minutes),
and ends with a line of counts. CI leaves to `make signoff` the derivative's mutants, its layouts and
every check on them.

`make signoff` rebuilds both products to GDS side by side, runs the sign-off
command on each level, whole and as a release, runs the project's own checks
(flat timing, insertion and skew, hold-buffer area, floorplan and chain
checks, gate-level simulations, the strict antenna run of the top, `make
formal`) and builds the hand-off views; each product's
log is `build/logs/PRODUCT.log`. A product alone builds with
`make PRODUCT=stirc128 ...` (the derivative, under `build/stirc128/`) or
plain `make ...` (the 96-carrier product, under `build/`): for instance
`make lane gds-top`, then `make views`, which writes GDS, LEF, Liberty at
three corners, netlists, SPEF and one SDC for each mode under
`build/views/` (`runs/views.rst`).

The project needs the sign-off command `signoff`, the OpenROAD flow scripts
with the IHP SG13G2 kit, OpenROAD, KLayout, Verilator, Yosys with its
ABC, and Python 3 with NumPy. Synthesis, the router, the simulator and the equivalence check are
the team's tools; `tools/README.rst` gives their versions and which step
each runs.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/`, `top/`, `common/` (wrappers) |
| `model/` | bit-exact lane model and the vector generator |
| `tb/` | top-level testbench |
| `tests/` | vectors (`cases/`), unit benches (the lane's is its design bench), gate-level checks, test definitions (`defs/`, the derivative's in `defs/stirc128/`), the BIST fault test, formal proofs (`formal/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, clock and routing scripts; each product's flow configurations and outline terms |
| `signoff/` | sign-off configurations of both products, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
