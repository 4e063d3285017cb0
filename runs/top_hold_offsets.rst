Top hold at FF and clock offsets after release 1.1: T23 to T25
===============================================================

Release 1.1's top, T22 (6a36c70, on P16's views), ended its whole run with
``SIGNOFF FAIL ccu_top``: the slack group missed hold at FF in function and
shift mode by up to 2.3 ps on seven cluster request inputs of ``u_part0``,
``u_part1`` and ``u_part4``, and the own clock checks of the top and of the
group put the east columns' partitions +30.5 to +37.8 ps from the top's mean,
over the 30 ps from which the cluster link's budgets are derived
(``release_1_1.rst``). This record covers the two mends, the layouts that
judged them, and the whole run that closes them. The partition's inputs did not
change, and neither did its layout.

Cause of the offsets
--------------------

The trunk's level nets are equal in length, but the east half runs beside the
L2 links' wires on M6. In our extraction of T22 its two levels carried 26.5 and
45.8 fF, against 16.4 and 33.6 fF on the west half, and the east columns'
partition pins came 25 to 35 ps after the west columns'. The top's own
registers sit between the two halves, so the east columns stood over 30 ps
after the top's mean.

5253215 gives every trunk net a non-default rule of twice the layer's spacing on
M6 and M7 (``flow/top/grt.tcl``, ``trunk_ndr_spacing`` in
``flow/top/settings.tcl``), which keeps a free track on either side of each
trunk wire. The router then warns that the rule defines no width for these
layers; the width stays the layer's own, which is what is wanted, and
sign-off's routing group notes that it holds such nets to the LEF's spacing
when it checks them.

Cause of the hold miss
----------------------

Sign-off's timer reads the partitions' clock pins later than the flow's own
timer at the ends of the trunk's long wires (``u_part4``'s pin 20.7 ps later at
FF on T22). A late capture clock at the partition lowers hold on its inputs, so
sign-off read the partitions' input hold 8 to 15 ps below the flow's extraction.
The flow's ECO had kept +7.5 ps there, and sign-off missed by 2.3 ps. The same
difference was met on the L2 response registers on T19, and the ECO has timed
them since with 7 ps more hold uncertainty. 5253215 times the partitions' clock
pins (``u_part*/clk_core``) in the ECO with 12 ps more hold uncertainty
(``partition_input_eco_uncertainty`` in ``flow/top/eco.tcl``). The cause of the
difference between the two timers on the trunk is not traced further: the
margin covers it, and it is listed as a weakness below.

T23
---

T23 is T22's placed tree (its ``8_cts`` database) through global route, route,
final and ECO stages of 5253215.

- Own clock checks: the pins part by 16 to 23 ps, and the partitions sit
  -9.9 to +12.6 ps (SS), -1.4 to +18.0 ps (TT) and +1.5 to +19.0 ps (FF) from
  the top's mean. The clock-top and clock-group checks pass at all three
  corners.
- ECO: 513 delay cells and 555 port buffers added; hold in our extraction went
  from -6.0 to +4.5 ps (three L2 response ends under the 8 ps margin, with
  their own uncertainty).
- Sign-off ``--only slack,electrical``: slack passes, hold at FF +8.2 ps,
  +10.4 ps at the worst partition input. Electrical fails at SS on three pins:
  a hold cell that global route had added (``hold99404``, HB2xp67) drove both
  inputs of an AO32 at 334 ps against 320 ps. The flow's timer read the same
  (334.8 ps, and two more pins at 321.7 ps). The ECO did not look at slew.

T24
---

0ffd846 lets a level's ECO repair the nets over a slew or capacitance limit on
the extracted wires, with a margin that the level sets, ahead of the timing
repair, and counts those pins among the ends that must not get worse. The top
sets 5%; the partition sets nothing, and its ECO runs as before. T24 is the top
that this flow builds from the top's floorplan. Its placement and routes equal
T23's. The ECO sized six hold cells to BUFx2 and left no pin over a limit;
everything else in its record equals T23's.

Sign-off ``--only slack,electrical`` on T24: electrical 13 of 13, slack 36 of
36; hold in function mode +32.1 ps (SS), +20.1 ps (TT) and +8.2 ps (FF, at
``ring_out_data[28]``), worst partition input at FF +10.4 ps
(``u_part0/cl_req_addr[11]``); flip-flop setup at SS +3.0 ps
(``u_rsp_spine.g_hold[0].u_hold.second_beat[60]``), lockup latches' inputs
0.0 ps (they borrow).

T25: the whole run
------------------

One ``make signoff SIGNOFF_FLAGS=--record`` of 0ffd846 from a clean clone with
an empty build folder, 09:05 to 14:27 on 23 December 2026, built both levels
from synthesis and judged them whole, then ran the own checks; it ended
``12 passed, 0 failed``.

- P17, the partition: ``SIGNOFF PASS ccu_part``, 28 passed; setup +50.0 ps,
  hold +6.5 ps; its final netlist equals P16's (md5 4fe9b921a504), and the
  figures it wrote to ``signoff.csv`` equal P16's
  (``excerpts/p17_ccu_part_signoff.txt``).
- T25, the top: ``SIGNOFF OPEN ccu_top (not signed off): 28 passed; open: ir``
  (``excerpts/t25_ccu_top_signoff.txt``). Nothing failed. Hold in function mode
  +32.1 ps (SS), +20.1 ps (TT), +8.2 ps (FF); ``u_part4/cl_req_addr[7]``, T22's
  worst end, +13.5 ps at FF; flip-flop setup at SS +3.0 ps. The drop rows stay
  open as 'tool:' rows (2.6934% and 2.6111%). Its ECO record, hold-cell counts
  (7,740 cells, 605.9 um2) and global-route overflow (274 / 391 edges) equal
  T24's.
- C11, the own checks on P17 and T25: all pass. Clock offsets from the top's
  mean (733.4 ps at SS) -9.9 to +12.6 ps at SS; check-top-drop 1.685% (VDD)
  and 1.791% (VSS), 2.028% and 2.133% with the partition's 0.342%.
- PW12: full load 235.15 mW, idle 7.74%, two of eight 32.05%. LD7: 2.187%
  (VDD) and 1.613% (VSS) at 1.25 times full load. Both pass.

C12: T25's clock from the trunk's root
--------------------------------------

The plan's figures for how the top's branch and the partitions' side scale over
the corners (0.579 against 0.609 at FF, a drift of about 17 ps) were T19's. To
measure them on T25, cdf089c lets the top's clock check also report the arrival
at the trunk's root, the input of the top branch's first buffer
(``clk_top_branch0``). The check judges nothing new. The machine had been
replaced, so ``make top-gds top-eco`` rebuilt the partition and the top from
synthesis in an empty build folder by the flow of 0ffd846, which has not
changed since. The rebuilt layouts match T25 in every figure compared (the
top's database was not compared byte for byte, since T25's was not kept):

- the partition's final netlist has P17's md5, 4fe9b921a504;
- the top's ECO record equals T24's and T25's (6 cells sized, 1,068 added;
  hold in the flow's extraction -6.0 to +4.5 ps);
- ``make hold-cells`` counts 7,740 hold and delay cells (605.9 um2) and
  49,489 placed cells, with 274 / 391 overflowing edges;
- the ranges of the clock offsets below equal C11's at all three corners (C11
  recorded only the ranges);
- ``make pictures`` drew the six committed pictures from the rebuilt layouts
  byte for byte.

``make clock-top`` then ran at SS, TT and FF; it passed at all three
(``excerpts/c12_clock_top.txt``). Each side's delay is counted from the
root. The top's side ends at the mean of its registers. A partition's side
ends at its pin's arrival plus the view's clock tree path.
The sides and ratios in the table and below are worked out by hand from the
excerpt's lines; no committed script computes them.

====== ======= ========= =========== =================== ===================
corner root ps top's     top's side  partitions' side    partitions' side
               mean ps   from root   from root, ps       ratio to SS
====== ======= ========= =========== =================== ===================
SS     185.7   733.4     547.7       537.8 to 560.3      1
TT     153.2   556.2     403.0       401.6 to 420.9      0.747 to 0.751
FF     135.0   456.2     321.2       322.7 to 340.1      0.600 to 0.607
====== ======= ========= =========== =================== ===================

The top's side keeps 0.736 of its SS delay at TT and 0.586 at FF. At FF the
two sides' ratios differ by 0.014 to 0.021: ``u_part0``, ``u_part1``,
``u_part4`` and ``u_part5`` (0.600 to 0.601) and ``u_part2`` and ``u_part6``
(0.606) meet the plan's aim of 0.02; ``u_part3`` and ``u_part7`` (0.607,
0.0206 from the top's side) miss it by 0.001. From SS to FF each partition's
offset from the top's mean grows by 10.8 to 11.4 ps in the west columns and by
6.3 to 6.7 ps in the east columns, against about 17 ps on T19.
T19's ratios were not made by a committed script, and their record does not
say from which point they were counted, so they compare with these only
roughly; the offsets' drift is the clock check's on both.

The same run counted the hold cells by class (``make hold-cells``, worst hold
path at SS in function mode): the cluster ports take 1,001 of the 7,740, the
L2 ports 6,037, the short spine paths and scan hops 408. ``make clock-group``,
the flat clock check of the group, reports the same root arrivals.

Sign-off's drop rows were tried again on the rebuilt layouts with the same
sign-off version (1.6d), since the top's drop group takes each partition's
power from the partition's own run. ``signoff run signoff/ccu_part.toml``
judged the rebuilt partition whole, without ``--record``: ``SIGNOFF PASS
ccu_part``, 29 passed, its record group among them (36 of 36 figures within 2%
of P17's row). ``signoff run signoff/ccu_top.toml --only ir`` (63 min) then read
2.6934% (VDD, 18.9 mV at ``u_part4``) and 2.6111% (VSS, 18.3 mV at
``u_part3``), T25's figures to the digit, and left both rows open as 'tool:'
rows (``excerpts/c12_rebuilt_ir_and_part.txt``). No other group of the top was
run on the rebuild.
