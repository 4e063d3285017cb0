# Ongaret-CCU

Ongaret-CCU is the coherence controller and L2 front end for one group of eight
accelerator clusters, in ASAP7 at 1.0 GHz. Each partition (`ccu_part`, hardened
once and placed eight times) holds a cluster's 16 KB write-through cache with
timestamp leases, a write-combining buffer, the outstanding-request table and
the fence unit. The group top (`ccu_top`) arbitrates the eight partitions onto
two L2 slice links, returns fills and acknowledgments, and hosts the register
ring master. The design is described in [doc/plan.rst](doc/plan.rst), its ports
and registers in [doc/interface.rst](doc/interface.rst).

![routed top](runs/ccu_top_routed.png)

The picture is the routed top of release 1.1 (T22), drawn by `make pictures`.
It shows the eight partitions in two rows facing the spine, the clusters
abutting north and south, and the L2 links leaving the east edge. The spine's
wiring at its east end is in [runs/ccu_top_spine.png](runs/ccu_top_spine.png),
the top's clock trunk in [runs/ccu_top_clock.png](runs/ccu_top_clock.png), and
the routed partition in [runs/ccu_part_routed.png](runs/ccu_part_routed.png).

## Status

**Release 1.1 is commit 6a36c70 (tag `v1.1`); release 1.0 is 7347792 (tag
`v1.0`). The partition is signed off (P16, SIGNOFF PASS). The top is not signed off: T22's whole run fails two hold
items at FF (-2.3 ps on seven cluster request inputs), and its drop group is
open on the two 'tool:' rows.** Its routing, levels, goals and record groups
had not ended when this commit was made, so its verdict line and its rows in
`runs/signoff.csv` are not yet written.
`runs/signoff.csv` holds P16's figures and T21's, and the record of the runs in
[runs/release_1_1.rst](runs/release_1_1.rst).

Release 1.1 was made in two steps. `make signoff SIGNOFF_FLAGS=--record` ran
end to end from a clean clone of c6cf0a5 with an empty build folder (2 h 47 min
on 23 December 2026): the partition P16 passed whole, the top T21 failed one
item of its crossings group (a lockup latch of the top's ring chain took its scan
input from the first stage of the ring reset synchronizer), and every own check
passed. 6a36c70 keeps each synchronizer's stages together in the top's scan
passes. The top was then built again from synthesis in the same clone (T22, on
P16's views, since the partition's inputs did not change), and `make
signoff-top SIGNOFF_FLAGS=--record` and the own checks judged it.

What release 1.1 adds to release 1.0:

- A clock structure for the top designed from the data flow: a trunk from the
  west port to a root between the middle columns, a binary trunk over equal
  wires to a tap under each column and its two partition pins, held to M6 and
  M7, and a top branch of the partition's own kinds of cell that the tree
  builder's tree hangs from (`flow/top/trunk.tcl`,
  [runs/top_clock_trunk.rst](runs/top_clock_trunk.rst)). Hold and delay cells
  at the top fell from 20,091 (T16) to 5,991 (T22).
- Partition budgets with the top's pessimism (cluster link 504 ps setup and
  -29 ps hold, L2 link 330 and 380 ps; plan, section Timing budgets).
- Scan chains of the top that take one leaf tree at a time, with 53 lockup
  latches at the hops (`flow/top/scan_stitch_leaf.tcl`).
- Five repairs in the partition's RTL: no beat of a partition between the two
  beats of a WRITE, a held STORE that stalls the port wherever it sits in the
  store queue, a STORE with no strobe that no LOAD waits for, no ready cycle
  between the end of BIST and its sweep, and a ring read that returns either its
  value or `err` across a core reset. Each of the first four has a bench case
  that fails on the RTL before the repair; the fifth is judged by sign-off's
  crossing analysis ([runs/release_1_1.rst](runs/release_1_1.rst)).
- The interface and plan now state the cycle from which a held STORE lowers
  `cl_req_ready` (the fourth after it was taken), how a STORE can be split
  between two entries, and six more rules at the ports; the pipeline model
  stalls from that cycle.
- `make bandwidth`, which measures the store and miss bandwidth of all eight
  partitions at once ([runs/bandwidth.rst](runs/bandwidth.rst)).

Targets missed, each with its best figure and cause (all in `signoff/pending`):

- Hold of the top at FF: T22 misses it by up to 2.3 ps on 7 of 17,731 ends, the
  cluster request inputs of the west columns' partitions (worst
  `cl4_req_addr[7]` into `u_part4`). The top's ECO stage left +7.5 ps there in
  our own extraction, and sign-off reads these ends about 10 ps lower. The mend
  is the one that the L2 response registers got on T19, more hold uncertainty
  on these ends in the ECO, and it needs another run of the top. T21 passed hold
  (+4.1 ps at FF) with its crossings fault.
- Clock offsets: on T22 the east columns' partitions sit +30.5 to +37.8 ps after
  the top's mean at SS, TT and FF, over the plan's 30 ps, because the trunk's
  east pins arrive 29 to 36 ps after its west pins on extracted wires (T21:
  within 30 ps, with the top's mean between the halves). Flat timing passes.

- Store bandwidth with all eight clusters storing: 0.800 to 0.994 of the
  offered one-word STOREs are taken (slices at 90 and at 10 cycles), against one
  a cycle. Each half of a request link grants a beat at most every two cycles,
  just what its four partitions need, and a partition holds one request beat
  for either link, so a half with no beat for a link loses that cycle. The
  bench's `bench_store_accept_pct`, which stores from four clusters, is 100.
- Miss bandwidth with all eight partitions missing: 0.113 to 0.115 lines a cycle
  per partition, against the plan's 0.125. The response spine launches two
  heads for one partition one at a time, and a partition alone is limited by its
  16 request table entries beyond about 80 cycles of slice latency.
- Unshared clock on short spine paths: up to 328.4 ps at SS against the aim of
  60 ps (`make clock-share`). Registers behind different clock gates part at the
  tree builder's distribution to the gates.
- Global-route overflow at the top: 472 and 656 edges before and after repair
  (T20: 317 and 440), at the spine's east end (x = 600 to 700 um). Detailed
  routing ends with no violation.
- Sign-off's drop rows `ccu_top:ir:drop/VDD` and `drop/VSS` (2.69% (VDD) and 2.61% (VSS) against
  2.0%) stay 'tool:' rows: the analysis puts each partition's whole current into
  one node a strap at the partition's centre. The own check with each
  partition's current along its straps stands in (1.685% (VDD) and 1.791% (VSS), 2.028% and 2.133% with the partition's). The top
  therefore ends no better than SIGNOFF OPEN, and `--release` was not run on it.
- The replica branch's FF ratio misses its aim by 0.01 (0.579 against 0.609),
  and the partitions' offsets drift by about 17 ps from SS to FF, which squeezes
  the cluster request inputs' hold ([runs/top_clock_trunk.rst](runs/top_clock_trunk.rst)).

Known weaknesses:

- The own floorplan check and the scan tracer do not check that a
  synchronizer's first stage feeds only its second stage; sign-off's crossing
  analysis found T21's fault, and only it judges this.
- The held-STORE bench check judges `cl_req_ready` up to the first reply beat
  at the slice port, a few cycles before the LOAD returns its data.
- The store bandwidth falls into three levels (about 0.99, 0.90 and 0.80) that
  change with the slice latency without a trend; other phases of the
  partitions' traffic may give other figures.
- The own clock checks' top mean counts the lockup latches and sign-off's does
  not (about 2 ps); flat timing counts the latch inputs that borrow, at 0.0 ps,
  among its failing endpoints.
- The keep-pairs procedure of the scan stitch is written twice, once in each
  level's stitch script.
- Mutants: the partition's `dep[16]` reset (its mutant 91) and the top's 1, 14,
  18, 97, 101, 104, 105 and 106 survive; each has an argument that no rule of
  the interface separates it, in [runs/part_signoff.rst](runs/part_signoff.rst)
  and [runs/top_whole.rst](runs/top_whole.rst). Both levels pass the mutant bars.
- L2 time must not run more than 2^30 ahead of an idle partition, a rule for the
  slices ("Ongaret-CCU interface", section Required L2 behaviour); the macros'
  timing and power views are typical only, so their figures are estimates; an
  ACQUIRE whose advance finds a rollover sweep running never occurred in the
  bench, so the sweep probe has not timed that case; the clk_ring insertion
  figures of the integration notes come from T9 and P13.

Closed: the specification and interface with the complete ring register map,
the design review table, the two protocol models, the reference model, the RTL
of both levels, the testbench (twelve runs a level, all passing), the flow of
both levels to GDS with spare cells and a scripted ECO stage each, the hand-off
views with their manifest (`make views`), the integration notes, the own checks,
the checks that CI runs, the partition's sign-off, and the RTL repairs above.
No ECO patch or metal change was needed for the repairs: both levels were built
again from synthesis, and the scripted ECO stages are part of that flow.

## Targets and results

Figures name their run and commit; the runs are in [runs/README.rst](runs/README.rst).
P16 (c6cf0a5) and T22 (6a36c70) are the whole runs of release 1.1, C9 the own
checks on T22 and P16, PW10 and LD5 the power and drop runs on them. The
partition's layout is the same in both commits. Release 1.0's figures are in
[runs/release.rst](runs/release.rst).

| target | limit | result | run (commit) |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | PASS, 27 checks (lock passed in a run of its own, since the clone had no lock folder beside it) | P16 (c6cf0a5) |
| sign-off, top | SIGNOFF PASS | FAIL: slack fails on hold at FF in both modes (-2.3 ps on 7 ends), ir is open on its two 'tool:' rows, 26 groups passed, and routing, levels, goals and record were still running (T21, c6cf0a5: FAIL on one crossings item, mended in 6a36c70; 27 groups passed) | T22 (6a36c70) |
| setup at SS, OCV 5%, 30 ps | slack at least 0 | partition +50.0 ps; top 0.0 ps at the lockup latches' inputs, which borrow; flip-flops into the partitions +26.5 ps in flat timing | P16; T22 |
| hold, worst corner, 10 ps | slack at least 0 | partition +6.5 ps; top missed: -2.3 ps at FF on 7 cluster request inputs; +5.0 ps at TT, +20.9 ps at SS | P16; T22 |
| flat timing of the group | slack at least 0 | func: setup 0.0 ps at SS on the latches' inputs, +26.5 ps into the partitions; hold +19.2, +12.9 and +7.9 ps at SS, TT and FF; shift: setup +293.3 ps at SS, hold as in func | C9 |
| hit throughput | `bench_hit_load_pct` at least 100 | 100 | P16, T22 |
| store throughput | `bench_store_accept_pct` at least 100 | 100 (clusters 0 to 3 store, 4 to 7 hit) | P16, T22 |
| store bandwidth, all eight clusters | one 8-byte store a cycle each | missed: 0.800 to 0.994 of the offered stores taken, by slice latency | BW1 (runs/bandwidth.rst) |
| miss bandwidth, all eight partitions | 0.125 lines a cycle each (plan) | missed: 0.113 to 0.115 | BW1 |
| hit latency | at most 6 cycles | 4, checked in every run, also after a STORE with no strobe | P16, T22 |
| ACQUIRE sweep | last clear at most 70 cycles after the advance | 66 cycles, the worst of 982 sweeps over the twelve bench runs (`make sweep-bound`) | C9 |
| full-load drive | every cluster presents a request every cycle | 1,361 of 1,362 cycles; 92.9 to 94.1% accepted | P16, T22 |
| partition cells | 52,000 ceiling; 26,000 estimated | 44,033 synthesized, 59,081 placed | P16 |
| top cells | 32,000 ceiling; 16,000 estimated | 18,925 synthesized; 49,340 placed, partitions as blocks | T22 |
| SLVT share | at most 35% of cells | partition 4.2%, top 24.8%, group 6.2% | C9 |
| partition outline | at most 28,200 um2, 3:2 at 56% | 204.93 x 137.43 um (28,164 um2), core 1.499 | P16 |
| top outline | at most 315,300 um2 | 868.10 x 363.15 um (315,249 um2), 73.8% | T22, C9 |
| top channels | at most 10 um | 9.77 um, spine 70.2 um | C9 |
| clock offsets | partitions within 30 ps of the top's registers | missed: the west columns +0.2 to +10.6 ps and the east columns +30.5 to +37.8 ps at SS, TT and FF (pending row `clock-offsets`); flat timing passes | C9 |
| hold and delay cells at the top | as few as the clock structure allows | 5,991 cells (477.3 um2), 387 of them on short spine paths and scan hops (T16: 20,091 and 7,192) | T22 |
| routing layers | partition M1-M6; top M1-M7, M8-M9 power | partition M2-M6; top M2-M7, no signal on M8-M9 | P16; T22 |
| DRC and LVS | no rule beyond a stock block's | DRC and LVS pass on both levels (the top's deck on sampled windows) | P16; T22 |
| static drop at full load | top 2.0%, partition 0.4%, 2.4% together | partition 0.342%; top 2.69% (VDD) and 2.61% (VSS) at sign-off's one node a strap ('tool:'); own stand-in 1.685% (VDD) and 1.791% (VSS), 2.028% and 2.133% with the partition's | P16; T22; C9 |
| static drop at 1.25 times full load | 3% | 2.341% (VDD), 1.613% (VSS), both levels, an estimate | LD5 |
| power, full load | measured from the bench's activity | 235.2 mW (group, TT, macros at their measured access rates, an estimate); sign-off's top run 585.2 mW (each partition at its own run's 72.24 mW) | PW10; T22 |
| idle cell power | at most 15% of full load | 7.79% | PW10 |
| two of eight active | at most 40% of full load | 32.07% with the register files scaled by their access rate (an estimate); 62.22% with them at their figure in every cycle (a bound, not judged) | PW10 |
| coverage | 90% of lines and branches | partition 100% / 99.47%; top 99.94% / 99.37% (the same RTL and bench as T21) | P16; T22 |
| mutants | 85% of all, 70% of control | partition 30/30, 19/20; top 27/30, 15/20 | P16; T22 |
| scan shift | every chain flushed | 5 chains a level, all pass | C9 |
| four-state check | no control output unknown after reset | pass, RTL and netlists | C9 |
| BIST on the routed netlists | BENCH PASS | PASS on both levels: sign-off's gate-level runs and `make bist-gate` | P16, T22, C9 |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs, each in its own
folder under `build/`:

- the reference model's self-check;
- sign-off groups lock, design, bench, mutants and coverage on both levels;
- synthesis, floorplan, power grid, scan swap, placement and scan stitching of
  `ccu_part`, failing on an unconstrained endpoint, a constraint that matches
  nothing, an illegal macro, an unconnected supply, a broken chain or too many
  SLVT cells;
- equivalence of the placed partition netlist with the RTL;
- the early sign-off (`--early`) of both levels;
- the floorplan and scan target check on the placed partition, and on a bad case
  that must fail;
- the ACQUIRE sweep bound on the RTL (`make sweep-bound`), and its bad case.

On commit c6cf0a5 (the RTL and bench of release 1.1), `.ci/run` from a fresh
clone with an empty `HOME` took 22.8 minutes beside the first minutes of the
release run and ended `12 passed, 0 failed` (sign-off's verdicts are PARTIAL).
On 1ed37e3 (the flow of T22) it took 22.5 minutes beside T22's sign-off run, with the same result. The commits after 1ed37e3 change records and documents only.

`make signoff` is the full sign-off, outside CI: it builds both levels to GDS
(`make part-gds`, `make views`, `make top-gds`, each level ending in its scripted
ECO stage, `make part-eco` and `make top-eco`), runs `signoff run` whole on the
partition and then on the top, and then the project's own checks, each of which
fails on its bad case in `tests/cases` as its `-bad` target shows.
`make signoff SIGNOFF_FLAGS=--record` writes both runs' figures to
`runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` judges the release bars:

| target | what it checks | record |
|---|---|---|
| `make own-checks` | flat timing of the group at SS, TT and FF in both modes, SLVT share, final outlines, pin sides, channels, scan targets, clock offsets at SS, TT and FF, and the top's static drop with each partition's current along its straps (`check-top-drop`, the stand-in for sign-off's drop rows) | [runs/own_checks.rst](runs/own_checks.rst), [runs/top_drop.rst](runs/top_drop.rst) |
| `make scan-shift` | a pattern flushed through every chain of both levels | [runs/scan_shift.rst](runs/scan_shift.rst) |
| `make xcheck` | four-state run, no control output unknown after reset | [runs/xcheck.rst](runs/xcheck.rst) |
| `make bist-gate` | the bench's BIST run on the routed netlists of both levels | [runs/xcheck.rst](runs/xcheck.rst) |
| `make sweep-bound` | every ACQUIRE sweep of the twelve bench runs on the RTL, from the advance to the last clear, within 70 cycles | [runs/release.rst](runs/release.rst) |
| `make power` | full, two-of-eight and idle power and their ratios | [runs/power.rst](runs/power.rst) |
| `make load-drop` | static drop of both levels at full, 1.25 times full, two-of-eight and idle load | [runs/loads.rst](runs/loads.rst) |

The stages of each level can also be made one by one (`make part-cts part-grt
part-route part-final part-gds`, `make part-views`, `make top-cts top-grt
top-route top-final top-gds`). `make model` runs the protocol models (outside CI;
it needs the Debian package `rumur`), `make bandwidth` the store and miss
bandwidth measurement of all eight partitions (outside CI, about half a minute;
it prints the figures and fails only when a run fails or a figure is missing),
`make clock-share` and `make hold-cells` measure the top's clock sharing and
hold cells by class, and `make pictures` the layout pictures
(it needs `pngquant`). `build/` may be a link to a cache folder; every result
is rebuilt from the committed files.

## Tools

The project needs the installed `signoff` command (sign-off checks), the ASAP7
platform of the open flow in `$FLOW_HOME`, OpenROAD (pictures), Verilator,
Python 3 and GNU make, and the four tools listed in [tools/README.rst](tools/README.rst)
for synthesis, place and route, simulation and equivalence. Everything that
names those four stands in `tools/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | behavioural models of the three SRAM macros |
| `tb/` | the top-level testbench, the scan shift and four-state benches |
| `model/` | the Python reference model and the Murphi protocol models |
| `tests/cases/` | test inputs written by the reference model, and the bad cases of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and view scripts by level |
| `tools/` | synthesis script and make rules of the named tools |
| `scripts/` | CI and sign-off glue, the own checks, power scripts, scan tracer and the layout picture |
| `signoff/` | sign-off configurations; `signoff/pending` lists open items |
| `doc/` | plan, interface, integration notes, design review, protocol models |
| `runs/` | table of runs and a record of each run that decided something |
