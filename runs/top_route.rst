Group top: clock tree, routing and GDS (T5, T6)
=================================================

These runs take ``ccu_top`` from its placed database (``7_place``, +30.4 ps on
ideal clocks) through the clock tree, global and detailed routing, fill and the GDS
merge with the partition (``make top-cts top-grt top-route top-final top-gds``), and
write the hand-off views of both levels (``make part-views views``). They ran on
netlists synthesized from the RTL of commit 5c79b1a. T5 ran on that commit and T6
on ba4fcde, both with uncommitted changes to the top's flow scripts, its make rules
and ``constraints/ccu_top.sdc``. Timing in the flow is at SS and FF together, with
the partition's SS and FF views.

Partition views
---------------

Each corner's Liberty is written in a session of its own from the routed partition,
on extracted wires with the built tree, and from a copy of the SDC without
``set_driving_cell``. The fast view has the fast corner's own clock-to-output, so
hold at the top is not hidden behind the slow one. The figures below are from the
views that ``make views`` gathered, written from the partition database of commit
4fbf51c (wider M5 straps over the tag macros). T5 and T6 themselves were placed and
timed with views of the partition database built from the same RTL just before that
change:

============================== ======= ======= =======
``cl_rsp_valid``, first entry  SS      TT      FF
============================== ======= ======= =======
clock to output (ps)           501.2   353.9   270.6
partition insertion delay (ps) 308-387 225-284 177-225
============================== ======= ======= =======

The top's clock tree
--------------------

``clk_core`` enters on the west edge and runs east along the spine. Each partition
clock pin is a sink whose insertion delay, the clock tree path of its view, the
builder balances against the top's own 5,899 registers. On the placement estimate
the tree came out as intended, every register of the top within 750 to 800 ps at
SS, which is where the partitions' registers sit.

Three faults showed up at global routing, one after the other.

* The router's repair buffered every net that runs over a hardened block against
  crosstalk, which no limit asks for: 16,669 buffers on 17,025 nets. Setup after
  repair stayed at -54 ps and hold repair stopped at its buffer limit. Those cures
  are now turned off (``tools/top_steps.tcl``), and the repair of the same route
  added 62 buffers.
* With blocks over most of the core, the tree builder gave every level of the tree
  a non-default rule. The wide trunk took detours round the crowded spine, and the
  top's registers came 100 to 220 ps later than estimated, over a spread of 120 ps.
  Without the rule they came out at 850 to 925 ps. The tree is now built without
  it, evened out once more on the global routes, and hold is repaired only there,
  since buffers placed on the estimated tree padded the wrong ends.
* The builder balances the top's registers against the latest register of each
  partition, while the cluster links pass straight through the partitions and
  their budgets count from the top's mean arrival. After the tree the top's mean
  stood 40 ps (SS) to 85 ps (FF) behind the partitions' registers, so every
  cluster response bit needed hold padding at its port (2,048 ends) and the
  cluster write strobes missed setup into the partitions by up to 24 ps. A tree of
  LVT buffers, which scale across corners as the partitions' own do, was tried
  first. On global routes it took hold only from -47 to -37 ps and cost 60 ps of
  setup, so the tree stays SLVT, and two LVT buffers now stand ahead of every
  partition clock pin.

The last fix was chosen on the global routes of one tree, with the tree evened out
and before any repair:

===================================== ========== ========== ==========
buffers ahead of each partition pin   0          2          4
===================================== ========== ========== ==========
top's mean arrival, SS / FF (ps)      959 / 616  900 / 589  901 / 593
setup WNS (ps)                        -49.4      -40.7      -47.1
setup TNS (ps)                        -1,708.9   -151.4     -325.2
ends that miss setup                  129        6          17
hold WNS (ps)                         -46.9      -41.6      -50.8
ends within 5 ps of a hold miss       4,083      2,597      3,520
===================================== ========== ========== ==========

Routing
-------

Signals are routed on M2 to M7 and the power grid keeps M8 and M9; the router left
no wire on M1, M8 or M9. Global routing ends with every gcell edge within its real
capacity, but with 872 edges (T6) over the capacity less the 10% layer adjustment,
most of them in the east half of the spine, where both L2 links leave it. The
tightest gcell, at (617, 216) um, is at 115% of what detailed routing can fill, and
0.8% of the die is above 100%. Detailed routing ended with no violation in about
three minutes, and the antenna check found none. The technology LEF has no antenna
rules, so that check is weaker than it looks.

Results
-------

T5 is the run with the first two fixes, T6 adds the delay ahead of the partitions.
Up to the final stage the figures are the flow's own (SS for setup, both corners for
hold, which is not repaired before global routing). The sign-off rows come from
``signoff run signoff/ccu_top.toml --only slack,electrical`` on each run's
``11_final.def``, functional mode for setup and the worst mode and corner for hold.

===== ================ ========= ========= ========= ==================== ===== ==================
run   stage            WNS ps    TNS ps    hold ps   overflow             DRC   area
===== ================ ========= ========= ========= ==================== ===== ==================
T5    clock tree       -23.9     -41.5     -30.8     --                   --    231,269 um2, 73%
T5    global route     -31.3     -1,570.7  +2.7      2,313 edges over     --    233,901 um2, 74%
                                                     adjusted capacity
T5    final            -36.2     -1,002.3  -1.4      --                   0     233,901 um2, 74%
T5    sign-off         -27.9     -432.1    -46.0     --                   --    --
                                           (+0.1 in
                                           func)
T6    clock tree       -30.6     -48.4     -30.3     --                   --    231,066 um2, 73%
T6    global route     -32.0     -203.2    +7.3      872 edges over       --    233,140 um2, 74%
                                                     adjusted capacity
T6    final            -8.3      -8.3      -8.3      --                   0     233,140 um2, 74%
T6    sign-off         -15.1     -21.9     -47.2     --                   --    --
                                           (-7.6 in
                                           func)
===== ================ ========= ========= ========= ==================== ===== ==================

Area is the cell area of the whole die (868.1 x 363.2 um), partitions included. Hold
repair at global routing added 28,858 buffers in T5 and 18,322 in T6. The final
netlist of T6 holds 19,167 hold buffers among 52,235 cells, counting each partition
as one. The electrical group passed in both runs (13 of 13 items).

Sign-off's slack group fails on two things in both runs. T5 read::

    fail setup/func/SS: -0.027934 ns (at least 0), l2s1_req_ready to u_req_spine.g_link[1].u_link.u_east.last[1]$_DFFE_PP_/D; 54 of 17698 endpoints miss, by 0.4321 ns in all
    fail hold/shift/SS: -0.045981 ns (at least 0), rst_ring_n to u_ring_reset.meta$_DFF_P_/D; 1 of 17680 endpoints miss, by 0.04598 ns in all

T6 read::

    fail setup/func/SS: -0.015081 ns (at least 0), l2s1_req_ready to u_req_spine.g_link[1].u_link.link_valid$_DFF_P_/D; 3 of 17698 endpoints miss, by 0.02194 ns in all
    fail hold/func/FF: -0.007595 ns (at least 0), u_req_spine.g_link[1].u_link.u_west.beat[384]$_DFF_P_/QN to u_req_spine.g_link[0].u_link.landing_beat[310]$_DFF_P_/SI; 15 of 17678 endpoints miss, by 0.03944 ns in all
    fail hold/shift/SS: -0.047245 ns (at least 0), rst_ring_n to u_ring_reset.meta$_DFF_P_/D; 1 of 17680 endpoints miss, by 0.04725 ns in all

The setup misses are down to three ends, all behind the L2 links' ready inputs
(``l2s1_req_ready`` to ``link_valid`` at -15.1 ps, ``l2s0_req_ready`` to the link's
output clock gate at -6.5 ps and to ``landing_valid`` at -0.3 ps). These inputs have
a 550 ps budget and drive the grant logic of both links, which sits in the spine
away from the east edge. Functional hold now misses at FF on 15 hops into the
landing registers of the request spine, by 7.6 ps at most, which the flow's final
report already showed (-8.3 ps). The 5 ps hold margin at global routing was too
small for what detailed routing changed there, and T5 met functional hold by
0.1 ps only. The partition keeps 15 ps.

The hold miss in scan shift is the ring reset port straight into the first stage
of its synchronizer, which the reset bypass allows in test mode. The functional
constraints take hold off the reset ports, and the flow repairs against those
alone, so this end never gets a buffer. It needs a round of hold repair with the
shift constraints loaded, after the functional round at global routing.

Not checked
-----------

* The other sign-off groups at the top (layout, clocks, power, drc and lvs among
  them) were not run on these layouts.
* The top's layout was not rebuilt on the final partition views. Its GDS was merged
  again with the final partition GDS, whose outline and pins are unchanged.
* Flat timing across the hierarchy, which alone shows how far the partitions'
  registers really sit from the top's.

After T6 the top's shift constraints launch both reset ports at their clock's
edge with a 5,000 ps bound and no hold check, as the partition's do (commit
d67ed6c), so the ring reset's path into its synchronizer is no longer a hold
end in shift. The whole run of T6 on commit 25b28d8 no longer shows it.
