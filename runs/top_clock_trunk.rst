Top clock trunk and leaf-tree scan, first trials
================================================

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
flat timing fails setup at SS as above. The leaf-tree stitch has not been routed or timed on extracted
wires. The plan's clock budget and the integration notes are unchanged.
