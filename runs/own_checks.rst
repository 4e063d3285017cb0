Own checks of the final layouts
===============================

Sign-off judges each level on its own. These checks cover what it leaves to us:
timing of the whole group flat across the hierarchy, the SLVT share, the
partition outline and utilization, the pin sides and channels of both levels,
and the clock trees of both levels against the offsets that the timing budgets
assume. Each is a make target that reads the final files of each level as they
stand in ``build/`` and never starts a flow stage. A missing file, a report
line the script cannot read or a tool that stops fails the target, as does a
miss. The tool behind each target is listed in ``tools/``.

======================================= =============================================== =========================================
target                                  reads                                           fails when
======================================= =============================================== =========================================
``flat-timing-ss-func``,                top ``11_final.v`` and ``.spef``, partition     setup WNS below 0 at SS, a loaded net
``flat-timing-ss-shift``                ``12_final.v`` and ``.spef`` (``read_spef       without parasitics, a ``check_setup``
                                        -path`` for each of the eight copies)           warning
``flat-timing-ff-func``,                the same, FF cells                              hold WNS below 0 at FF, as above
``flat-timing-ff-shift``
``slvt-share``                          both routed netlists                            SLVT above 35% of the standard cells of
                                                                                        either level or of the group
``check-floorplan-part-final``          ``12_final.def``                                outline not 3:2, utilization outside
                                                                                        56 +/- 3%, a pin on the wrong edge, and
                                                                                        the placed checks (halos, taps, layers,
                                                                                        chains)
``check-floorplan-top-final``           ``11_final.def``, the partition abstract        a channel over 10 um, a pin on the wrong
                                                                                        edge, a partition in the wrong place or
                                                                                        orientation, signals on M8 or M9
``clock-part``                          partition netlist and SPEF at SS                registers' mean more than 200 ps after
                                                                                        the root gate
``clock-top``                           top netlist and SPEF at SS, the partition's     a partition's registers, as its view
                                        routed SS view                                  places them, over 30 ps from the top's
                                                                                        registers' mean
``clock-group``                         the flat group at SS                            the same, measured flat
======================================= =============================================== =========================================

Since commit 3f719f4 each of these timing and clock checks runs at SS, TT and FF,
a session a corner with that corner's libraries and partition view:
``flat-timing-{ss,tt,ff}-{func,shift}`` judge setup and hold at their corner,
and ``clock-part``, ``clock-top`` and ``clock-group`` run ``-ss``, ``-tt`` and
``-ff`` sessions under the same limits. On T16 and P14 all of them passed
(partitions +7.2 to +27.1 ps from the top's mean at SS, -12.1 to +9.4 ps at
TT, -22.8 to -0.5 ps at FF; flat hold +13.0, +9.8 and +8.6 ps). Their bad
cases pass at SS and fail at FF (top and group), fail at FF on per-corner
parasitics (partition), and fail hold at TT and SS (flat timing). The table
above gives the checks as the runs C1 to C8 made them, at SS and FF.

``make own-checks`` runs them one after the other and prints a line for each.
``make own-checks-bad`` runs each on its bad case in ``tests/cases/checks_*``
(and the top floorplan check on ``tests/cases/floorplan_bad_top``) and passes
only when every check fails for each reason listed in the case's expected
file. ``make own-checks-missing`` points one input of each check at a file that
does not exist and passes only when every check fails and names it.

Margins and bounds
------------------

Flat timing uses the margins of sign-off: 30 ps setup and 10 ps hold
uncertainty from the limits, 5% derates early and late on cells and wires, and
10% on the three macros, whose views are typical only. The script sets them
again over the SDC's, so the figures do not depend on what the constraint file
holds. Setup is judged at SS and hold at FF, one corner a session. The kit has
one set of extraction rules, so both corners read the same SPEF of each level.
Port budgets count from the mean clock arrival at the top's own registers, as
the top's sign-off counts them (runs C1 and C2 counted them from the mean of all
registers of the flat group; see runs C3 and C4).

The clock bounds come from the plan, section Timing budgets:

* The root gate's enable path from the valid flops of the ungated branch is
  budgeted with 390 ps between the gate's clock and the latest register. We
  fail the partition when its latest ``clk_core`` register arrives more than
  390 ps after the root gate.
* The partition's cluster budget keeps 30 ps for the offset between the top's
  clock reference (the mean arrival at the top's registers) and the
  partition's registers. This is also sign-off's bound for port registers on
  ASAP7. The top alone sees each partition at its clock pin, so there we add
  the clock tree path of the partition's SS view, read from its table at the
  pin's slew. The flat check measures the partition's registers directly.

Latencies are the middle of the early and late arrival, so the derates cancel.
Skew at each level is reported but not judged here, because sign-off holds the
port registers of each level to 30 ps and the gated branches spread by design.

Results
-------

Run C2 ran ``make own-checks`` at 13:52 on the layouts that sign-off judged, the
partition of run P8 (commit 4fbf51c) and the top of run T6, with the
partition's views written again from the same database:

==================================== ============== ================================================
file                                 sha256 (start) built from
==================================== ============== ================================================
``build/ccu_part/12_final.v``        9e96834e6de6   commit 4fbf51c (run P8)
``build/ccu_part/12_final.spef``     58508a98f441
``build/ccu_part/12_final.def``      5c672f07710f
``build/ccu_part/views/ccu_part_SS`` 42d2343da54e   the same partition database
``build/ccu_top/11_final.v``         6cbf6d4277d1   run T6 (the top's flow of d67ed6c), placed and
``build/ccu_top/11_final.spef``      1b8c021144c1   routed with the views of the partition database
``build/ccu_top/11_final.def``       77e5a2dcd3a3   built just before 4fbf51c
==================================== ============== ================================================

C1 is the first run, at 12:23, on the partition of the same RTL before the
grid change and on the top before the delay ahead of each partition clock pin.

========================================= ========================== ========================== ============ =======
figure                                    C1                         C2                         limit        C2
========================================= ========================== ========================== ============ =======
flat setup WNS at SS, func                -70.3 ps, 1,526 endpoints  -14.1 ps, 6 endpoints      0            FAIL
flat hold WNS at FF, func                 -42.1 ps, 2,129 endpoints  -18.4 ps, 408 endpoints    0            FAIL
flat setup WNS at SS, shift               -5,909.6 ps, 8 endpoints   +266.8 ps                  0            pass
flat hold WNS at FF, shift                -42.1 ps                   -18.4 ps, 408 endpoints    0            FAIL
nets without parasitics, flat             0                          0                          0            pass
SLVT share, top                           15.3%                      8,933 of 58,221, 15.3%     35%          pass
SLVT share, partition                     1.4%                       780 of 57,113, 1.4%        35%          pass
SLVT share, group                         3.3%                       15,173 of 515,125, 2.9%    35%          pass
partition core                            202.77 x 135.27 um         202.77 x 135.27 um, 1.499  3:2          pass
partition utilization                     56.7%                      56.7%                      56 +/- 3%    pass
pins on their edges                       1,438 and 6,379 ports      1,438 and 6,379 ports      --           pass
widest top channel                        9.77 um                    9.77 um (spine 70.20 um)   10 um        pass
partition root gate to latest register    --                         285.9 ps (gate at 96.6 ps) 390 ps       pass
partition ``clk_core`` registers at SS    356.9 to 382.5 ps          356.9 to 382.5 ps, skew    --           --
                                                                     25.7 ps
top ``clk_core`` registers at SS          859.3 to 914.3 ps          777.6 to 851.5 ps, mean    --           --
                                                                     823.2, skew 73.9 ps
partition registers against the top's     -64.5 to -26.0 ps          -8.5 to +7.1 ps (views),   30 ps        pass
mean, ``clk_core``                                                   -6.3 to +9.3 ps (flat)
========================================= ========================== ========================== ============ =======

Reports and logs land in ``build/checks/`` (``reports/flat_*.setup.rpt`` and
``.hold.rpt`` hold the worst paths, ``*.setup.ends.rpt`` and ``*.hold.ends.rpt``
the failing endpoints, ``reports/clock_*.txt`` the
clock tables).

Clock offsets. In C1 the top's tree put the partitions' registers 26 to 64 ps
before the top's own, and every cluster response bit carried hold buffers at
its port. T6 puts two LVT buffers ahead of each partition clock pin, and the
partitions' registers now sit within 10 ps of the top's mean, flat and from the
views. The cluster response outputs now pass a partition output buffer and a
top port buffer and nothing else.

Setup at SS. The six failing endpoints are the same as at sign-off of T6: the
L2 links' ready inputs (550 ps budget) into the request spine's link valid
registers and its output clock gate (``l2s1_req_ready`` to
``u_req_spine.g_link[1].u_link.link_valid``, -14.1 ps).

Hold at FF. The worst endpoints are the east-edge holding registers of the
response spine behind the L2 inputs::

      481.6  481.6 clock network delay (propagated)
        0.0  481.6 v input external delay
       10.5  492.1 v l2s0_rsp_data[140] (in)
       52.8  544.9 v load_slew29723/Y (BUFx4_ASAP7_75t_R)
       22.3  567.2 v _29529_/Y (AO32x1_ASAP7_75t_L)
             567.4 data arrival time
      568.9  568.9 clock network delay (propagated), u_rsp_spine.g_hold[0].u_hold.head_beat[204]
             585.8 data required time
             -18.4 slack (VIOLATED)

Flat, the input budgets count from the mean of all ``clk_core`` registers,
which the partitions' registers dominate (481.6 ps at FF), while the top alone
counts them from its own registers' mean, so sign-off of the top does not see
this miss. The register sits 87 ps after the flat reference. Into the
partitions the worst hold slack is -1.9 ps, and out of them +25.3 ps. Whether
the group's port reference should be the top's registers or all registers is
for the integration notes to settle; until then both views stand and the flat
check fails.

Reset crossing in shift. The top's shift constraints now launch both reset ports
at their clock's edge with a 5,000 ps bound and no hold check, as the
partition's do. C1 missed by 5.9 ns on the ring node's core reset synchronizer
in each partition; C2 passes.

Runs C3 and C4 (partition P9, top T9)
-------------------------------------

C3 ran ``make own-checks`` at 18:27 on the layouts of the whole runs P10 and T9
(commit 7d165d8): the partition rebuilt by ``make part-gds`` (P9's DEF byte for
byte), its views written again from that database, and the top built from them by
``make top-gds``. C4 ran ``make own-checks`` again at 21:20 on the same files,
after the flat session took its port reference from the top's own registers and
the partitions' crossing bounds (see below), on commit 97d69df.

========================================= ============================ ============================ ========== =======
figure                                    C3                           C4                           limit      C4
========================================= ============================ ============================ ========== =======
flat setup WNS at SS, func                -50.0 ps, 174 endpoints      -22.2 ps, 1 endpoint         0          FAIL
flat hold WNS at FF, func                 -0.6 ps, 2 endpoints         +0.2 ps                      0          pass
flat setup WNS at SS, shift               +264.0 ps                    +264.0 ps                    0          pass
flat hold WNS at FF, shift                -0.6 ps, 2 endpoints         +7.5 ps                      0          pass
SLVT share, top / partition / group       14.7% / 1.0% / 2.7%          not rerun                    35%        pass (C3)
partition core and utilization            202.77 x 135.27 um, 56.7%    not rerun                    3:2, 56%   pass (C3)
widest top channel                        9.77 um (spine 70.20 um)     not rerun                    10 um      pass (C3)
pins on their edges                       1,438 and 6,379 ports        not rerun                    --         pass (C3)
partition root gate to latest register    279.1 ps (gate at 78.9 ps)   not rerun                    390 ps     pass (C3)
partition registers against the top's     +10.9 to +47.4 ps (views),   +11.4 to +48.0 ps (flat)     30 ps      FAIL
mean, ``clk_core``                        +11.4 to +48.0 ps (flat)
========================================= ============================ ============================ ========== =======

Port reference. Flat, the SDC's mean clock arrival took in every partition
register as well: 826 ps at SS against 753 ps for the top's own 5,891 registers.
The top's sign-off, with the partitions as blocks, counts the port budgets from
the latter, and so do the top's flow and the clock offsets above. Timed from the
flat mean, the cluster request inputs lost 73 ps and 174 ends missed setup by up
to 50 ps, none of which the top's sign-off or the flow sees. The flat session now
names the top register nearest the top's own mean as the reference of each clock
(``scripts/checks/read_group.tcl``, through a variable that the top's two SDCs read
only when it is set; sign-off and the flow leave it unset) and reads the SDC again.
C4 then leaves one failing end at SS, the request link 0 output clock gate behind
``l2s0_req_ready`` at -22.2 ps, the flow's -22.9 ps and sign-off's -28.6 ps for
the same end. Both bad cases still fail.

Crossings. Sign-off found that the top's four crossing bounds between ``clk_core``
and ``clk_ring`` match no top path, and they left the top's SDCs. Flat, though, the
partitions' own crossings are in the design, and without bounds the check timed
them as synchronous (hold -171 ps at FF in a run between C3 and C4). The flat
session now gives them the bounds of the partition's SDC: one core period,
ignoring clock latency, and no hold check. Since commit 64bc3a1 it reads them
from the partition's SDC of each mode and sets them on every copy, and a line
it cannot set stops the check.

Clock offsets. Partition 6 sits 47 ps after the top's mean, partitions 3 and 7
27 ps. The top's global-route stage puts one more LVT buffer ahead of a
partition's clock pin where the hold window of its cluster links leans to the
request side by more than 22 ps, and on T9 it did so for partition 6, whose pin
already came 14 ps later than the others. That trims hold, but leaves partition
6's registers 17 ps beyond the 30 ps that the partition's cluster budget allows
for. The flat cluster paths still pass (setup into the partitions +14.7 ps at SS
in C4, hold +0.2 ps at FF), so the budget's assumption is broken without a path
failing. The trim needs a bound from this offset; that is open.

Run C5 (partition P11, top T11)
-------------------------------

C5 ran the ten checks of ``make own-checks`` one by one at 00:55 on the layouts
that the whole runs P11 and T11 judge: the partition built from commit a23ad40
(fence change, spares, frozen outline) and the top built on its views with the
flow of 17014ba. The top drop check, which needs the top's sign-off power, ran
after the whole run (runs/top_drop.rst).

========================================= ============================ ============================ ========== =======
figure                                    C4 (P9, T9)                  C5 (P11, T11)                limit      C5
========================================= ============================ ============================ ========== =======
flat setup WNS at SS, func                -22.2 ps, 1 endpoint         +22.8 ps                     0          pass
flat hold WNS at FF, func                 +0.2 ps                      +4.9 ps                      0          pass
flat setup WNS at SS, shift               +264.0 ps                    +352.8 ps                    0          pass
flat hold WNS at FF, shift                +7.5 ps                      +4.9 ps                      0          pass
SLVT share, top / partition / group       14.7% / 1.0% / 2.7% (C3)     17.8% / 4.0% / 5.6%          35%        pass
partition core and utilization            202.77 x 135.27 um, 56.7%    202.77 x 135.27 um, 56.8%    3:2, 56%   pass
top die                                   868.1 x 363.2 um             868.10 x 363.15 um           --         --
widest top channel                        9.77 um (spine 70.20 um)     9.77 um (spine 70.20 um)     10 um      pass
pins on their edges                       1,438 and 6,379 ports        1,438 and 6,379 ports        --         pass
partition root gate to latest register    279.1 ps (gate at 78.9 ps)   296.4 ps (gate at 76.4 ps)   390 ps     pass
top ``clk_core`` registers at SS          715.2 to 768.5 ps, mean 753  668.2 to 731.3 ps, mean      --         --
                                                                       711.5
partition registers against the top's     +10.9 to +47.4 ps (views),   +7.2 to +27.1 ps (views),    30 ps      pass
mean, ``clk_core``                        +11.4 to +48.0 ps (flat)     +8.4 to +28.3 ps (flat)
========================================= ============================ ============================ ========== =======

The flat setup end of C4 is gone with the request link's gate (its enable no
longer sees the L2 ready). The clock entries ahead of the partition pins now
follow each partition's view, and the hold trim stops at 22 ps, so no partition
passes 30 ps; partitions 3 and 7 sit closest, at +27 to +28 ps, since the trim
added its buffer there on global routes and extraction put them a few ps later.

Run C6 (partition P12, top T13)
-------------------------------

C6 ran the ten checks of ``make own-checks`` at 05:20 in the clean work tree of
commit de8d64d, on the layouts that the whole runs P12 and T13 judge
(``runs/top_whole.rst``). The partition is P11's routed database through the
final and ECO stages again, and the top is T11 through the ECO stage of
commit bec2607. The top drop check again ran after the top's whole run.

========================================= ============================ ============================ ========== =======
figure                                    C5 (P11, T11)                C6 (P12, T13)                limit      C6
========================================= ============================ ============================ ========== =======
flat setup WNS at SS, func                +22.8 ps                     +22.8 ps                     0          pass
flat hold WNS at FF, func                 +4.9 ps                      +3.8 ps (+4.9 ps into the    0          pass
                                                                       partitions)
flat setup WNS at SS, shift               +352.8 ps                    +352.8 ps                    0          pass
flat hold WNS at FF, shift                +4.9 ps                      +3.8 ps                      0          pass
SLVT share, top / partition / group       17.8% / 4.0% / 5.6%          18.6% / 4.0% / 5.7%          35%        pass
partition core and utilization            202.77 x 135.27 um, 56.8%    202.77 x 135.27 um, 56.8%    3:2, 56%   pass
widest top channel                        9.77 um (spine 70.20 um)     9.77 um (spine 70.20 um)     10 um      pass
pins on their edges                       1,438 and 6,379 ports        1,438 and 6,379 ports        --         pass
partition root gate to latest register    296.4 ps (gate at 76.4 ps)   296.4 ps (gate at 76.4 ps)   390 ps     pass
partition registers against the top's     +7.2 to +27.1 ps (views),    +7.2 to +27.1 ps (views),    30 ps      pass
mean, ``clk_core``                        +8.4 to +28.3 ps (flat)      +8.4 to +28.3 ps (flat)
========================================= ============================ ============================ ========== =======

The only change between the two is the top's 560 port buffers on the L2
response inputs. They add a cell to each of those input paths, and the top's
worst flat hold end at FF moves from 4.9 to 3.8 ps.

Bad cases
---------

====================================== ===================================================== ====================
case                                   what it holds                                         target
====================================== ===================================================== ====================
``tests/cases/checks_flat``            a two-copy group whose partitions' registers sit      ``flat-timing-bad``,
                                       four buffers behind the top's, with a long wire into  ``clock-group-bad``
                                       the first copy that misses setup by 1.6 ns at SS, and
                                       with a short one that misses hold by 28 ps at FF
``tests/cases/checks_clock``           a partition whose registers hang 1.3 ns behind the    ``clock-part-bad``,
                                       root gate, and a top whose partition view puts its    ``clock-top-bad``
                                       registers 112 ps late
``tests/cases/checks_slvt``            a partition of two-thirds SLVT cells                  ``slvt-share-bad``
``tests/cases/checks_floorplan_part``  a 2:1 partition, almost empty, with every pin on the  ``check-floorplan-part-bad``
                                       wrong edge
``tests/cases/checks_flat_sdc``        a two-copy group with one crossing in each copy, and  ``flat-timing-sdc-bad``
                                       two edits of the partition SDC: a bound cut from
                                       1,000 to 50 ps, and an exception that cannot be set
                                       on a copy
``tests/cases/top_drop_bad``           the top's M7 straps cut over ``u_part4``              ``check-top-drop-bad``
====================================== ===================================================== ====================

Each of them fails its check for every listed reason (``make own-checks-bad``).
