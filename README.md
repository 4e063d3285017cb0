# Ongaret-CCU

Ongaret-CCU is the coherence controller and L2 front end for one group of eight
accelerator clusters, in ASAP7 at 1.0 GHz. Each partition (`ccu_part`, hardened
once and placed eight times) holds a cluster's 16 KB write-through cache with
timestamp leases, a write-combining buffer, the outstanding-request table and
the fence unit. The group top (`ccu_top`) arbitrates the eight partitions onto
two L2 slice links, returns fills and acknowledgments, and hosts the register
ring master. The design is described in [doc/plan.rst](doc/plan.rst), its ports
and registers in [doc/interface.rst](doc/interface.rst).

![routed partition](runs/ccu_part_routed.png)

The picture is the routed partition of run P8 (commit 4fbf51c), drawn by
`make runs/ccu_part_routed.png`: the four data banks stand in pairs on the
west and east edges, the tag macros and the buffer memory in the middle, the
cluster link on the north edge and the L2 link on the south edge.

## Status

**The design is not signed off.** The RTL is frozen at commit 5c79b1a. Both
levels reach GDS, and each has had a whole sign-off run to its end. Figures come
from the runs in [runs/](runs/README.rst), each named with its commit; every miss
stands in `signoff/pending`.

- Partition: SIGNOFF PASS, run P10 on commit 7d165d8, on P9's layout rebuilt by
  `make part-gds` from an empty folder (its DEF equals P9's byte for byte).
- Top: the whole run of layout T9 on commit 7d165d8 ended SIGNOFF FAIL. The real
  misses are one setup end (-28.6 ps), static drop (3.12% on VDD and 2.81% on
  VSS against 2%, mostly at the node where the analysis injects each partition's
  current; see Open), eight crossing exceptions that match no top path, and the
  missing record rows (the run was made without `--record`). Gate-level runs,
  DRC, LVS, routing, grid, clocks, power and the timing audits pass; the other
  groups that the run lists as failed failed only on pending rows left from the
  run of 25b28d8, now removed ([runs/top_whole.rst](runs/top_whole.rst)).
- After T9, the committed flow swaps clock gates whose enable lacks the setup
  margin for the SLVT cell (commit 5e92c3b), and the top's SDCs drop the
  crossing bounds (6c34ab9). The flow builds layout T10 from them. Sign-off's
  slack group alone reads -10.8 ps of setup at 32 cluster request pins of
  partition 4 and +11.9 ps of hold on it; no whole run has judged T10.

Closed: the specification and interface, the design review table with the third
review's rows, the two protocol models (`make model`), the reference model, the
RTL of both levels, the testbench (twelve runs a level, all passing, with BIST
fault injection, link share and the review's cases), the flow of both levels
to GDS, the hand-off views (`make views`), the scan shift simulation, the
four-state check, the power ratios, the own physical checks, BIST on the routed
netlists of both levels (the project's run and sign-off's gate-level runs),
coverage, a whole sign-off run of each level, and the checks that CI runs.

Open (rows of `signoff/pending`; own checks under keys without a colon):

- Top setup: -28.6 ps on T9 at the request link 0 output clock gate's enable
  behind `l2s0_req_ready`. T10 meets that end, and misses by 10.8 ps at 32
  cluster request pins of partition 4 instead (sign-off's slack group alone),
  where the hold buffers take the setup side; flat timing shows T9's end too
  (-22.2 ps).
- Top static drop: 3.12% (VDD) and 2.81% (VSS) at the partitions; the top's own
  cells drop at most 0.77%. Sign-off's analysis injects each partition's whole
  current at one node on each of its M6 straps, at the partition's centre, and
  about 16 of the 21.8 mV lie on the few microns of strap from there to the next
  M7 strap. These rows are 'tool:' items; the own check that should stand in
  (each partition's current spread along its straps) is not written yet, so
  the top's drop is not shown within its limit.
- Top exceptions: the four crossing bounds of each top SDC match no path; they
  are removed, and the next run judges that.
- Top record: `runs/signoff.csv` has no top rows until a whole run with
  `--record`.
- Clock offsets: partition 6's registers sit 47 ps after the top's mean against
  the 30 ps of the partition's cluster budget, from the hold trim ahead of its
  clock pin; the flat cluster paths still pass.
- Known weaknesses: L2 time must not run more than 2^30 ahead of an idle
  partition, a rule for the slices that the group cannot keep by itself
  ("Ongaret-CCU interface", section Required L2 behaviour); the macros' timing
  and power views are typical only, so their figures are estimates; the
  partition has 43,679 cells against the requirements' estimate of 26,000; top
  hold at sign-off is thin (+1.7 ps on T9); the three macro models each carry
  a copy of the same bench package.

## Targets and results

| target | limit | result | run (commit) |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | PASS, 29 checks | P10 (7d165d8) |
| sign-off, top | SIGNOFF PASS | FAIL: setup, static drop, exceptions, record (see Open) | T9 whole run (7d165d8) |
| setup at SS, OCV 5%, 30 ps | slack at least 0 | partition +43.9 ps; top -28.6 ps (T9), -10.8 ps (T10, slack group alone) | P10 (7d165d8); T9 (7d165d8); T10 (layout of 5e92c3b, judged on 84924d8) |
| hold at FF, 10 ps | slack at least 0 | partition +8.6 ps; top +1.7 ps (T9), +11.9 ps (T10, slack group alone) | P10 (7d165d8); T9 (7d165d8); T10 (layout of 5e92c3b, judged on 84924d8) |
| flat timing of the group | slack at least 0 | setup -22.2 ps at SS (1 end); hold +0.2 ps at FF; shift mode passes | C4 on P9 and T9 (97d69df) |
| hit throughput | `bench_hit_load_pct` at least 100 | 100 | P10, T9 (7d165d8) |
| store throughput | `bench_store_accept_pct` at least 100 | 100 | P10, T9 (7d165d8) |
| hit latency | at most 6 cycles | 4, checked in every run | P10, T9 (7d165d8) |
| partition cells | 52,000 ceiling; 26,000 estimated | 43,679 synthesized, 57,212 placed | P10 (7d165d8) |
| top cells | 32,000 ceiling; 16,000 estimated | 18,127 synthesized (size check passes); 66,111 placed, partitions as blocks | T9 (7d165d8) |
| SLVT share | at most 35% of cells | partition 1.0%, top 14.7%, group 2.7% | C3 on P9 and T9 (7d165d8) |
| partition outline | 3:2 at 56% | core 202.77 x 135.27 um (1.499), 56.7% | P10 (7d165d8) |
| top outline | two rows of four around a spine | die 868.1 x 363.2 um, 74.2% | T9 (7d165d8) |
| top channels | at most 10 um | 9.77 um, spine 70.2 um | C3 (7d165d8) |
| pin sides | as the requirements place them | 1,438 partition and 6,379 top ports on their edges | C3 (7d165d8) |
| clock offsets | partitions within 30 ps of the top's registers | +10.9 to +47.4 ps from the views, +11.4 to +48.0 ps flat (fails at partition 6) | C3, C4 (97d69df) |
| routing layers | partition M1-M6; top M1-M7, M8-M9 power | partition M2-M6; top M2-M7, no signal on M8-M9 | P10; T9 |
| DRC and LVS | no rule beyond a stock block's | clean on both levels (sampled windows); LVS passes on both | P10; T9 (7d165d8) |
| static IR drop | partition 0.4%, top 2.0% | partition 0.361% (VDD); top 3.12% (VDD) and 2.81% (VSS), fails | P10; T9 (7d165d8) |
| power, full load | measured from the bench's activity | 238.4 mW (group, TT, macros at their measured access rates, an estimate); sign-off's top run 586.7 mW (each partition at its own run's 72.3 mW, macros at their accessed figures) | PW5 on P10 and T9; T9 (7d165d8) |
| idle cell power | at most 15% of full load | 6.24% | PW5 on P10 and T9 (7d165d8) |
| two of eight active | at most 40% of full load | 31.89% with the register files scaled by their access rate (an estimate); 61.64% with them at their figure in every cycle (a bound, not judged) | PW5 on P10 and T9 (7d165d8) |
| coverage | 90% of lines and branches | partition 100% / 99.5%; top 99.93% / 99.36% | P10; T9 (7d165d8) |
| mutants | 85% of all, 70% of control | partition 29/30, 16/20; top 27/30, 14/20 | P10; T9 (7d165d8) |
| scan shift | every chain flushed | 5 chains a level, all pass | C3 (7d165d8), runs/scan_shift.rst |
| four-state check | no control output unknown after reset | 0 unknown samples, RTL and netlists | C3 (7d165d8), runs/xcheck.rst |
| BIST on the routed netlists | BENCH PASS | PASS on both levels: sign-off's gate-level runs (P10, T9) and `make bist-gate` | P10, T9, C3 (7d165d8) |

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
  that must fail.

On commit 54c08ed, `make ci` from a fresh clone with an empty `HOME` took 21.4
minutes, beside a sign-off timing run on the same machine, and ended `10 passed,
0 failed` (sign-off's verdicts are PARTIAL).

`make signoff` is the full sign-off, outside CI: it builds both levels to GDS
(`make part-gds`, `make views`, `make top-gds`), runs `signoff run` whole on the
partition and then on the top, and then the project's own checks, each of which
fails on its bad case in `tests/cases` as its `-bad` target shows:

| target | what it checks | record |
|---|---|---|
| `make own-checks` | flat timing of the group at SS and FF in both modes, SLVT share, final outlines, pin sides, channels, clock offsets | [runs/own_checks.rst](runs/own_checks.rst) |
| `make scan-shift` | a pattern flushed through every chain of both levels | [runs/scan_shift.rst](runs/scan_shift.rst) |
| `make xcheck` | four-state run, no control output unknown after reset | [runs/xcheck.rst](runs/xcheck.rst) |
| `make bist-gate` | the bench's BIST run on the routed netlists of both levels | [runs/xcheck.rst](runs/xcheck.rst) |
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
