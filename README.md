# Ongaret-CCU

Ongaret-CCU is the coherence controller and L2 front end for one group of eight
accelerator clusters, in ASAP7 at 1.0 GHz. Each partition (`ccu_part`, hardened
once and placed eight times) holds a cluster's 16 KB write-through cache with
timestamp leases, a write-combining buffer, the outstanding-request table and
the fence unit. The group top (`ccu_top`) arbitrates the eight partitions onto
two L2 slice links, returns fills and acknowledgments, and hosts the register
ring master. The design is described in [doc/plan.rst](doc/plan.rst), its ports
and registers in [doc/interface.rst](doc/interface.rst).

![placed partition](runs/ccu_part_placed.png)

## Status

**The design is not signed off.** Both levels are synthesized and placed at
1.0 GHz on their designed floorplans. The partition has gone on through its
clock tree, routing and GDS and one whole sign-off run, which failed on the
items listed in `signoff/pending`; the top has not been routed. Figures come
from the runs in [runs/](runs/README.rst), each named with its commit; the
picture is the placed partition of run P4 (commit c332bb0).

Closed: the specification and interface, the design review table, the two
protocol models (`make model`), the Python reference model, the full RTL of both
levels, the testbench (twelve runs, all passing), sizing of the request table,
constraints of both levels and modes, the flow through placement of both levels,
and the checks that CI runs.

Open (rows of `signoff/pending` where sign-off checks them):

- `ccu_top` mutants: 24 of 30 and 13 of 20 in control logic caught (26 and 14
  needed). The survivors change only power, idle macro pins, an order that the
  interface leaves free, or registers that are reloaded before use.
- Partition sign-off (run P6): static drop 0.47% on VDD against 0.4%;
  `cl_req_addr[4:0]` unread; scan outputs still carry their RTL tie-off; one ring
  crossing without an entry; gate-level runs fail from random starts (the ring
  host sees a response before reset has acted); no `runs/signoff.csv` row yet.
- The partition has 43,431 cells against the requirements' estimate of 26,000
  with the smallest request table allowed, so its outline is 204.9 x 137.4 um
  instead of the plan's first 170 x 113 um, and the top's die is 868 x 363 um.
- The top's M8 and M9 give each rail about a third of their area, not the half
  that the plan's drop estimate assumed.
- The top's clock tree and routing, hand-off views, power ratios, the flat
  timing, scan shift and four-state scripts, coverage at RTL freeze and RTL freeze
  itself belong to the next milestone.
- The protocol changes that the models found after the design review have not
  had a review of their own.

## Targets and results

| target | limit | result | run (commit) |
|---|---|---|---|
| setup at SS, OCV 5%, 30 ps | slack at least 0 | partition +44.7 ps routed, extracted (sign-off) | P6 (b5bc513) |
| hold at FF, 10 ps | slack at least 0 | partition +11.0 ps routed (sign-off) | P6 (b5bc513) |
| top timing | as above | placed +39.0 ps, TNS 0, ideal clocks, early partition view | T4 (c332bb0) |
| hit throughput | `bench_hit_load_pct` at least 100 | 100 | bench workload (5f43348) |
| store throughput | `bench_store_accept_pct` at least 100 | 100 | bench workload (5f43348) |
| hit latency | at most 6 cycles | 4, checked in every run | bench (5f43348) |
| partition cells | 52,000 ceiling; 26,000 estimated | 43,431 synthesized, 56,455 routed | P4, P6 |
| top cells | 32,000 ceiling; 16,000 estimated | 18,127 synthesized | T4 (c332bb0) |
| SLVT share | at most 35% of cells | partition 2.8% placed, top 4.8% synthesized | P4, T4 (c332bb0) |
| partition outline | 3:2 at 56% | 204.9 x 137.4 um, 56.4% routed | P6 (b5bc513) |
| top channels | at most 10 um | 9.5 to 9.83 um | T4 (c332bb0) |
| routing layers | partition M1-M6; top M1-M7, M8-M9 power | partition routed M2-M6, DRC and LVS pass; top not routed | P6 (b5bc513) |
| static IR drop | partition 0.4%, top 2.0% | partition 0.47% (fails); top not measured | P6 (b5bc513) |
| power | measured from the bench's activity | partition 73.7 mW in the workload run (sign-off power check) | P6 (b5bc513) |
| idle cell power | at most 15% of full load | not measured | -- |
| two of eight active | at most 40% of full load | not measured | -- |
| sign-off | SIGNOFF PASS at every level | partition FAIL (20 checks pass); top not run whole | P6 (b5bc513) |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs, each in its own
folder under `build/`:

- the reference model's self-check;
- sign-off groups lock, design, bench and mutants on both levels;
- synthesis, floorplan, power grid, scan swap, placement and scan stitching of
  `ccu_part`, failing on an unconstrained endpoint, a constraint that matches
  nothing, an illegal macro, an unconnected supply, a broken chain or too many
  SLVT cells;
- equivalence of the placed partition netlist with the RTL;
- the early sign-off (`--early`) of both levels;
- the floorplan and scan target check on the placed partition, and on a bad case
  that must fail.

On commit b2740d7, `make ci` from a fresh clone with an empty `HOME` took 17.4
minutes and ended `9 passed, 0 failed` (sign-off's verdicts are PARTIAL, with the
top's mutants open).

The partition's later stages are `make part-cts part-grt part-route part-final
part-gds`; a whole sign-off run of a level is `signoff run signoff/NAME.toml`.
`make model` runs the protocol models (outside CI; it needs the Debian package
`rumur`). `make all` places both levels. `build/` may be a link to a cache
folder; every result is rebuilt from the committed files.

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
| `tb/` | the top-level testbench |
| `model/` | the Python reference model and the Murphi protocol models |
| `tests/cases/` | test inputs written by the reference model, and the floorplan check's bad case |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan and placement scripts by level |
| `tools/` | synthesis script and make rules of the named tools |
| `scripts/` | CI glue, the floorplan check and the layout picture |
| `signoff/` | sign-off configurations; `signoff/pending` lists open items |
| `doc/` | plan, interface, integration notes, design review, protocol models |
| `runs/` | table of runs and a record of each run that decided something |
