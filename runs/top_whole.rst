Group top: first whole sign-off run (T9) and the next layout (T10)
===================================================================

T9 is the top as the committed flow of commit 7d165d8 builds it from an empty
folder: ``make top-gds`` on the views of the partition of run P10 (P9's layout,
rebuilt), with the top grid's 78 nm cut pitch through the M2-to-M7 stacked vias
(commit c0b2638). Unlike T6 to T8, it was placed afresh. ``signoff run
signoff/ccu_top.toml`` judged it whole, alone on the machine, from a clean work
tree of 7d165d8, in 2 h 46 min. The run was started without ``--record``, so
``signoff.csv`` has no ``ccu_top`` rows yet. Its report is
``excerpts/t9_ccu_top_signoff.txt``.

Verdict
-------

``SIGNOFF FAIL``, 15 groups passed. Of the 12 groups listed as failed, 11 failed
only because ``signoff/pending`` still held rows for them from the killed run of
25b28d8 ("remove the row"): placement, macros, grid, routing, power, clocks, sdc,
constrained, levels and goals passed every item of their own, and so did DRC,
whose two pending rules (M4.W.3 and V6.S.1-2-3) are now clean on the 644 sampled
windows. Those rows are removed. What T9 misses:

========================== =========================================== ==========================
group, item                figure                                      limit
========================== =========================================== ==========================
slack, setup/func/SS       -28.6 ps at 1 of 17,698 endpoints:          0
                           ``l2s0_req_ready`` into the request link 0
                           output clock gate's enable
ir, drop/VDD               3.12%, 21.8 mV at ``u_part4``               2%
ir, drop/VSS               2.81%, 19.6 mV at ``u_part3``               2%
exceptions, paths          8 of 16 exceptions match no path: the four  every exception matches
                           crossing bounds of each mode                a path in some mode
record, run                no ``ccu_top`` row in ``signoff.csv``       a recorded run
========================== =========================================== ==========================

Figures that pass: hold +1.7 ps at FF in both modes, shift setup +3.94 ns,
port skew 29.6 ps at SS (limit 50), clock slew 31.5 ps at TT (limit 60),
gate-level runs 24 of 24 (the bench's assertions now start after the power-up
reset), coverage 99.93% of lines and 99.36% of branches, mutants 27 of 30 and 14
of 20, LVS, routing, antenna (not applicable on ASAP7), 586.7 mW in the workload
run at TT, of which the eight partitions take 578.5 mW as their own run's figure,
66,111 placed cells (partitions counted once as blocks), 74.2% utilization of
868.1 x 363.2 um.

Setup. The output clock gate of a request link sits a branch ahead of the 398
registers it gates, so its enable is checked against a clock 238 ps earlier than
the reference register that the L2 port budgets count from. With the 550 ps
budget, the RVT gate's 68 ps setup time and 137 ps from the port through its
buffer, two inverters, an OR2 and an AO21, the enable misses. The flow had it at
-22.9 ps; sign-off's extraction adds 5.7 ps. The same end met setup by 32.8 ps in
T8, whose placement came from T6.

Drop. The top's own cells drop at most 5.4 mV (0.77%); the worst figures are at
the partitions, each of which counts as one instance with its own run's
72.31 mW. The run's segment currents (``ir/VDD.current.csv``) show where the
analysis puts that current: on each of the partition's 25 M6 VDD straps it
enters at a single node, at the partition's centre (x = 112.023 um in
``u_part4``), and runs along the strap to the nearest M7 straps, 1.8 to 2.9 mA
through 6.7 um of 0.288 um M6 (about 8.8 ohm, some 16 mV) on one side. Nowhere
else in the partition's straps does more than 0.2 mA flow. The partition's cells
draw their current along the whole of each strap, through the partition's own
grid, which its own run judged (0.361%). So most of the 21.8 mV is the analysis
lumping a block's current at one node a strap, and the rest (about 6 mV) lies
in the M8 and M9 mesh around the bumps, where single 2 um straps carry up to
4.5 mA near a bump. The rows stand in ``signoff/pending`` as 'tool:' items; a
check of our own that spreads each partition's current along its straps has
not been written yet, so the top's drop is not yet shown within its limit.

Exceptions. No path of the top crosses between ``clk_core`` and ``clk_ring``: the
ring master and the ring host port run on ``clk_ring`` alone, and the crossings
lie inside the partitions. Commit 6c34ab9 removes the four bounds from each SDC.

T10
---

Commit 5e92c3b makes the top's global-route stage swap every clock gate whose
enable lacks the 20 ps setup margin for the SLVT gate of the same size and
outline, since repair leaves clock gates alone. On T9's tree that took three
gates (both request links' output gates and a response stream gate, at -64.2,
-33.2 and -75.0 ps before repair). T10 is T9's placement and tree routed again
with that stage (``make top-gds`` in a separate folder from T9's stages 1 to 8):

====================================== =============== ===============
flow figure after routing, extracted   T9              T10
====================================== =============== ===============
worst setup (ps)                       -22.9           -1.8
setup TNS (ps)                         -22.9           -3.1
worst hold, FF (ps)                    +6.8            +13.7
design area                            233,824 um2     233,706 um2
====================================== =============== ===============

T10's two failing ends in the flow are cluster request pins of ``u_part4``
(``cl4_req_addr[9]``, ``cl4_req_wstrb[20]``): a port buffer and two hold buffers
between the port and the partition pin.

Sign-off's slack group alone judged T10 at 21:35, on commit 84924d8, with a copy
of the top's configuration whose files point at T10 (``--only slack``, 32 min)::

    OPEN  slack        35 of 36 items passed, 1943 s
            fail setup/func/SS: -0.010805 ns (at least 0), cl4_req_addr[9] to u_part4/cl_req_addr[9]; 32 of 17698 endpoints miss, by 0.1405 ns in all
    figures: period_ns=1 setup_slack_ns=-0.010805 hold_slack_ns=0.011916

The clock gate's end is met; setup now misses by 10.8 ps at 32 cluster request
pins (TNS -140.5 ps), 9 ps worse than the flow read, and hold has 11.9 ps. The
cluster request pins of partition 4 hold a window that the port budget (400 ps
outside, 0 ps minimum) and the partition's view leave narrow at both corners;
the hold buffers there take the setup side.

Not checked
-----------

* T10 had sign-off's slack group only, not a whole run.
* No own check of the top's drop with each partition's current spread along its
  straps has been run; the top's drop is open.
* The partition clock offsets and the flat timing on T10 were not measured.
