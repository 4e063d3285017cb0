Clock entries, hold cells and spine congestion (T11 trials)
==========================================================

These trials decided the flow changes of commits a4f3a3a (clock entries),
3c18b8a (HB delay cells in hold repair) and 62730d3 (placement density), and
recorded the attempts on the partition's tree that changed nothing. Each trial
ran one stage or a few on a saved database, so the figures are the flow's own
(estimated or global-route parasitics), not sign-off's.

Partition tree
--------------

The partition's registers sit 355 to 377 ps after its clock pin at SS (P10).
The tree from a late register back to the pin has two buffers ahead of the root
gate (78 ps), which the builder places in the middle of the partition, four
levels of BUFx12 under it (172 ps), the unit gate (28 ps) and two more levels
(78 ps). One of the four levels is a buffer with a fanout of one, which only
pads the branch to the depth of the deepest unit-gated branch.

We rebuilt the tree on P10's placement with these changes, each alone:

=============================================== ==================== =============
change                                          latency, ps          setup, ps
=============================================== ==================== =============
as committed                                    354.9 - 377.3        +43.1
``-sink_clustering_size 30``, diameter 50 um    365.9 - 380.7        +43.4
``-apply_ndr full``                             354.9 - 377.3        +43.1
``-distance_between_buffers 150``               354.9 - 377.3        +43.1
``-clone_clock_gates``                          354.9 - 377.3        +43.1
``-max_sink_slew 80``                           354.9 - 377.3        +43.1
slew 80, clusters of 64 over 80 um              355.8 - 382.2        +27.4
``-load_ratio 1.2``                             354.7 - 373.8        +38.5
root gate moved beside the clock pin            384.5 - 406.0        same as its
                                                                     own baseline
=============================================== ==================== =============

The builder moves the root gate back to the partition's centre, and the depth
comes from the two gate levels that the RTL puts on every gated register, not
from a setting. None of these cut the insertion delay, so the partition's tree
stays as it was. The partition of this round (P11, with the fence change and
spares) has 366.5 to 387.1 ps.

Top clock entries
-----------------

Before, two LVT buffers went ahead of every partition's clock pin after the
tree, and the hold trim at global route added more. From the partitions' views,
their registers then sat +11.6 to +47.4 ps from the top's mean (C3), against
the 30 ps allowed. The flow now reads each partition's offset (pin arrival plus
the view's clock tree path, against the mean of the top's registers) and adds
a buffer only where it brings the offset nearer zero. The trim may then add
one only while the offset stays within 22 ps.

On T9's placement (trial E):

============================ ======================= =======================
stage                        offsets, ps             buffers ahead of pins
============================ ======================= =======================
after the tree               -11.7 to +10.0          0 (1 at partition 3)
after the trim, global route -14.9 to +17.0          2 at most
============================ ======================= =======================

Slack at the end of global route was +13.2/+8.9 ps, against -1.8/+13.7 ps for
T10, the same placement with the previous stage.

Hold cells
----------

The tree reaches the top's registers through long chains of small buffers,
since they wait for the partitions' insertion delay, and two registers of the
spine share little of their clock paths. With 5% derates on the rest, hold
repair put 20,744 cells into its main round (trial E), 9,423 of all hold cells
in the spine between x = 600 and 800 um, many of them on scan inputs. Freeing
the HB delay cells for that round (trial H, the same tree) cut it to 13,109
cells, and the overflow after repair from 1,928 to 1,562 gcell edges, with
slack +6.8/+7.3 ps.

Spine congestion
----------------

The overflow lies in the east end of the spine (x = 600 to 800 um), where both
links' east stages, output registers and response holds meet the L2 ports, on
the horizontal layers M2, M4 and M6. On the new netlist and views, with the
HB cells in place, placement density decided it:

========= ===================== ===================== =============== ============
density   overflow before       overflow after        slack at end    hold cells
          repair, gcell edges   repair, gcell edges   of global route (main round)
========= ===================== ===================== =============== ============
0.70      1,009                 1,360                 +0.1 / +10.2    15,439
0.60      385                   428                   +4.4 / +6.2     16,473
0.50      --                    --                    -208 before     --
                                                      repair
========= ===================== ===================== =============== ============

The tightest gcell stays at 110% of what detailed routing can fill, at
(655, 181) um, in the mouth of the channel between columns 2 and 3. Density
0.60 went into the flow. The remaining overflow is listed as open.

T11 as built
------------

T11 is the top that the flow of commit 17014ba builds on the partition of run
P11: the request link's and the response hold's clock gates open on their own
state, the clock entries follow the views, hold repair may use the HB delay
cells, placement density is 0.60, the M7 grid over each partition is twice the
top's, and cluster ports keep clear of the straps' via stacks. Before and after
(T9, the first whole run, against T11):

=============================================== ====================== ======================
figure                                          T9                     T11
=============================================== ====================== ======================
buffers ahead of the partitions' clock pins      2 each, 3 at u_part6   0 after the tree, 1
                                                                        each after the trim
top ``clk_core`` registers at SS (C4, C5)        mean 753.0 ps          mean 711.5 ps
partition registers from the top's mean, SS      +10.9 to +47.4 ps      +7.2 to +27.1 ps
(views)
hold cells in the top                           26,150                 20,084 (14,629 HB)
hold cells in the cluster channels (north and   15,150                 6,371
south of the partitions)
hold cells in the spine                         11,000                 13,713
gcell edges over before / after repair          470 / 1,387            223 / 586
route violations after detailed routing          0                      0
slack at the final stage, our extraction         -22.9 / --             +16.7 / -6.0, and
(setup / hold)                                                          +21.8 / +4.8 after the
                                                                        grid change and ECO
=============================================== ====================== ======================

The clock tree of the top still waits for the partitions' 367 to 387 ps of
insertion delay through chains of small buffers, so the top's registers sit
about 710 ps after the clock port at SS, and two registers of the spine share
little of their paths. The trunk itself was not redesigned in this round; the
hold cells moved from the cluster channels, where the entries and the trim now
balance the windows, to the spine.

An earlier route of T11 left two M5 spacing violations at the north edge, where
cluster ports ``cl0_req_addr[38]`` and ``cl1_req_wdata[20]`` stood 54 nm from the
M5 fill of the via stack between the edge row's rail and an M7 strap. The
floorplan now keeps ports 0.4 um from each strap's centre (commit 11e835a), and
the ECO stage routes again any net that the final route left a violation on.
On that route the ECO's design-wide hold repair fixed three ends at the
partitions' cluster pins (-6.0 ps) with 2,258 new cells and left another end at
-7.6 ps of setup; it was dropped. The ECO now puts delay cells of its own ahead
of each hold end (commit b801d18): three HB cells, hold -6.0 to +3.7 ps, setup
unchanged. The grid change that followed moved the route again, and T11's final
stage ended with no end under the margins, so its ECO changed nothing.
