Group top: hold at the ports and setup on the L2 ready inputs (T7, T8)
======================================================================

T7 and T8 take ``ccu_top`` again from T6's placed database (``7_place``) through
the clock tree, global and detailed routing, fill and the GDS merge. Both ran on
commit 5feec7f with uncommitted changes to ``flow/top/grt.tcl``,
``flow/top/final.tcl``, ``flow/top/settings.tcl`` and ``tools/top_steps.tcl``, in
a build folder of their own, and share one clock tree. T8 differs from T7 only in
the hold margin of the L2 response inputs. Unlike T6 they were timed with the
partition views that ``make part-views`` wrote from the partition database of
4fbf51c. On T6's tree, setup before repair at global routing was -147.6 ps with
the earlier views and -92.2 ps with the current ones, so the new runs differ from
T6 in more than the changes below.

Hold at the cluster ports
-------------------------

T6 put 18,322 hold buffers in at global routing. Of the 19,167 in its final
netlist, 9,668 sit on chains that end at a cluster response port
(``cl*_rsp_*``), four to five a bit. A response bit leaves its partition register
through the partition's own tree and output stage and goes straight to the port,
where its hold is checked against the top register nearest the mean clock arrival
(``at_mean_arrival``). The request bits of the same cluster come in from their
ports and go straight into the partition, against the same reference.

We first suspected the balance of the tree, so we took T6's tree on global routes
with the current views and timed both sides of every partition at FF, before any
repair:

========= ================ ============== ================ ================
partition clock pin at FF  response hold  request hold     sum of the two
          (early, ps)      (ps)           (ps)             (ps)
========= ================ ============== ================ ================
0         343.0            -4.7           13.8             9.1
1         356.3            8.9            -1.6             7.3
2         328.8            -8.3           29.6             21.3
3         333.9            1.5            23.9             25.4
4         342.4            -5.5           14.0             8.5
5         356.1            8.2            -1.4             6.8
6         326.8            -10.5          31.7             21.2
7         337.6            5.0            19.7             24.7
========= ================ ============== ================ ================

The top's mean arrival was 592 ps at FF, and the partition's clock-to-output of
a response bit is 246 to 248 ps there. The launch through the partition pin is
timed early (0.95) and the reference register late (1.05). That is about 60 ps at
FF on a response bit, of which the shared trunk gives back 20 to 35 ps, and the
request bits lose the same the other way round. The delay ahead of a partition's
clock pin moves margin from one side to the other but cannot widen the window,
which was 7 to 25 ps on T6's tree and on both trees built in these trials. Hold
repair keeps 5 ps on each side, which a window under 10 ps cannot give. The tree
alone cannot take these bits out of hold repair, and it was left as it is. Only
the split of each window was changed.

* After the tree is evened out on the global routes, one more LVT buffer goes
  ahead of a partition's clock pin where the request side leads the response side
  by more than 22 ps, and only while every path that the partition launches keeps
  positive setup at SS. One buffer gives the response side 13 ps and takes 20 to
  24 ps from the request side, which we measured on six partitions in one trial.
  In T7 partitions 2 and 6 got one, and both sides there came to about +5 ps or
  more before repair.
* The reference register is picked again once the global routes are estimated.
  Picked at the start of the stage, with no wires, it sat about 15 ps from the
  mean that sign-off finds on extracted wires (on the final database of the third
  trial below: hold -26.3 ps with the early pick, -10.2 ps with the pick on
  extracted wires). The final stage now picks it on the extracted wires too, so
  its report matches sign-off's.

Hold margins
------------

T6 met functional hold at FF in the flow but missed it at sign-off by 7.6 ps on 15
hops into the request spine's landing registers, whose gated branches moved by up
to 12 ps in detailed routing. T7 repairs with the partition's 15 ps on every path
into the top's own registers and 5 ps on paths into a partition pin. The wider
margin is given as extra hold uncertainty on the top registers' clock pins, for the
hold repair and the setup round after it. That setup round swaps hold buffers to
faster cells, and in a trial without the margin in place it left the L2 response
inputs at 5 ps where they had been repaired to 15.

T7 met setup at sign-off and missed hold only on those inputs (``l2s*_rsp_*``
into the response spine's ``g_hold`` registers at the east edge), at every
corner and in both modes, worst at TT::

    fail hold/func/TT: -0.010192 ns (at least 0), l2s0_rsp_data[78] to u_rsp_spine.g_hold[0].u_hold.head_beat[142]$_DFF_P_/D; 20 of 17678 endpoints miss, by 0.04931 ns in all
    fail hold/func/FF: -0.007602 ns (at least 0), l2s0_rsp_data[78] to u_rsp_spine.g_hold[0].u_hold.head_beat[142]$_DFF_P_/D; 40 of 17678 endpoints miss, by 0.09132 ns in all

Their worst hold fell from +14.9 ps on the global routes to -4.2 ps on extracted
wires in the flow. The path at FF is the port, two SLVT hold buffers, a repeater
and the register's input gate (74 ps), against a capture register 12 ps later
than the reference. T8 gives the registers of ``g_hold`` a margin of 25 ps at
global routing and is otherwise T7.

L2 ready inputs
---------------

In T6 the three setup misses all started at ``l2s*_req_ready`` (550 ps budget).
The worst, into ``link_valid`` of link 1, had four RVT hold buffers on its last net
(170 ps at SS) that hold repair had put in for the same input's short path at FF.
The path runs from the port at x = 868 um through five or six SLVT stages to the
links' grant and output clock gate at x = 660 to 720 um. The output clock gate is
the tightest end, since it sits at the root of its branch and its clock arrives
about 110 ps before the link's registers (788 against 900 ps at SS in T6).

Setup repair now runs at high effort, closes the ends within reach after the
worst one, and may widen long late nets on the global routes. A second setup round
follows hold repair, so that hold buffers on these paths are sized back. No cell
was moved by hand. On the global routes the gate's enable still missed by 3 ps::

    The worst path runs from l2s1_req_ready to u_req_spine.g_link\[1\].u_link.u_out_gate.u_icg/ENA, with slack -2.724.

At sign-off T7 met it by 39.7 ps (``l2s0_req_ready`` by 51.3 ps, ``link_valid`` by
91.3 ps), and the worst setup end of the top is now ``cl5_rsp_ready`` into
partition 5 at +12.9 ps.

Results
-------

The T6 rows are from the T6 record. Up to the final stage the figures are the
flow's own (setup at SS, hold at SS and FF, functional mode). Hold buffers are
those that the repairs report at global routing, and those of the final netlist.

===== ============== ========= ========= ========= ============ ========= ===== ==================
run   stage          WNS ps    TNS ps    hold ps   hold buffers overflow  DRC   area
===== ============== ========= ========= ========= ============ ========= ===== ==================
T6    clock tree     -30.6     -48.4     -30.3     --           --        --    231,066 um2, 73%
T6    global route   -32.0     -203.2    +7.3      18,322       872       --    233,140 um2, 74%
T6    final          -8.3      -8.3      -8.3      19,167       --        0     233,140 um2, 74%
T6    sign-off       -15.1     -21.9     -47.2     --           --        --    --
T7    clock tree     +11.8     0         -22.5     --           --        --    231,107 um2, 73%
T7    global route   -3.1      -3.1      +14.9     25,048       1,773     --    233,582 um2, 74%
T7    final          +7.5      0         -4.2      25,567       --        0     233,582 um2, 74%
T7    sign-off       +12.9     0         -10.2     --           --        --    --
T8    global route   -3.4      -3.5      +17.5     32,421       1,888     --    233,863 um2, 74%
T8    final          +2.6      0         +3.6      27,274       --        0     233,863 um2, 74%
T8    sign-off       +6.2      0         +5.0      --           --        --    --
===== ============== ========= ========= ========= ============ ========= ===== ==================

Sign-off rows give setup in functional mode at SS and the worst hold over every
mode and corner. T6's -47.2 ps is the ring reset port in scan shift, which the
shift constraints no longer time for hold. Overflow counts the gcell edges over
the capacity less the 10% layer adjustment after repair. Every edge stays within
its real capacity, the tightest gcell of T8 is at 117% of what detailed routing
can fill (T6: 115%), and detailed routing ended with no violation.

The trials at global routing, all on T6's placement and each adding to the one
before:

======================================================== ======= ======= ======= ============ =========
trial                                                    WNS ps  TNS ps  hold ps hold buffers overflow
======================================================== ======= ======= ======= ============ =========
margins by end, a setup round after hold repair          -7.3    -11.9   +4.4    24,127       984
one more buffer ahead of a partition pin where the       -6.5    -11.4   +5.0    21,133       1,266
request side leads by 15 ps
setup repair at high effort, new tree                    -4.7    -4.7    +4.9    20,544       1,491
reference picked on global routes, margins kept through  -3.1    -3.1    +14.9   25,048       1,773
the setup round, threshold 22 ps (T7)
25 ps on the L2 response inputs (T8)                     -3.4    -3.5    +17.5   32,421       1,888
======================================================== ======= ======= ======= ============ =========

The threshold of 15 ps put a buffer ahead of partitions whose request side led by
16 to 20 ps and left the request side 10 ps short there, so it was raised to 22.

Neither run has fewer hold buffers than T6. The 15 ps margin on the top's own
registers and the reference picked on wires both cost buffers, and about 12,300
of the final netlist's sit on the cluster response chains in both runs (T6:
9,668). In T8 they are RVT, and 13.7% of its 68,885 cells (without taps and fill,
each partition counted once) are SLVT. In T7, whose setup round had swapped many
hold buffers to LVT and SLVT, the share was 21.6% (T6: 15.3%).

Sign-off
--------

``signoff run`` on a copy of the top's configuration whose files point at the
run's layout, ``--only slack,electrical``. T7::

    PASS  electrical   13 of 13 items passed, 1920 s
    FAIL  slack        30 of 36 items passed, 1921 s
    figures: period_ns=1 setup_slack_ns=0.012881 hold_slack_ns=-0.010192

The six failing items are hold in both modes at SS, TT and FF, all on
``l2s0_rsp_data[78]`` to ``g_hold[0].head_beat[142]`` (1, 20 and 40 endpoints).
T8, whose worst setup end is ``cl1_req_op[1]`` into partition 1 and whose worst
hold end is ``l2s1_rsp_data[179]`` into ``g_hold[1]`` at FF (the L2 ready inputs
meet setup by 32.8 ps at the output clock gate and 49.1 ps at ``link_valid``)::

    PASS  electrical   13 of 13 items passed, 1879 s
    PASS  slack        36 of 36 items passed, 1879 s
            note: timed by the project's Liberty views as given, not flat: ccu_part
    figures: period_ns=1 setup_slack_ns=0.006151 hold_slack_ns=0.004985

Not checked
-----------

* The other sign-off groups, the flat timing across the hierarchy and the scan
  shift simulation were not run on T7 or T8.
* The flow repairs hold at SS and FF only, while T7's worst hold end at sign-off
  was at TT. T8's margins are 6.2 ps of setup and 5.0 ps of hold, both thin.
* The 25 ps on the L2 response inputs rests on one run's loss between global
  routes and extracted wires, and T8 carries 1,700 more hold buffers than T7 in
  its netlist for it.
* The placement was not redone with the current partition views.
