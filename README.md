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
levels reach GDS.

- The partition passes a whole sign-off run (SIGNOFF PASS), run P9 on commit
  7dd9f26. An earlier pass, P8 on 4fbf51c, sampled no DRC window at the tag
  macros, where the top's run then found M4.W.3 markers in the tag straps'
  vias; P9's grid fixes them.
- The top's whole run (commit 25b28d8, layout T6) judged 20 groups and was then
  killed for memory, because a partition run was started beside it. It failed
  on gate-level runs, slack and DRC; its last groups (placement, grid, power,
  drop, the timing audits, levels) did not run. The committed top flow now
  builds layout T8, which passes sign-off's slack and electrical groups but has
  had no whole run.

Figures come from the runs in [runs/](runs/README.rst), each named with its
commit. Every miss stands in `signoff/pending`.

Closed: the specification and interface, the design review table with the third
review's rows, the two protocol models (`make model`), the reference model, the
RTL of both levels, the testbench (twelve runs a level, all passing, with BIST
fault injection, link share and the review's cases), the flow of both levels
to GDS, the hand-off views (`make views`), the scan shift simulation, the
four-state check, the power ratios, the own physical checks, BIST on the routed
netlists of both levels, coverage, and the checks that CI runs.

Open (rows of `signoff/pending`; own checks under keys without a colon):

- A whole top run to its end, on the top merged with P9's partition and built by
  the committed flow (T8's kind).
- Top gate-level runs (sign-off's `gatesim`, 0 of 24): at the top the
  partitions are simulated as RTL from random start states, and their RTL
  assertions fire at the first clock edge, before the partition's synchronized
  reset has asserted (`a_acquire_after_sweep` at 1 ns). The assertions need to
  start after the first reset. A register kept from synthesis for that was
  tried, and sign-off's design check rejects code that synthesis and
  simulation read differently, so the fix is still open. The project's own
  gate-level BIST run on both routed netlists passes (`make bist-gate`).
- Top DRC of T6: V6.S.1-2-3 in the top grid's stacked vias from the M2 rails to
  the M7 straps (they need a wider cut pitch), and M4.W.3 at the tag straps'
  vias inside the partitions (fixed in P9, not yet merged at the top).
- Top timing of T6: setup -15.1 ps behind the L2 links' ready inputs, hold
  -7.6 ps at FF into the request spine's landing registers (both met in T8).
  Flat timing of the group misses setup by 14.1 ps at the same ends and hold by
  18.4 ps at the L2 response inputs, where the flat port reference is the mean
  of all registers rather than the top's own.
- Two of eight clusters active: 40.06% of full-load power against 40% (run PW3).
  The register files' single figures, taken at every access rate, set most of
  it.
- Known weaknesses: L2 time must not run more than 2^30 ahead of an idle
  partition, a rule for the slices that the group cannot keep by itself
  ("Ongaret-CCU interface", section Required L2 behaviour); the macros' timing
  and power views are typical only, so their figures are estimates; the
  partition has 43,679 cells against the requirements' estimate of 26,000; the
  own checks ran on the P8 partition, not yet on P9.

## Targets and results

| target | limit | result | run (commit) |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | PASS, 28 checks | P9 (7dd9f26) |
| sign-off, top | SIGNOFF PASS | FAIL on gatesim, slack, DRC; 14 groups not run (killed) | T6 whole run (25b28d8) |
| setup at SS, OCV 5%, 30 ps | slack at least 0 | partition +43.9 ps; top -15.1 ps (T6), +6.2 ps (T8, slack-only run) | P9 (7dd9f26); T6 (25b28d8); T8 (1e02d8b) |
| hold at FF, 10 ps | slack at least 0 | partition +8.6 ps; top -7.6 ps (T6), +5.0 ps (T8) | P9 (7dd9f26); T6 (25b28d8); T8 (1e02d8b) |
| flat timing of the group | slack at least 0 | setup -14.1 ps at SS, hold -18.4 ps at FF | C2 on P8 and T6 (0df76c6) |
| hit throughput | `bench_hit_load_pct` at least 100 | 100 | P9 (7dd9f26) |
| store throughput | `bench_store_accept_pct` at least 100 | 100 | P9 (7dd9f26) |
| hit latency | at most 6 cycles | 4, checked in every run | P9 (7dd9f26) |
| partition cells | 52,000 ceiling; 26,000 estimated | 43,679 synthesized, 57,212 placed | P9 (7dd9f26) |
| top cells | 32,000 ceiling; 16,000 estimated | 18,135 synthesized (size check passes); 52,235 routed in T6, partitions as one | T6 (25b28d8) |
| SLVT share | at most 35% of cells | partition 1.4%, top 15.3%, group 2.9% | C2 on P8 and T6 (0df76c6) |
| partition outline | 3:2 at 56% | core 202.77 x 135.27 um (1.499), 56.7% | P9 (7dd9f26) |
| top outline | two rows of four around a spine | die 868.1 x 363.2 um, 74.0% | T6 (d67ed6c) |
| top channels | at most 10 um | 9.77 um, spine 70.2 um | C2 (0df76c6) |
| pin sides | as the requirements place them | 1,438 partition and 6,379 top ports on their edges | C2 (0df76c6) |
| clock offsets | partitions within 30 ps of the top's registers | -6.3 to +9.3 ps flat | C2 (0df76c6) |
| routing layers | partition M1-M6; top M1-M7, M8-M9 power | partition M2-M6; top M2-M7, no signal on M8-M9 | P9; T6 |
| DRC and LVS | no rule beyond a stock block's | partition clean; top 2 rules fail (see Open); LVS passes on both | P9; T6 (25b28d8) |
| static IR drop | partition 0.4%, top 2.0% | partition 0.361% (VDD); top not measured (run killed) | P9 (7dd9f26) |
| power, full load | measured from the bench's activity | 377 mW (group, TT) | PW3 (0df76c6) |
| idle cell power | at most 15% of full load | 5.98% | PW3 (0df76c6) |
| two of eight active | at most 40% of full load | 40.06% (fails) | PW3 (0df76c6) |
| coverage | 90% of lines and branches | partition 100% / 99.5%; top 99.93% / 99.36% | P9 (7dd9f26); T6 whole run (25b28d8) |
| mutants | 85% of all, 70% of control | partition 29/30, 16/20; top 27/30, 14/20 | P9 (7dd9f26); T6 whole run (25b28d8) |
| scan shift | every chain flushed | 5 chains a level, all pass | runs/scan_shift.rst (0df76c6) |
| four-state check | no control output unknown after reset | 0 unknown samples, RTL and netlists | runs/xcheck.rst (0df76c6) |
| BIST on the routed netlists | BENCH PASS | partition PASS (sign-off gatesim); group PASS (`make bist-gate`) | P9; runs/xcheck.rst (0df76c6) |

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

On commit 019c522, `make ci` from a fresh clone with an empty `HOME` took 19.6
minutes and ended `10 passed, 0 failed` (sign-off's verdicts are PARTIAL).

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
