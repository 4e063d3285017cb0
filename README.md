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

The picture is the routed top of release 1.0 (runs T13 and T14, the same
layout), drawn by `make pictures`. It shows the eight partitions in two rows
facing the spine, the clusters abutting north and south, and the L2 links
leaving the east edge. The spine's wiring at its east end is in
[runs/ccu_top_spine.png](runs/ccu_top_spine.png), and the routed partition in
[runs/ccu_part_routed.png](runs/ccu_part_routed.png).

## Status

**Release 1.0 is commit 7347792 (tag `v1.0`). The partition is signed off;
the top ends SIGNOFF OPEN, with only its two 'tool:' drop rows open.**
`make signoff SIGNOFF_FLAGS=--record` ran end to end from a clean clone with
an empty build folder twice on 21 December 2026: on 7347792 (4 h 1 min, P13
and T14) and on 60fd415 (3 h 36 min, P14 and T15), each time both levels from
synthesis to GDS, a whole sign-off run of each level and the project's own
checks ([runs/release.rst](runs/release.rst)). Both runs built the same
layouts byte for byte. Figures come from the runs in [runs/](runs/README.rst),
each named with its commit, and every open item stands in `signoff/pending` or
below.

- Partition, runs P13 and P14: SIGNOFF PASS (28 checks). `signoff run --release` on the same layout passed too (P13's layout, 29 checks, the record among them, 36 of 36 figures).
- Top, run T15 (60fd415): SIGNOFF OPEN, 28 groups passed and nothing failed;
  the drop group is open on its two 'tool:' rows. Setup +39.3 ps at SS, hold
  +1.0 ps at TT (+1.9 ps at FF); DRC on 644 sampled windows, LVS, routing,
  clocks, electrical, mutants (27 of 30, 15 of 20) and coverage pass. T14, the
  same layout in the release run, ended FAIL only on a stale pending row that
  cdd3de9 removed.
- The top's drop: sign-off's analysis injects each partition's whole current at
  one node a strap, at the partition's centre, and reads 2.69% (`VDD`) and
  2.61% (`VSS`) against 2.0% (T13, T14 and T15 alike). The own check with each
  partition's current along its straps reads 1.689% and 1.791%
  ([runs/top_drop.rst](runs/top_drop.rst)). The two rows stay 'tool:' items
  with that stand-in, so the top can end no better than SIGNOFF OPEN, and
  `signoff run --release`, which allows no open item, was not run on the top.
- Own checks on those layouts (C7 and C8, PW8 and PW9, LD3 and LD4, the sweep bound): flat timing at SS and FF in both modes, scan shift, four-state, BIST on both routed netlists, SLVT share, outlines, pin sides, channels, clock offsets, the power ratios, the drop at each load, the top drop's stand-in and the ACQUIRE sweep bound all pass. The run of 60fd415 ended `12 passed, 0 failed`.
- **Main is ahead of that layout** (and ahead of T16, below: see release 1.1
  above). From e882c0b the top's ECO stage also
  times hold at TT, where T15's worst hold was, and keeps 8 ps at the ends it
  names. The flow of e882c0b builds layout T16: T15's top with seven delay cells on
  the cluster request and L2 response inputs. Sign-off's slack, electrical and
  routing groups passed on T16, with hold +6.7 ps at FF (+7.7 ps at TT) and
  setup +33.3 ps, and so did the layout groups of a second `--only` run
  (18 groups, DRC on 644 sampled windows, LVS, gate-level runs and clocks among them); the own flat timing and clock checks passed on it.
  No whole run has judged T16 yet; ir, power, bench, coverage and mutants were
  not run on it ([runs/top_trunk.rst](runs/top_trunk.rst)).
  The partition's layout is unchanged.

**Release 1.1 is in progress**: a clock structure for the top designed from
the data flow, to remove the hold cells and margin that the builder's tree
cost release 1.0. Main now builds the partition P15 and the top T20 with it;
no whole run and no release run has judged them yet
([runs/top_clock_trunk.rst](runs/top_clock_trunk.rst)).

- Clock trunk (`flow/top/trunk.tcl`): a feed from the west port to a root
  between the middle columns, a binary trunk over equal wires to a tap under
  each column and its two partition pins, held to M6 and M7 and never padded,
  and a top branch of the partition's own kinds of cell that the top's tree
  hangs from. The builder builds only the tree below the branch.
- Partition budgets with the top's pessimism: the cluster link's budgets are
  504 ps for setup and -29 ps for hold, the L2 link's 330 and 380 ps (plan,
  section Timing budgets). P15 passed every group of a whole sign-off run but
  the record, whose figures it changed (setup +20.3 ps, hold +7.7 ps).
- The top's chains take one leaf tree at a time, with 53 lockup latches at the
  hops (`flow/top/scan_stitch_leaf.tcl`); the scan shift simulation passes all
  five chains.
- Against T16: 7,924 hold and delay cells (606.6 um2) against 20,091
  (1,480.4 um2), 296 of them on short spine paths against 7,192; 51,301 placed
  cells against 61,713; partitions within 30 ps of the top's mean at SS, TT and
  FF; flat timing of the group passes at all three corners in both modes.
- Sign-off's slack, electrical, clocks and routing groups pass on T20 (hold +3.5 ps at
  FF on the cluster request inputs; the worst flip-flop setup +10.7 ps at SS in
  our own timing with sign-off's margins, the lockup latches' inputs at 0.0 ps),
  its power group passes and its drop group is open on the two 'tool:' rows
  alone (2.6966% and 2.614%), and its structure and crossings groups passed on
  T19, the same layout before the ECO's last change. The drop's stand-in reads
  1.688% and 1.791%, the drop at 1.25 times full load 2.344% and 1.178%, and the
  power ratios 7.85% idle and 32.13% two of eight; all pass. Flat timing of the group passes at all three corners
  in both modes, and the scan shift simulation passes all five chains.
- Not yet met: the short spine paths still own up to 310 ps of clock at SS
  (aim 60 ps), global route still overflows (317 / 440 edges), and sign-off's
  setup and hold of the top (+10.7 and +3.5 ps) are thinner than T16's (+33.3
  and +6.7 ps); the offsets drift by about 17 ps from SS to FF, which squeezes
  the cluster request inputs.
- The own clock checks of both levels and of the group now run at SS, TT and
  FF, flat timing at all three corners in both modes, and two new own scripts
  measure the clock that the ends of the worst hold paths share and own
  (`make clock-share`) and count the hold and delay cells by class
  (`make hold-cells`). `clock-share` fails on its 60 ps aim, so it is not yet
  among the checks that `make signoff` runs.

Changes to the RTL after its freeze at 5c79b1a each name their reason in the
commit: the fence advance (design review PR-2), and the clock gates of the
request link and the response hold, which no longer see a port (records
finding LR-3, the setup miss of T9).

Closed: the specification and interface with the complete ring register map and
the 2^30 rule for stored timestamps, the design review table with the protocol
review's PR-1 to PR-3 and their tests, the two protocol models, the reference
model, the RTL of both levels, the testbench (twelve runs a level, all passing,
and the ACQUIRE sweep probe), the flow of both levels to GDS with spare cells
and a scripted ECO stage, the hand-off views with their manifest (`make views`),
the integration notes, the own checks above, the checks that CI runs, and the
partition's sign-off and release.

Open:

- Release 1.1: the whole runs of P15 and T20 with `--record`, the release run
  from a clean checkout, and the targets not yet met above (the short paths'
  unshared clock, global-route overflow, sign-off's top setup and hold against
  T16's), each with its best figure
  ([runs/top_clock_trunk.rst](runs/top_clock_trunk.rst)).
- Sign-off's drop rows `ccu_top:ir:drop/VDD` and `drop/VSS` stay as 'tool:' rows:
  the analysis puts each partition's current into one node a strap. The own
  stand-in passes. The top is therefore not signed off. A grid with the
  partitions' M7 straps spread evenly (`scripts/drop/what_if/m7_even.sed`) takes
  0.27 and 0.17 points off the stand-in's figures in a what-if run; it is not in
  the flow, and no DRC or routing run has judged it.
- P15 and T20, the partition and top that main's flow now builds, have been
  judged by P15's whole sign-off run (all groups but the record) and by
  sign-off's groups on T19 and T20 with `--only`, not by a whole top run; until
  one runs, T15's layout is the top whose verdict is known.
- Global route overflow at the top: 223 gcell edges over before repair and 586
  after (470 and 1,387 on T9), at the east end of the spine (x = 620 to 720 um),
  where every partition's request beat meets both links' east stages on the
  horizontal layers. Detailed routing ends with no violation. Three changes cut
  it (HB delay cells for hold, placement density 0.60, no fixed clock entry
  buffers); none removed it.
- Clock insertion delay: the top's registers sit 711.5 ps after the port at SS
  (753.0 on T9), and the partition's 344 to 373 ps. Eight changes to the
  partition's tree builder left its depth as it was ([runs/top_clock_congestion.rst](runs/top_clock_congestion.rst)).
  Four trials on the top's trunk (a rule on its root, stronger cells, one root
  for the top's own sinks, clock wires on M6 and M7) were kept out of the flow:
  the stronger cells took 35 ps off the top's mean but left four partitions'
  registers 31.6 to 34.2 ps from it on extracted wires, over the 30 ps
  allowed, and the others cut nothing ([runs/top_trunk.rst](runs/top_trunk.rst)).
  Offsets and hold pass with the tree as it is.
- Mutants: the partition's `dep[16]` reset (its mutant 91) and the top's 1, 14,
  18, 97, 101, 104, 105 and 106 survive; each has an argument that no rule of the
  interface separates it, in [runs/part_signoff.rst](runs/part_signoff.rst) and
  [runs/top_whole.rst](runs/top_whole.rst). Both levels pass the mutant bars.
- Known weaknesses: on the layout that a whole run judged (T15) the top's hold
  is thin, +1.0 ps at TT and +1.9 ps at FF, which main's flow raises to
  +6.7 ps (T16, not yet judged whole); L2 time must not run more than 2^30 ahead of an idle partition, a rule for the
  slices ("Ongaret-CCU interface", section Required L2 behaviour); the macros'
  timing and power views are typical only, so their figures are estimates; the
  core clock's root buffer at the west edge holds the top's worst drop at 1.25
  times full load ([runs/loads.rst](runs/loads.rst)); the three macro models
  each carry a copy of the same bench package; an ACQUIRE whose advance finds a
  rollover sweep running never occurred in the bench, so the sweep probe has
  not timed that case; over each partition the M7 straps of a rail come in
  pairs with 8.1 um between them, so a partition's centre can sit 4 um from the
  nearest strap of its rail, which is where sign-off's one node a strap reads
  the top's worst drop ([runs/top_drop.rst](runs/top_drop.rst)).

## Targets and results

Figures name their run and commit; the runs are in [runs/README.rst](runs/README.rst).
P13 and T14 are the whole runs of release 1.0 (7347792), C7, PW8 and LD3 the
own checks on their layouts, all made by one `make signoff`. The `make signoff`
of 60fd415 built the same layouts and repeated every figure below in P14, T15,
C8, PW9 and LD4; where a row names P13 or T14, P14 or T15 read the same. T16
is main's top (e882c0b), judged by sign-off's groups in two `--only` runs and
by the own flat timing and clock checks, not by a whole run.

| target | limit | result | run (commit) |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | PASS, 28 checks; `--release` PASS, 29 checks | P14 (60fd415), P13 (7347792) |
| sign-off, top | SIGNOFF PASS | OPEN: 28 groups pass, nothing fails, the drop group is open on its two 'tool:' rows (T14, the same layout, FAIL on a stale pending row removed since) | T15 (60fd415) |
| setup at SS, OCV 5%, 30 ps | slack at least 0 | partition +57.0 ps; top +39.3 ps (T16: +33.3 ps) | P14; T15; T16 |
| hold, worst corner, 10 ps | slack at least 0 | partition +12.8 ps (FF); top +1.0 ps (TT) (T16: +6.7 ps at FF) | P14; T15; T16 |
| flat timing of the group | slack at least 0 | setup +22.8 ps at SS, hold +3.8 ps at FF (func); shift +352.8 / +3.8 ps (T16: hold +8.6 ps) | C8 on P14 and T15; T16 |
| hit throughput | `bench_hit_load_pct` at least 100 | 100 | P13, T14 |
| store throughput | `bench_store_accept_pct` at least 100 | 100 | P13, T14 |
| hit latency | at most 6 cycles | 4, checked in every run | P13, T14 |
| ACQUIRE sweep | last clear at most 70 cycles after the advance | 66 cycles, the worst of 980 sweeps over the twelve bench runs (`make sweep-bound`); the response at the ports within the interface's 76 cycles in every run | sweep probe in the release run; P13, T14 |
| full-load drive | every cluster presents a request every cycle | 1,361 of 1,362 cycles; 92.7 to 93.9% accepted | PW8 |
| partition cells | 52,000 ceiling; 26,000 estimated | 43,967 synthesized, 58,199 placed | P13 |
| top cells | 32,000 ceiling; 16,000 estimated | 18,929 synthesized; 61,706 placed, partitions as blocks | T14 |
| SLVT share | at most 35% of cells | partition 4.0%, top 18.6%, group 5.7% | C7 |
| partition outline | at most 28,200 um2, 3:2 at 56% | 204.93 x 137.43 um (28,164 um2), core 1.499, 56.8% | P13, C7 |
| top outline | at most 315,300 um2 | 868.10 x 363.15 um (315,249 um2), 74.0% | T14, C7 |
| top channels | at most 10 um | 9.77 um, spine 70.2 um | C7 |
| pin sides | as the requirements place them | 1,438 partition and 6,379 top ports on their edges | C7 |
| clock offsets | partitions within 30 ps of the top's registers | +7.2 to +27.1 ps from the views, +8.4 to +28.3 ps flat | C7 |
| routing layers | partition M1-M6; top M1-M7, M8-M9 power | partition M2-M6; top M2-M7, no signal on M8-M9 | P13; T14 |
| DRC and LVS | no rule beyond a stock block's | clean on both levels (the top on 644 sampled windows); LVS passes on both | P13; T14 |
| static drop at full load | top 2.0%, partition 0.4%, 2.4% together | partition 0.322%; top 2.69% (VDD) and 2.61% (VSS) at sign-off's one node a strap ('tool:'); own stand-in 1.689% (VDD) and 1.791% (VSS), 2.011% and 2.113% with the partition's | P13; T14; stand-in in C7 (runs/top_drop.rst) |
| static drop at 1.25 times full load | 3% | 2.109% (VDD), 1.368% (VSS), both levels, an estimate | LD3 on P13 and T14 |
| power, full load | measured from the bench's activity | 234.3 mW (group, TT, macros at their measured access rates, an estimate); sign-off's top run 585.0 mW (each partition at its own run's 72.13 mW, macros at their accessed figures) | PW8; T14 |
| idle cell power | at most 15% of full load | 7.73% | PW8 |
| two of eight active | at most 40% of full load | 32.28% with the register files scaled by their access rate (an estimate); 62.52% with them at their figure in every cycle (a bound, not judged) | PW8 |
| coverage | 90% of lines and branches | partition 100% / 99.47%; top 99.93% / 99.37% | P13; T14 |
| mutants | 85% of all, 70% of control | partition 30/30, 19/20; top 27/30, 15/20 | P13; T14 |
| scan shift | every chain flushed | 5 chains a level, all pass | release run (runs/release.rst; the method in runs/scan_shift.rst) |
| four-state check | no control output unknown after reset | pass, RTL and netlists | release run (runs/release.rst; the method in runs/xcheck.rst) |
| BIST on the routed netlists | BENCH PASS | PASS on both levels: sign-off's gate-level runs and `make bist-gate` | P13, T14, release run |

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

On commit 9b8d16b (the flow of T20), `.ci/run` from a fresh clone with an
empty `HOME` took about 15 minutes and ended `12 passed, 0 failed` (sign-off's
verdicts are PARTIAL), beside sign-off groups on T20. On 43cfe73 (the flow of
T16) it took 20.4 minutes, on c452d53 22.1 minutes alone, and on the release
commit 7347792 25.3 minutes beside the partition's sign-off run, with the same
result (also on 9e35e4e). The commits after 9b8d16b change records and documents only.

`make signoff` is the full sign-off, outside CI: it builds both levels to GDS
(`make part-gds`, `make views`, `make top-gds`, each level ending in its scripted
ECO stage, `make part-eco` and `make top-eco`), runs `signoff run` whole on the
partition and then on the top, and then the project's own checks, each of which
fails on its bad case in `tests/cases` as its `-bad` target shows.
`make signoff SIGNOFF_FLAGS=--record` writes both runs' figures to
`runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` judges the release bars:

| target | what it checks | record |
|---|---|---|
| `make own-checks` | flat timing of the group at SS and FF in both modes, SLVT share, final outlines, pin sides, channels, clock offsets, and the top's static drop with each partition's current along its straps (`check-top-drop`, the stand-in for sign-off's drop rows) | [runs/own_checks.rst](runs/own_checks.rst), [runs/top_drop.rst](runs/top_drop.rst) |
| `make scan-shift` | a pattern flushed through every chain of both levels | [runs/scan_shift.rst](runs/scan_shift.rst) |
| `make xcheck` | four-state run, no control output unknown after reset | [runs/xcheck.rst](runs/xcheck.rst) |
| `make bist-gate` | the bench's BIST run on the routed netlists of both levels | [runs/xcheck.rst](runs/xcheck.rst) |
| `make sweep-bound` | every ACQUIRE sweep of the twelve bench runs on the RTL, from the advance to the last clear, within 70 cycles | [runs/release.rst](runs/release.rst) |
| `make power` | full, two-of-eight and idle power and their ratios | [runs/power.rst](runs/power.rst) |

The stages of each level can also be made one by one (`make part-cts part-grt
part-route part-final part-gds`, `make part-views`, `make top-cts top-grt
top-route top-final top-gds`). `make model` runs the protocol models (outside CI;
it needs the Debian package `rumur`), and `make pictures` the layout pictures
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
