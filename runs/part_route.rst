Partition: clock tree, routing and the first sign-off runs (P5, P6)
=====================================================================

These runs take ``ccu_part`` from its placed database through the clock tree,
global and detailed routing, fill and GDS (``make part-gds``), and then through
sign-off. They ran on commit 2bcbea6 with the changes described here. Timing in
the flow is at SS and FF together, so hold is repaired at both corners, with 15 ps
of hold margin and 20 ps of setup margin.

Clock tree
----------

The tree of ``clk_core`` has 11,238 sinks under the root gate, its 136 unit gates
and the ungated branch. It is built with LVT buffers, clock wires estimated on
M5, a skew bound of 25 ps and a clock pin slew aim of 60 ps at SS (figures from P5)::

    Latency 364.0 - 383.9 ps, skew 19.9 ps, largest slew at a register 37.5 ps, wire 32770 um

The first attempt took the macros' clock pins off before the tree and hung them
on the nearest leaf afterwards, as is usual with the open flow's tree builder.
Here it failed: every flop under the root gate sits behind a unit gate, so the gated
branch has no leaf that clocks flops, and the four banks and the buffer macro
fell back onto the root gate's output. The setup skew reached 1.73 ns, setup
repair ended at -1,172 ps and hold repair stopped at its buffer limit with
15,460 buffers. The tree builder balances macro pins against the flops of their
own branch when they are left on, so we leave them on:

========================================= ===================== =====================
clock pin (SS, early:late)                macros taken off      macros left on
========================================= ===================== =====================
bank 0 ``clk``                            root gate output      322.2 : 375.3 ps
tag way 0 ``rclk`` (ungated branch)       leaf of the tree      338.5 : 383.3 ps
buffer macro ``wclk``                     root gate output      318.2 : 374.0 ps
flop ``u_fence.tick`` (ungated branch)    --                    343.8 : 389.9 ps
setup WNS after repair                    -1,172 ps             +42.3 ps
========================================= ===================== =====================

Hold repair at the fast corner added 6,283 buffers (3.3% of the area), almost
all of them on scan hops (``SI`` pins).

Routing
-------

Global routing ended without overflow (18.8% of the tracks used, the tightest
gcell at 105% of what detailed routing can fill). Two faults stopped the first
detailed routes, both at the macros:

* No access to 2,110 macro pins. The macro pins are 24 nm squares on M4, and the
  floorplan had put every macro between M4 tracks (banks at y = 52.350 um, with
  pins 6 nm off). The floorplan now moves each macro down by the offset of its
  pins from the track grid, at most 48 nm (banks to 52.344 um, tag macros to
  88.328 um, the buffer macro to 11.040 um). Placement is otherwise unchanged.
* 360 violations left at the buffer macro's pin column (x = 98.2 um): spacing
  and shorts on M4, cut spacing on V5. The macro sits amid its own logic, so
  nets cross it on M6 and dropped onto its pins through stacked vias 144 nm
  apart. A routing blockage on M5 over that macro during routing makes them reach
  the pins on M4 from the side. It is removed before the database is written.

The placed partition still passes the flow's checks, equivalence and the
floorplan check after these changes and the macro straps below. With both,
detailed routing ends with no violation, and the antenna check finds
nothing (the technology LEF has no antenna rules). Fill uses the plain fillers
of all three thresholds. The GDS is merged from the cells' GDS, and the three
macros stay empty cells, since the platform has no layout for them.

Sign-off
--------

P5 ran ``--only timing,layout`` on the first clean route. Placement, grid,
parasitics, routing, macros, power and corners passed, and the functional mode
met timing at every corner (setup +58.7 ps at SS, hold +8.8 ps at FF). Three
groups failed:

* electrical: 11 pins over the slew limit, all on the ``scan_en`` tree
  (``rebuffer484/A 0.3956 ns (at most 0.32)``). Repair passes the nets of ports
  under case analysis by, and the functional constraints hold ``scan_en`` at 0.
  The repair at global routing now lifts the case analysis of the test controls
  and keeps a 10% slew margin.
* slack, shift mode: ``rst_core_n`` to the ring node's copy of the core reset
  missed by 4.62 ns, and reset paths missed hold by up to 10 ps at FF. The shift
  constraints gave the resets a quarter-period input budget (5 ns), which the
  one-period bound on the crossing into ``clk_ring`` cannot hold. The tester
  holds both resets steady while it shifts, so the shift constraints now take
  them as asynchronous inputs: launched at the clock edge, bounded by a quarter
  of the shift period with ``set_max_delay``, and with no hold check. P6 ran with
  a first version that bounded every reset path to one core period, which broke
  the bypass paths by 243 ps. A second with hold cut alone failed the early
  run's port check. The slack check and the early run were repeated on the
  third.
* ir: 1.80% on VDD and 1.59% on VSS against the partition's 0.4%, worst at the
  tag macros, which the core's M5 straps cross once or twice. Each macro now gets
  M5 straps of its own at 1.08 um pitch, joined to its M4 bars and the core's
  M6 straps.

P6 is the same flow with these three changes, run whole. The electrical check
now passes, and the macro straps took the drop from 1.80% to 0.47%, still over
the partition's 0.4% at the tag row::

    fail drop/VDD: 0.46971 % (at most 0.4), 3.29 mV at u_tag_array.u_way0.u_rf (77.898, 102.408)

P6 ended with ``SIGNOFF FAIL ccu_part (not signed off): 20 passed``. Lock,
placement, size, design, rtl, equiv, bench, coverage, mutants, goals, lvs,
parasitics, electrical, corners, grid, routing, macros, power, clocks and drc
(59 of 294 windows, no marker outside the rules that stock blocks break)
passed. Power is 73.7 mW, almost all of it the macros' own figures. These
failed, and stand in ``signoff/pending`` with their figures:

* ir, as above.
* structure: ``cl_req_addr[4:0]`` are never read, and ``scan_out[0]`` to ``[4]``
  have two drivers in the netlist written from the DEF, because a net that the
  scan stitch leaves on the RTL's tie-off keeps the port's name.
* crossings: ``u_ring_node.core_rerr`` to ``u_ring_node.access_err`` has no
  entry, and the entry for the resets in shift matches nothing, because the
  shift mode is not searched.
* gatesim: every run on the netlists fails, mostly from seed 3 with ``ERROR ring
  host at 26000: response with no access in flight``.
* record: ``runs/signoff.csv`` has no row for ``ccu_part`` yet.
* slack, sdc, constrained and exceptions in the shift mode: the whole run read
  the shift constraints while they were being changed. The final version passes
  slack at every corner in both modes (worst setup +44.7 ps, hold +11.0 ps) and
  sdc, constrained and exceptions in the early run, so they have no row. Those
  three were not repeated on the routed layout.

================== ============ ============
figure             P5           P6
================== ============ ============
setup WNS (flow)   +101.9 ps    +39.9 ps
hold WNS (flow)    -14.5 ps     +11.4 ps
setup WNS (SS)     +58.7 ps     +44.7 ps
hold WNS (FF)      +8.8 ps      +11.0 ps
shift setup        -4,619 ps    +300.3 ps
max slew (SS)      0.396 ns     passes
IR drop VDD        1.80%        0.47%
router violations  0            0
================== ============ ============

The flow figures of P5 were read without wires, since the extraction was not
loaded for timing; P6's come from extracted wires.
