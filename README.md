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

The picture is the routed top T25 (commit 0ffd846), drawn by `make pictures`.
It shows the eight partitions in two rows facing the spine, the clusters
abutting north and south, and the L2 links leaving the east edge. The spine's
wiring at its east end is in [runs/ccu_top_spine.png](runs/ccu_top_spine.png),
the top's clock trunk in [runs/ccu_top_clock.png](runs/ccu_top_clock.png), and
the routed partition in [runs/ccu_part_routed.png](runs/ccu_part_routed.png).

## Status

**The figures of this README come from one `make signoff
SIGNOFF_FLAGS=--record` of commit 0ffd846 from a clean clone with an empty
build folder (23 December 2026): the partition P17, the top T25 and the own
checks C11, PW12 and LD7. The partition is signed off (P17, SIGNOFF PASS).
The top is not signed off: T25's whole run ends `SIGNOFF OPEN ccu_top`, 28 groups passed and nothing failed; only the drop group is open, on its two 'tool:' rows (2.69% and 2.61% at sign-off's one node a strap; the own stand-in reads 1.685% and 1.791%, and passes).** Release 1.1 is
commit 6a36c70 (tag `v1.1`), release 1.0 is 7347792 (tag `v1.0`).
`runs/signoff.csv` holds P17's and T25's figures, and
[runs/top_hold_offsets.rst](runs/top_hold_offsets.rst) the record of the run.
The clock figures measured from the trunk's root come from C12, the top's own
clock check (`make clock-top`) of commit cdf089c at SS, TT and FF, on T25 as
the unchanged flow rebuilt it in an empty build folder: the rebuilt top's ECO
record and the ranges of its clock offsets equal T25's. On that rebuild the partition passed a
whole sign-off run again, and the top's drop group, tried again alone, gave
T25's two 'tool:' figures to the digit
([runs/top_hold_offsets.rst](runs/top_hold_offsets.rst), C12).

Release 1.1's top (T22) failed hold at FF by up to 2.3 ps on seven cluster
request inputs, and its east columns' partitions sat up to 37.8 ps from the
top's mean clock, over the plan's 30 ps. Two flow changes of the top mend both
(the RTL and the partition are unchanged; P17 equals P16 in every figure):

- Each clock trunk net keeps a free track on either side on M6 and M7 (a
  spacing rule), so the east half no longer couples to the L2 links' wires.
  The partitions now sit -9.9 to +19.0 ps from the top's mean at SS, TT and FF.
- The top's ECO stage times the partitions' clock pins with 12 ps more hold
  uncertainty, since sign-off's timer reads them later than the flow's on the
  trunk's long wires, and it repairs nets over a slew or capacitance limit on
  the extracted wires, with 5% in hand. Sign-off's hold at FF is now +8.2 ps,
  +13.5 ps at `u_part4/cl_req_addr[7]` (T22: -2.3 ps).

No ECO patch or metal change was written: the ECO stage of each level is a
scripted part of the flow that builds the layout from synthesis.

Release 1.1 was made in two steps. `make signoff SIGNOFF_FLAGS=--record` ran
end to end from a clean clone of c6cf0a5 with an empty build folder: the
partition P16 passed whole, the top T21 failed one item of its crossings group
(a lockup latch of the top's ring chain took its scan input from the first
stage of the ring reset synchronizer), and every own check passed. 6a36c70
keeps each synchronizer's stages together in the top's scan passes, and its
top T22 failed only hold at FF ([runs/release_1_1.rst](runs/release_1_1.rst)).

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

Targets missed, each with its best figure and cause (the drop, clock-share and
bandwidth items are rows of `signoff/pending`):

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
- Unshared clock on short spine paths: up to 328.8 ps at SS on T25 against the
  aim of 60 ps (`make clock-share`, 8,754 short ends; 95.3 ps at most among the
  20 worst hold ends). Registers behind different clock gates part at the
  tree builder's distribution to the gates.
- Global-route overflow at the top: 274 and 391 edges before and after repair
  on T25 (T22: 472 and 656), at the spine's east end (x = 600 to 700 um), all
  over the adjusted capacity with free tracks. Detailed routing ends with no
  violation.
- Sign-off's drop rows `ccu_top:ir:drop/VDD` and `drop/VSS` (2.69% (VDD) and 2.61% (VSS) against
  2.0%) stay 'tool:' rows: the analysis puts each partition's whole current into
  one node a strap at the partition's centre. The own check with each
  partition's current along its straps stands in (1.685% (VDD) and 1.791% (VSS), 2.028% and 2.133% with the partition's). The top
  therefore ends no better than SIGNOFF OPEN, and `--release` was not run on it.
- The replica branch still scales a little more from SS to FF than the
  partitions' side, and misses the aim of 0.02 between the two ratios on two
  partitions. From the trunk's root, the top's side keeps 0.586 of its SS delay
  at FF and the partitions' side 0.600 to 0.607, so `u_part3` and `u_part7`
  (0.607) lie 0.021 apart, 0.001 over the aim; the other six meet it (T25,
  measured by C12; T19 had 0.579 against 0.609). Each partition's offset from
  the top's mean grows by 6.3 to 11.4 ps from SS to FF (-9.9 to +12.6 ps at SS,
  +1.5 to +19.0 ps at FF), within the plan's 30 ps. A partition later than the
  top's mean at FF lowers hold on its cluster request inputs, which the top's
  ECO covers ([runs/top_hold_offsets.rst](runs/top_hold_offsets.rst)).

Known weaknesses:

- Sign-off's timer reads the partitions' clock pins later than the flow's own
  timer at the ends of the trunk's long wires (u_part4's pin 20.7 ps later at FF
  on T22); the
  cause is not traced, and the top's ECO covers it with 12 ps more hold
  uncertainty at those pins. Sign-off's hold at FF is +8.2 ps
  (`ring_out_data[28]`), +10.4 ps at the worst partition input.
- Flip-flop setup at SS is thin at the top: +3.0 ps at sign-off on a response
  hold register (`u_rsp_spine.g_hold[0].u_hold.second_beat[60]`).
- Hold cells on the L2 ports' paths rose from 3,765 on T22 to 6,037 on T25,
  nearly all inserted at the global-route stage (`make hold-cells`); the cause
  is not traced.
- The trunk's spacing rule defines no width, and the router warns of it for
  each layer; sign-off's routing group checks nets with a non-default rule
  against the LEF's spacing, not the rule's.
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
P17 and T25 are the whole runs of 0ffd846, C11 the own checks on them, PW12 and
LD7 the power and drop runs on them. Rows that still name P16, T22 or C9 were
not restated from these runs: the RTL and bench are the same in both commits,
and the bench, coverage, mutant, gate-level, scan shift, four-state and BIST
checks passed again in them, but their figures were not compared row by row.

| target | limit | result | run (commit) |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | PASS, 28 checks | P17 (0ffd846) |
| sign-off, top | SIGNOFF PASS | OPEN: 28 groups passed, nothing failed; ir open on its two 'tool:' rows (T22, 6a36c70: FAIL on hold at FF) | T25 (0ffd846) |
| setup at SS, OCV 5%, 30 ps | slack at least 0 | partition +50.0 ps; top 0.0 ps at the lockup latches' inputs, which borrow; flip-flops +3.0 ps | P17; T25 |
| hold, worst corner, 10 ps | slack at least 0 | partition +6.5 ps; top +8.2 ps at FF, +20.1 ps at TT, +32.1 ps at SS (T22: -2.3 ps at FF) | P17; T25 |
| flat timing of the group | slack at least 0 | func: setup 0.0 ps at SS on the latches' inputs, +20.6 ps into the partitions; hold +32.2, +19.0 and +8.8 ps at SS, TT and FF; shift: setup +293.3 ps at SS, hold as in func | C11 |
| hit throughput | `bench_hit_load_pct` at least 100 | 100 | P16, T22 |
| store throughput | `bench_store_accept_pct` at least 100 | 100 (clusters 0 to 3 store, 4 to 7 hit) | P16, T22 |
| store bandwidth, all eight clusters | one 8-byte store a cycle each | missed: 0.800 to 0.994 of the offered stores taken, by slice latency | BW1 (runs/bandwidth.rst) |
| miss bandwidth, all eight partitions | 0.125 lines a cycle each (plan) | missed: 0.113 to 0.115 | BW1 |
| hit latency | at most 6 cycles | 4, checked in every run, also after a STORE with no strobe | P16, T22 |
| ACQUIRE sweep | last clear at most 70 cycles after the advance | 66 cycles, the worst of 982 sweeps over the twelve bench runs (`make sweep-bound`) | C9 |
| full-load drive | every cluster presents a request every cycle | 1,361 of 1,362 cycles; 92.9 to 94.1% accepted | P16, T22 |
| partition cells | 52,000 ceiling; 26,000 estimated | 44,033 synthesized, 59,081 placed | P16 |
| top cells | 32,000 ceiling; 16,000 estimated | 18,925 synthesized; 49,489 placed, partitions as blocks | T25 |
| SLVT share | at most 35% of cells | partition 4.2%, top 24.9%, group 6.2% | C11 |
| partition outline | at most 28,200 um2, 3:2 at 56% | 204.93 x 137.43 um (28,164 um2), core 1.499 | P16 |
| top outline | at most 315,300 um2 | 868.10 x 363.15 um (315,249 um2), 74% | T25, C11 |
| top channels | at most 10 um | 9.77 um, spine 70.2 um | C9 |
| clock offsets | partitions within 30 ps of the top's registers | -9.9 to +12.6 ps at SS, -1.4 to +18.0 at TT, +1.5 to +19.0 at FF | C11 |
| hold and delay cells at the top | as few as the clock structure allows | 7,740 cells (605.9 um2), 408 of them on short spine paths and scan hops and 6,037 on the L2 ports' paths (T22: 5,991; T16: 20,091) | T25 |
| routing layers | partition M1-M6; top M1-M7, M8-M9 power | partition M2-M6; top M2-M7, no signal on M8-M9 | P16; T22 |
| DRC and LVS | no rule beyond a stock block's | DRC and LVS pass on both levels (the top's deck on sampled windows) | P17; T25 |
| static drop at full load | top 2.0%, partition 0.4%, 2.4% together | partition 0.342%; top 2.69% (VDD) and 2.61% (VSS) at sign-off's one node a strap ('tool:'); own stand-in 1.685% (VDD) and 1.791% (VSS), 2.028% and 2.133% with the partition's | P17; T25; C11 |
| static drop at 1.25 times full load | 3% | 2.187% (VDD), 1.613% (VSS), both levels, an estimate | LD7 |
| power, full load | measured from the bench's activity | 235.15 mW (group, TT, macros at their measured access rates, an estimate); sign-off's top run 585.2 mW (each partition at its own run's 72.24 mW) | PW12; T25 |
| idle cell power | at most 15% of full load | 7.74% | PW12 |
| two of eight active | at most 40% of full load | 32.05% with the register files scaled by their access rate (an estimate); 62.21% with them at their figure in every cycle (a bound, not judged) | PW12 |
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
On 0ffd846 (the flow of T25) it took 26.6 minutes beside T25's sign-off run and ended `12 passed, 0 failed`.
On 3312882, on another machine with nothing else running, it took 38.5 minutes
and ended `12 passed, 0 failed`, over the aim of 20 minutes: the two benches
took 852 s and 742 s of it. Why this machine is slower at them was not traced.
On dc04ad4 it took 30.7 minutes and ended `12 passed, 0 failed`, also over the
aim.
After 0ffd846 only the clock checks' script changed (cdf089c and 88d8797, one
reported line, in checks that CI does not run), beside records, documents and the pending list's text.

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
