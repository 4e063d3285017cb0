Top clock trunk, budgets with the top's pessimism, and leaf-tree scan
=====================================================================

Release 1.0's top clock is the tree builder's over every sink, partition clock
pins included. These trials replace it with a designed structure
(``flow/top/trunk.tcl``, chosen by ``TOP_CLOCK=trunk``) and stitch the top's
scan chains one leaf tree at a time (``flow/top/scan_stitch_leaf.tcl``,
``TOP_SCAN=leaf``). Both are options; the default flow still builds T16 byte
for byte (a rebuild from T14's placement through the ECO gave the same
``11_final.v``). Every trial starts from T14's placed top, so placement, RTL
and the partition (P14) are the same as in T16.

Structure
---------

The trunk leaves the west port on four SLVT repeaters along the spine's centre
line to a root at x = 434.1 um, midway between the middle columns. From the
root a binary tree of LVT BUFx12 cells over equal wires reaches a tap under each
column (x = 112.0, 326.7, 541.4 and 756.1 um), and each tap drives the
column's north and south clock pins over two equal drops of about 40 um. A
third branch leaves the root for the top's own registers. It repeats the
partition's path from its pin in the partition's kinds of cell (LVT buffers, a
weak buffer ahead of the root gate's place, and a buffer in the place of the
root gate, which the top lacks), and the tree builder builds only the tree below
its end, through the top's 16 clock gates. The gates are moved to the middle of
the registers that they gate first; the placer had put two of them 230 um from
their registers. The trunk's nets keep to M6 and M7 and go first on the router.

Trials
------

========= ============================================== ======================== ============================
trial     change                                         offsets at SS (ps)       finding
========= ============================================== ======================== ============================
A         SLVT trunk and branch, LVT tree                +3.1 to +4.5 on          +13.9 to +15.1 at FF: the
                                                         placement                top side has more LVT than
                                                                                  the partitions' side
B         every cell below the root LVT                  -22.8 to +0.2 on         flat over corners on
                                                         global routes            placement (+25, +23, +23),
                                                                                  east pins 19 ps late on
                                                                                  global routes
C         B, trunk nets on M6 and M7, first on the       -24.1 to -12.8 on        pins within 10 ps; 88
          router, two branch stages                      global routes, +27.8     overflowed edges before
                                                         to +46.3 extracted       repair (223 in T16)
T17       C with four branch stages                      -22.6 to -10.4           within 30 ps at every
                                                         extracted                corner on extracted wires
========= ============================================== ======================== ============================

In trial B the router took M4 for up to half of the east half's trunk nets,
where the L2 links fill M6, and M4's resistance put the east pins 12 to 19 ps
after the west ones. Held to M6 and M7 (tool step ``tool_trunk_routing``), the
nets of each level came out within 2 um of each other. A trial that also gave
the trunk a non-default rule of twice the width and spacing made the east half
36 ps slower on the routes, but in that trial the layer rule reached only the
first net of each level, so the wide rule was dropped without a fair trial of
its own.

Trial C with two branch stages (T17's predecessor) showed why the stage count
must be set on extracted wires. On global routes its partitions sat 13 to
24 ps ahead of the top's mean at SS, but on extracted wires the builder's tree
below the branch came out 70 ps faster and the trunk 20 ps faster, and the
partitions sat 28 to 46 ps behind it. Its final hold was -33.1 ps at the
cluster request inputs, and the ECO dropped its own repair. Two more LVT
stages in the branch (T17) brought the offsets back within 30 ps.

T17 against T16
---------------

Figures of T16 are from its final files (sign-off groups with ``--only``, the
own clock checks and flat timing, and the hold-cell and clock-share
measurements). T17's are from the final files of the flow of commit 20ebf2e
with ``TOP_CLOCK=trunk`` (4 threads; a run at 6 threads gave the same netlist),
measured by the same own scripts; no sign-off group has judged T17.

=========================================== ============================ ============================
figure                                      T16                          T17
=========================================== ============================ ============================
partitions from the top's mean, SS          +7.2 to +27.1 ps             -22.6 to -10.4 ps
same, TT                                    -12.1 to +9.4 ps             -14.3 to -4.1 ps
same, FF                                    -22.8 to -0.5 ps             -7.6 to +1.1 ps
spread of the eight pins at SS              not measured                 12 ps
global-route overflow, before / after       223 / 586 edges              230 / 491 edges
repair
hold and delay cells in the final layout    20,091 (1,480.4 um2)         20,530 (1,552.1 um2)
of those on short spine paths and scan      7,192                        5,203
hops
between columns                             471                          37
between a partition and the spine           544                          699
cluster ports                               6,377                        9,342
L2 ports                                    5,449                        5,134
largest own clock on a short spine path,    547.2 ps                     334.0 ps
SS (target 60)
placed cells of the top                     61,713                       62,433
clock buffers of the top                    436 (77.3 um2)               476 (89.0 um2)
flow's setup and hold after the ECO         sign-off +33.3 / +6.7 ps     -26.6 / +8.2 ps (flow's own
                                                                         timing, not sign-off)
flat timing of the group, func, setup SS    +22.8 ps                     -26.4 ps (54 ends, all into
                                                                         the partitions)
same, hold at SS, TT, FF                    +13.0, +9.8, +8.6 ps         +10.6, +8.5, +8.1 ps
flat timing, shift, setup and hold          pass at all three corners    pass at all three corners
=========================================== ============================ ============================

The clock checks at three corners passed on T17 at the top (``clock-top``) and
in the group (``clock-group``), whose flat offsets are 1 to 1.5 ps nearer zero
than the top's.

.. code-block:: text

   clock_top_ss   offsets -22.6 -19.5 -17.0 -11.0 -22.6 -19.1 -16.7 -10.4 ps (mean 789.9 ps)
   clock_top_ff   offsets  -7.6  -4.9  -5.1  +0.6  -7.6  -4.5  -4.7  +1.1 ps (mean 494.9 ps)
   flat_ss_func setup at SS: WNS -26.4 TNS -473.2 ps, 54 failing endpoints; into the partitions -26.4
   still under: setup    -26.6  u_part3/cl_req_valid   (ECO record)

=========================================== ============================ ============================
=========================================== ============================ ============================

The offsets now track across corners within 12 ps, against 30 ps in T16, and
the east end's hold cells between columns are gone. Three faults remain, and
they keep T17 from replacing T16:

* The cluster window closes at SS. Before the ECO, T17 missed setup by up to
  27.9 ps on the cluster response outputs and 26.6 ps on the cluster request
  valid inputs at once, and the ECO could mend only the outputs. Port paths
  count from a reference register and get no reconvergence credit, so the
  derates act on both whole clock paths (73.7 ps of pessimism on T17's cluster
  paths at SS). The partitions' cluster budget of 460 ps leaves no room for
  that at the top. This is the design review's CR-2: the budget has to be
  derived again and the partition signed off on it.
* With the partitions at -8 to +1 ps at FF, the request side of each
  cluster hold window is short, and the cluster ports take 9,342 hold cells.
  The window at FF is about 20 ps wide on T17 (request -7.9 ps and response
  +27.2 ps on the CTS placement of a four-stage trial), so the partitions want
  to sit about 17 ps earlier at FF than in T17, with no setup loss at SS.
* Short spine paths still own up to 334 ps of clock. Most of the spine's
  registers sit behind 16 clock gates, neighbouring registers often behind
  different ones, and two such registers part at the builder's distribution
  to the gates. Within one gate's tree they share all but the last levels. The
  60 ps target needs the gates' clock pins to share their feed close to the
  gates, or a stage's paths on one gate.

P15 and T18: budgets with the top's pessimism
---------------------------------------------

T17's cluster window closed because the partition's budgets left out the
pessimism that the top's port paths carry. P15 is the partition built from
synthesis with the cluster link's budgets at 504 ps for setup and -29 ps for
hold and the L2 link's at 330 and 380 ps (the derivation is in the plan,
section Timing budgets). The flow closed it at +14.3 ps of setup and +5.8 ps of
hold after its ECO (P14: about +57 and +12). Its cluster request valid input,
T17's failing end, now has +19.8 ps of setup at SS and +9.3 ps of hold at FF
against the new budgets. Trials on T14's placement with P15's views showed
that the top's wide hold margins (15 and 25 ps) only padded ends that the
extracted wires pass, since below the trunk the top's tree comes out 50 to
70 ps earlier on extracted wires than on global routes; with the port margin
alone the stage's hold cells fell from 19,300 to 11,900 and the ECO still ended
at +8 ps.

T18 is the top that the flow of 300cfb5 builds from synthesis on P15's views,
with the trunk as the default structure (7 min 47 s). Its own checks and
measurements, all on its final files:

=========================================== ============================ ============================
figure                                      T16 (on P14)                 T18 (on P15)
=========================================== ============================ ============================
partitions from the top's mean, SS          +7.2 to +27.1 ps             -7.9 to +5.2 ps
same, TT                                    -12.1 to +9.4 ps             +4.8 to +15.8 ps
same, FF                                    -22.8 to -0.5 ps             +10.9 to +20.4 ps
the eight pins at SS                        not measured                 423.8 to 436.2 ps
top's mean arrival, SS / TT / FF            711.5 / 558.1 / 473.3 ps     781.6 / 592.4 / 485.0 ps
global-route overflow, before / after       223 / 586 edges              426 / 365 edges
repair
hold and delay cells in the final layout    20,091 (1,480.4 um2)         10,247 (801.6 um2)
of those on short spine paths and scan      7,192                        2,136 (2,003 on scan
hops                                                                     inputs)
between columns                             471                          1
between a partition and the spine           544                          58
cluster ports                               6,377                        4,929
L2 ports                                    5,449                        3,063
ring                                        55                           58
largest own clock on a short spine path,    547.2 ps                     326.8 ps
SS (target 60)
placed cells of the top                     61,713                       52,923
clock buffers of the top                    436 (77.3 um2)               494 (95.3 um2)
flow's setup and hold after the ECO         +21.8 / +8.6 ps              +14.0 / +8.0 ps
flat timing, func, setup at SS              +22.8 ps                     +14.1 ps
flat timing, hold at SS, TT, FF             +13.0, +9.8, +8.6 ps         +10.8, +9.2, +8.0 ps
flat timing, shift                          passes at three corners      passes at three corners
=========================================== ============================ ============================

The hold cells halve, and so does their area (54% of T16's). The top places
8,800 fewer cells. What remains: the cluster ports' cells come from the drift
of the offsets, since at FF the partitions sit 11 to 20 ps after the top's mean
and the hold budget was derived for partitions at the mean; the scan hops'
cells come from hops between registers behind different clock gates, which the
leaf-tree stitch below would remove; and the overflow before repair rose,
because the trunk now takes its M6 tracks in the spine first.

T19: the leaf-tree scan on the trunk
------------------------------------

T19 is T18's flow with the top's chains stitched one leaf tree at a time
(``TOP_SCAN=leaf``), 53 lockup latches at the hops, and the setup checks
through the latches and from the scan inputs dropped in function mode (flow of
d7a3580). Two faults showed on the way. With latches on the tap nets the
builder buffered the port's net again ahead of the trunk and the tap nets
carried unequal latch loads, which put the pins 38 ps apart at CTS; each tap now
feeds its column's latches through a buffer of its own, and ``clk_core`` is
taken away while the builder builds the top's tree. And sign-off's netlist
reader stopped on a trunk buffer and its net of one name
(``clk_tap_column0``); the trunk's nets now take ``_out``.

=========================================== ============================ ============================
figure                                      T16 (on P14)                 T19 (on P15)
=========================================== ============================ ============================
partitions from the top's mean, SS          +7.2 to +27.1 ps             -1.5 to +12.8 ps
same, TT                                    -12.1 to +9.4 ps             +10.5 to +21.6 ps
same, FF                                    -22.8 to -0.5 ps             +15.6 to +25.0 ps
the eight pins at SS                        not measured                 393.6 to 407.4 ps
top's mean arrival, SS / TT / FF            711.5 / 558.1 / 473.3 ps     745.3 / 563.6 / 460.8 ps
global-route overflow, before / after       223 / 586 edges              317 / 440 edges
repair
hold and delay cells in the final layout    20,091 (1,480.4 um2)         7,555 (583.8 um2)
of those on short spine paths and scan      7,192                        271
hops
between columns                             471                          0
between a partition and the spine           544                          759
cluster ports                               6,377                        3,803
L2 ports                                    5,449                        2,671
ring                                        55                           51
own clock of the 20 worst short spine       253.4 ps                     100.8 ps
paths, SS
largest own clock on any short spine        547.2 ps                     309.8 ps
path, SS (target 60)
placed cells of the top                     61,713                       50,932
clock buffers of the top                    436 (77.3 um2)               595 (96.0 um2)
flow's setup and hold after the ECO         +21.8 / +8.6 ps              0.0 / +7.9 ps
flat timing, func, setup at SS              +22.8 ps                     0.0 ps (21 lockup latch
                                                                         inputs borrowing)
flat timing, hold at SS, TT, FF             +13.0, +9.8, +8.6 ps         +21.5, +16.2, +8.0 ps
flat timing, shift                          passes at three corners      passes at three corners
scan shift simulation                       five chains pass             five chains pass (24,080,
                                                                         24,080, 23,877, 23,790,
                                                                         894 flops, 53 latches)
floorplan check                             passes                       passes, 53 lockup latches
=========================================== ============================ ============================

The hold and delay cells fall to 38% of T16's, their area to 39%, and the
short paths' cells to 271. The flat setup figure of 0.0 ps is the lockup
latches' inputs, which borrow into the transparent phase; the worst flip-flop
end is the cluster request address of ``u_part6`` at -0.1 ps in the flow's own
timing. The partitions now sit 16 to 25 ps after the top's mean at FF, which
keeps the cluster ports' hold cells (3,803).

T20 and sign-off's groups
-------------------------

Sign-off's groups on T19 (structure, crossings, electrical, slack) passed, but
its slack group read the L2 response inputs' hold at +1.3 ps at FF, 6.6 ps
below our extraction's +7.9 ps. T20 is T19 with the top's ECO timing those
registers with 7 ps more hold uncertainty (flow of 4a0234f): it adds 754
delay cells in place of 216, and sign-off's groups then passed again:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   func FF hold  +3.5 ps  cl1_req_addr[7] -> u_part1 (sign-off, timing/func/FF/hold.rpt)
   func TT hold +18.0 ps  u_rsp_spine.g_hold[0].u_hold.head_beat[272]
   func SS setup  0.0 ps  scan_lockup_part*_c3 (latch inputs, borrowing)

Sign-off's clocks and routing groups passed on T20 too (clocks 16 of 16, offsets
of the port registers within 30 ps of the mean at every corner; routing 6 of 6), and its power and drop
groups, run with ``--only power,ir``, gave the same verdict as on T15: power
passes (585.5 mW, each partition at its own run's figure), and the drop is open
on its two 'tool:' rows only, at 2.6966% (VDD) and 2.614% (VSS) at sign-off's
one node a strap (T15: 2.6893% and 2.6081%). The own stand-in
(``make check-top-drop``) reads 1.688% and 1.791% at the partition pins, 2.010%
and 2.113% with the partition's own 0.322%, and the drop at 1.25 times full load
(``make load-drop``) 2.344% (VDD) and 1.178% (VSS) against 3% (LD4 on T15:
2.109% and 1.368%); both pass. ``make power`` on T20 gave the same ratios as on
T19 (idle 7.85%, two of eight 32.13%), with the top's clock at 2.50 mW.

The worst setup of a flip-flop on T20, in our own timing with sign-off's
margins, is +10.7 ps at ``u_part4/cl_req_addr[7]`` at SS. Both figures sit on
the cluster request inputs, whose window the offsets' drift squeezes: at FF
the partitions sit 16 to 25 ps after the top's mean, so the request hold is
short and repair pads it, and the padding costs setup at SS. T16 had +33.3 ps
and +6.7 ps, so release 1.1's aim of sign-off figures no worse than T16's is
not met. T20 holds 7,924 hold and delay cells (606.6 um2), 296 of them on
short paths and 3,015 on the L2 ports, with the other figures of T19.

Power (``make power``, TT, on the layouts' own activity; T15 is T16 less its
seven delay cells, on P14, and T19 is T20 less the ECO's last 370 delay cells,
on P15):

=================================== ================ ================
figure                              T15 (P14)        T19 (P15)
=================================== ================ ================
top's clock power, full load        2.71 mW          2.50 mW
top's cells, full load              18.39 mW         16.31 mW
group, full load                    234.28 mW        234.81 mW
group, two of eight                 75.62 mW         75.45 mW
                                    (32.28%)         (32.13%)
group, idle                         20.98 mW         21.11 mW
idle cells against full load        7.73%            7.85%
=================================== ================ ================

The rebuild of T20 by the flow of ed3ead3 from synthesis gave the same final
netlist byte for byte (``6dc34737c9d7``).

A trial that gave the trunk's level nets a rule of twice the width and spacing
on T20's placement (held to M6 and M7 as before) made the pins 14 ps later at
SS and left the drift from SS to FF at about 15 ps (offsets -1.0 to +11.9 ps at
SS, +13.9 to +25.2 ps at FF); it was not kept.

A trial that fed the top branch from the east half's tap instead of the root,
so that it shares three of the trunk's four wire-heavy hops and drifts less,
put the top's registers 160 to 200 ps after the partitions' at SS on extracted
wires and failed setup by far; it was dropped.

Leaf-tree scan
--------------

The leaf-tree stitch (stage 6 on T16's placement) gives each core chain whole
leaf trees, 1,318 to 1,592 top flops, with 53 lockup latches (DLLx1) at the hops
between leaf trees and partitions. The shift simulation passed all five chains
(24,080, 24,080, 23,877, 23,790 and 894 flops) on a netlist of that stage. The
global-route stage of the builder's tree then inserted 14,429 hold cells
(18,304 in T14). In function mode, however, the timer times the scan inputs
(the SDFHx1 checks do not depend on SE), so a latched hop leaves half a cycle,
and the last hops into ``u_part0`` missed setup by up to 75.9 ps and the
scan-input runs by up to 85.4 ps at SS. The stitch stays a trial until those
paths are settled, by a functional-mode exception with a proof or by clocking
those latches earlier. ``check_floorplan.py`` does not yet follow a chain
through a latch, and sign-off would need an ``[[allow]]`` entry for the
``scan_lockup_*`` latches.

Not run
-------

No sign-off group, power, drop or scan shift simulation has judged T17. Its
flat timing fails setup at SS as above. T18 and P15 are judged by sign-off in
the runs below. The leaf-tree stitch has not been routed or timed on extracted
wires. The plan's clock budget and the integration notes are unchanged.
