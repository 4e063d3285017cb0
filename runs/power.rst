Power at full, two-of-eight and idle load
=========================================

We take the activity of each load from the group bench itself and time it on the
final netlists at the typical corner (TT Liberty), the corner that sign-off uses
for power. Each load is one window of one bench test:

============= ================ ========= ================================================
load          bench test       window    what the clusters do in the window
============= ================ ========= ================================================
full          ``workload``     1,362 ns  all eight loop over 160 request slots: hits and
                                         8-byte stores in turn, and in every 16 slots
                                         one miss, alternating between the two L2 links
two-of-eight  ``two_active``   1,367 ns  clusters 0 and 4 run the same loop, the other
                                         six have finished and send nothing
idle          ``idle``         3,000 ns  no requests, the timestamp timer advancing only
============= ================ ========= ================================================

The specification defines full load as every cluster issuing a hit or a
write-through every cycle with fills on both links. The workload window comes
close but not all the way: the 1,280 slots of each cluster take 1,362 cycles, so
a request is issued in about 94% of the cycles, and one slot in 16 is a miss
rather than a hit. The bench fails the window unless both links carry fills
during it.

Method
------

1. An RTL run of the test gives the window's start and end (``FIGURE
   *_start_ns`` and ``*_end_ns``), and must end with ``BENCH PASS``.
2. The same test runs again on the netlists, from an unknown start with the
   kit's cell models and no cell timing, and is cut at the window's end
   (``scripts/power/ccu_power_dump.sv``). The simulator writes the toggle
   counts and high times of every net from the window's start as SAIF. The run
   must reach the end of the window with no bench error.
3. The simulator names nets only, and the timer's SAIF reader annotates pins
   only, so ``scripts/power/saif_pins.py`` gives each cell pin the activity of
   its net, once for each partition copy and once for the top.
4. ``scripts/power/power.tcl`` links the partition netlist with its SPEF and
   constraints, reads each copy's activity in turn and reports its power. The top
   is linked with the partitions as empty boxes, so its report holds its own
   cells only. The clock trees are in the netlists, so clock power comes from
   the simulated clock nets, gated ones included.
5. ``scripts/power/power_ratios.py`` adds the eight copies, the top and the
   macros, and judges the two ratios. It fails when a ratio is over its limit,
   when any figure is missing or cannot be read, when fewer than 95% of the pins
   of an instance have simulated activity, or when the activity does not cover
   the window within 1%.

Macro power
-----------

Standard-cell power is the timer's figure less its Macro group, since the
macros' Liberty power is not used. The macros get the specification's figures,
read as the plan's section Power estimate reads them. At full load every macro
is taken at its accessed figure. At two-of-eight and idle load a data bank draws
its deselected figure plus its access rate times the difference, and each
register file, which has one figure only, draws that figure at every access
rate. The access rate is the share of the window in which the macro's enable was
high in the simulation.

==================== ============== =============== =========================== ==================
macro                per partition  figure          full load                   other loads
==================== ============== =============== =========================== ==================
256x128 (data)       4              6 mW accessed,  6 mW                        0.3 + 5.7 r mW,
                                    0.3 mW idle                                 r from ``ce_in``
64x64 (tags)         4              2.5 mW          2.5 mW                      2.5 mW
128x64 (buffer)      1              3 mW            3 mW                        3 mW
==================== ============== =============== =========================== ==================

A partition's macros thus take 37 mW at full load and at least 14.2 mW at any
other. The report also gives the two-of-eight ratio with every macro scaled by
its access rate (register files at the rate of reads and writes together, and
nothing when deselected), for comparison only.

Targets
-------

=========================== ================================================================
target                      what it runs
=========================== ================================================================
``make power``              the three loads on ``POWER_PART_NETLIST`` and ``POWER_PART_SPEF``
                            (the partition's ``12_final``) and ``POWER_TOP_NETLIST`` and
                            ``POWER_TOP_SPEF`` (the top's ``11_final``), into
                            ``build/power/power.txt``
``make power-bad-caught``   the bad case below, which must fail
=========================== ================================================================

An empty ``POWER_TOP_SPEF`` runs the top without parasitics, and the report then
marks every figure as an estimate.

Results
-------

Run PW2 was made on December 20 on a copy of commit 5c79b1a with these scripts
added, four simulator threads, in 8.5 minutes. Its netlists are the partition's
``12_final.v`` and ``12_final.spef`` of that commit's RTL (SHA-256 begin
``abea1afe4a37`` and ``fdf55aa5c807``) and the top's ``11_final.v`` and
``11_final.spef`` routed against that partition's views (``f5c6aebd9311`` and
``9fcef0441603``). Every pin of every instance had simulated activity, and every
netlist run ended its window with no bench error::

    saif_pins ccu_part ccu_power_dump/bench/dut/u_part0: 57445 cells, 231703 of 231703 connected pins with activity (100.0%), 0 nets without activity, duration 1362000 x 1 ps
    POWER instance u_part0 build/power_final/workload/part0.saif
    Combinational        9.6825e-04 1.4887e-03 1.9463e-05 2.4764e-03   5.3%
    Clock                9.2184e-04 1.3218e-03 4.0722e-06 2.2478e-03   4.8%
    Total                4.2510e-02 2.9812e-03 1.1886e-03 4.6680e-02 100.0%

============== ========== ================ ========== ========== ========== ==========
load           window ns  partition cells  top cells  all cells  macros     total
                          (8 copies), mW   mW         mW         mW         mW
============== ========== ================ ========== ========== ========== ==========
full           1,362      62.45            20.48      82.93      296.00     378.93
two-of-eight   1,367      18.42            7.24       25.66      125.88     151.54
idle           3,000      3.61             1.27       4.87       113.60     118.47
============== ========== ================ ========== ========== ========== ==========

=================================================== ======= ========
ratio                                               limit   result
=================================================== ======= ========
idle cell power against full-load cell power        15%     5.88%
two-of-eight total against full-load total          40%     39.99%
=================================================== ======= ========

Both ratios pass, the second by 0.01 points, which is well inside what the
method can resolve. Of the 151.5 mW at two-of-eight, 104 mW are the register
files of all eight partitions at their single figure, and the six idle
partitions' macros alone take 85 mW. The cells of the six idle partitions
(3.0 mW) and of the top (7.2 mW) leave almost nothing to gain, so the ratio is
set by the macro figures and by the full-load cell power. With every macro
scaled by its access rate the ratio would be 30.0%. The workload window issues
a request in about 94% of the cycles, so a full load that issued every cycle
would lower both ratios a little.

At full load each partition copy takes 7.76 to 7.91 mW in its cells. At
two-of-eight the two active copies (0 and 4) take 7.67 and 7.72 mW and the six
idle ones 0.50 mW each. At idle every copy takes 0.45 mW, of which 0.37 mW is in
the clock tree, whose root and ungated branch keep toggling. The access rates at
full load are 0.27 for the data banks (0.24 to 0.30), 0.99 for the tag register
files, which are read every cycle, and 0.93 for the buffer memory. In the idle
window no macro is accessed, so each data bank is charged 0.3 mW and each
register file its single figure.

Run PW1, made before the top was routed, took the top's synthesized netlist
(``a177a2acadd7``), without clock tree, scan, buffering or parasitics, and the
same partition netlist. Its partition figures were those of PW2, and its top
figures were estimates. The top's larger power in PW2 raises the full-load
figure more than the two-of-eight one, and that took the second ratio from a
failure to a pass at the limit:

============== ================== ================== ==========================
figure         PW1 (top synth.)   PW2 (top routed)   limit
============== ================== ================== ==========================
top cells,     7.24 mW            20.48 mW           --
full load
top cells,     2.19 mW            7.24 mW            --
two-of-eight
top cells,     0.14 mW            1.27 mW            --
idle
idle ratio     5.38%              5.88%              15%
two-of-eight   40.06% (fails)     39.99%             40%
ratio
============== ================== ================== ==========================

The routed top has 71,933 cells against 18,135 synthesized, most of them
buffers (27,452 of them ``BUFx2``), which is where its power went up.

Bad case
--------

``tests/cases/power_swapped.map`` gives the idle run's activity to the full load
and the workload's to the idle load. The check fails on both ratios:

.. code-block:: text

   full        idle             3000          3.61         1.27      4.87    296.00    300.87           14.47
   idle        workload         1362         62.45        20.48     82.93    162.60    245.53          242.92
   FAIL idle_cell_ratio_pct 1701.47 (limit 15)
   FAIL two_active_total_ratio_pct 50.37 (limit 40)
   power FAIL

The script also fails when a figure is missing. With the top's report of the idle
run removed it printed ``FAIL missing idle`` and ``FAIL a ratio could not be
formed``, and with the ``Total`` lines taken out of a partition report it printed
``FAIL missing full: ... no power table for u_part0``. Both exited 1. These two
were made by hand on copies of the reports and are not make targets.

Not checked
-----------

The figures rest on the specification's macro figures, not on a macro model,
so every total is an estimate. A bank's access rate is the time its enable was
high, whether or not its clock ran. The simulation has no cell timing, so glitches
are not counted. Static drop is not part of this check.

Run PW3 on the signed-off layouts
---------------------------------

PW3 repeats the method on the layouts that sign-off judged, the partition of
run P8 (commit 4fbf51c, ``12_final.v`` 9e96834e6de6, ``12_final.spef``
58508a98f441) and the top of run T6 (``11_final.v`` 6cbf6d4277d1,
``11_final.spef`` 1b8c021144c1), with the bench of commit 0df76c6. That bench
reads registers before its idle window, which moved the window to 10,494 to
13,494 ns; the full-load and two-of-eight windows are unchanged.

============== ========== ================ ========== ========== ========== ==========
load           window ns  partition cells  top cells  all cells  macros     total
                          (8 copies), mW   mW         mW         mW         mW
============== ========== ================ ========== ========== ========== ==========
full           1,362      61.99            19.36      81.36      296.00     377.36
two-of-eight   1,367      18.23            7.05       25.28      125.88     151.16
idle           3,000      3.50             1.36       4.87       113.60     118.47
============== ========== ================ ========== ========== ========== ==========

=================================================== ======= ========
ratio                                               limit   result
=================================================== ======= ========
idle cell power against full-load cell power        15%     5.98%
two-of-eight total against full-load total          40%     40.06%
=================================================== ======= ========

The second ratio now misses by 0.06 points. T6 carries fewer hold buffers
than the top of PW2, so the top's full-load cell power fell by 1.1 mW, more
than its two-of-eight power did, and the full-load figure that the ratio
divides by fell with it. The miss is listed in ``signoff/pending``. The ratio is
still set by the register files' single figures (104 mW at any rate); with
every macro scaled by its access rate it is 30.0%. The levers left are the
cells of the two active partitions and of the top at two-of-eight, and a
full-load window closer to a request every cycle.

Run PW4 on P9 and T9
--------------------

PW4 ran ``make power`` at 18:33 on the layouts of the whole runs P10 (P9's layout)
and T9, with the bench of commit 7d165d8 (its windows are those of PW3).

============== ========== ================ ========== ========== ========== ==========
load           window ns  partition cells  top cells  all cells  macros     total
                          (8 copies), mW   mW         mW         mW         mW
============== ========== ================ ========== ========== ========== ==========
full           1,362      64.55            20.00      84.55      296.00     380.55
two-of-eight   1,367      19.25            7.20       26.44      125.88     152.32
idle           3,000      4.01             1.27       5.27       113.60     118.87
============== ========== ================ ========== ========== ========== ==========

=================================================== ======= ========
ratio                                               limit   result
=================================================== ======= ========
idle cell power against full-load cell power        15%     6.24%
two-of-eight total against full-load total          40%     40.03%
=================================================== ======= ========

The second ratio still misses, by 0.03 points, and stays in ``signoff/pending``;
with every macro scaled by its access rate it would be 30.1%. P9's partition
cells take 2.6 mW more than P8's at full load and 1.0 mW more at two-of-eight.
