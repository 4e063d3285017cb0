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

This is the trial netlist of the first milestone. Both levels are synthesized
and placed at 1.0 GHz on their designed floorplans; nothing has been through a
clock tree, routing or a whole sign-off run yet, so **the design is not signed
off**. The figures below come from the runs in [runs/](runs/README.rst), each named
with its commit; the layout picture is run P4 (commit c332bb0).

Closed in this milestone: the specification and interface, the design review
table, the two protocol models (`make model`), the Python reference model, the
full RTL of both levels, the testbench (eleven runs, all passing), sizing of the
request table, constraints of both levels and modes, the flow through placement
of both levels, and the checks that CI runs.

Open:

- Mutants: `ccu_part` 25 of 30 caught (26 needed), `ccu_top` 22 of 30 and 12 of
  20 in control logic (26 and 14 needed); listed in `signoff/pending`.
- The partition has 43,431 cells against the requirements' estimate of 26,000,
  with the smallest request table allowed; its outline is 204.9 x 137.4 um instead
  of the plan's first 170 x 113 um, and the top's die follows (868 x 363 um).
- The top's M8 and M9 give each rail about a third of their area, not the half
  that the plan's drop estimate assumed; the drop is not measured yet.
- Clock trees, routing, GDS, hand-off views, the whole sign-off run, power and
  IR, gate-level BIST, coverage and RTL freeze belong to the next milestone.
- The protocol changes found by the models after the design review have not had
  a review of their own.

## Targets and results

| target | limit | result | run (commit) |
|---|---|---|---|
| clock | 1.0 GHz at SS 0.63 V 100 C, OCV 5%, 30/10 ps uncertainty | partition placed WNS +50.1 ps, TNS 0, hold +17.8 ps (ideal clocks) | P4 (c332bb0) |
| clock, top | as above | top placed WNS +39.0 ps, TNS 0 (ideal clocks, early partition abstract) | T4 (c332bb0) |
| hit throughput | 100% (`bench_hit_load_pct`) | 100 | bench workload (7d9b436) |
| store throughput | 100% (`bench_store_accept_pct`) | 100 | bench workload (7d9b436) |
| hit latency | at most 6 cycles | 4, checked in every run | bench (7d9b436) |
| partition cells | 52,000 ceiling; 26,000 estimated | 43,431 (synthesis), 47,677 placed | P4 (c332bb0) |
| top cells | 32,000 ceiling; 16,000 estimated | 18,127 (synthesis) | T4 (c332bb0) |
| SLVT share | at most 35% of cells | partition 2.8% placed, top 4.8% synthesized | P4, T4 (c332bb0) |
| partition outline | 3:2 at 56% | 204.9 x 137.4 um, 53.6% placed | P4 (c332bb0) |
| top channels | at most 10 um | 9.5 to 9.83 um | T4 (c332bb0) |
| routing layers | partition M1-M6; top M1-M7, M8-M9 power | set in the flow; not routed yet | -- |
| static IR drop | partition 0.4%, top 2.0% | not measured | -- |
| idle cell power | at most 15% of full load | not measured | -- |
| two of eight active | at most 40% of full load | not measured | -- |
| sign-off | SIGNOFF PASS at every level | not run whole yet | -- |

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
