Power and static drop at full, two-of-eight and idle load (LD1, LD2)
====================================================================

Sign-off judges the drop at its own power, with the bench's workload and every
macro at the figure that sign-off reads for it. The integrator also needs the
drop at each load that the bench defines, so we took each load's power from the
power run PW6 and loaded the top's supply network with it. The layouts are those
of the whole runs P11 (partition, commit a23ad40, SIGNOFF PASS, ``12_final.def``
8f80b2a77d3b) and T11 (top, the flow of commit 17014ba, ``11_final.def``
3504a6adc948, the DEF that T11's whole sign-off run reads). PW6 timed the
netlists of the same two layouts (``runs/power.rst``).

Method
------

``make load-drop`` runs two steps:

1. ``scripts/drop/load_power.py`` reads PW6's reports with the power run's own
   macro model and writes each partition copy's power (cells and macros) and the
   top cells' power at every load into ``loads.tsv``. It fails unless the sums
   give PW6's totals back, unless the netlists named on its command line are
   the ones whose checksums PW6 recorded, and on any line of PW6's report that
   says a window cannot stand for its load.
2. ``scripts/drop/top_drop.py --loads`` builds the top's network once per rail
   from the exported DEF, as ``make check-top-drop`` does, and solves it once per
   load. Each partition copy draws its current along its M6 straps as P11's own
   drop run draws it, scaled from P11's 72.13 mW to the copy's power at that
   load. In two of eight, the two active copies (``u_part0`` and ``u_part4``)
   and the six idle ones each get their own figure. The partition's own drop is
   P11's 0.322% scaled by the same ratio, a linear scaling of sign-off's figure
   and not a new analysis. The top cells keep the distribution of T11's
   sign-off instance power (7.96 mW over 61,146 cells), scaled to PW6's figure
   for the load. The network is linear, so 1.25 times full load is the
   full-load solution times 1.25.

"Both levels" is the worst drop that a cell sees: for a partition's cell the
drop at its copy's pins plus the copy's own drop, for a top cell the top's drop
alone. The command, with the two sign-off runs' folders::

    make load-drop DROP_LAYOUT=build/next/ccu_top DROP_PART_LEF=build/next/ccu_part/views/ccu_part.lef \
      LOAD_PART_NETLIST=build/next/ccu_part/12_final.v LOAD_POWER_DIR=build/next/power \
      DROP_PART_SIGNOFF=<P11's run> DROP_TOP_SIGNOFF=<T11's run> DROP_LABEL=T11

LD1 ran before T11's power group had written ``power/instances.tsv``. It spread
the top cells' power over the 77,497 placed cells of the DEF by area
(``LOAD_TOP_BY_AREA=1``) and took 5.6 minutes on four threads (2 minutes
export, six solves of about 35 seconds) in 3.3 GB. LD2 is the same run with
T11's instance power, on LD1's export, in 2.3 minutes.

Results (LD2)
-------------

From ``build/load_drop/ccu_top/load_drop.txt``::

    load          partition_mw top_cells_mw  group_mw rail top_pct part_pct both_pct at       limits_pct       verdict
    full           26.86-27.13        18.19    234.08 VDD    1.678    0.121    1.678 top      2.00/0.40/2.40   PASS
    full           26.86-27.13        18.19    234.08 VSS    1.089    0.121    1.089 top      2.00/0.40/2.40   PASS
    1.25 x full    33.58-33.91        22.74    292.60 VDD    2.098    0.151    2.098 top      -/-/3.00         PASS
    1.25 x full    33.58-33.91        22.74    292.60 VSS    1.361    0.151    1.361 top      -/-/3.00         PASS
    two_active      2.37-26.92         7.58     75.56 VDD    0.703    0.120    0.703 top      none             -
    two_active      2.37-26.92         7.58     75.56 VSS    0.659    0.120    0.779 u_part4  none             -
    idle             2.31-2.31         2.49     20.97 VDD    0.229    0.010    0.229 top      none             -
    idle             2.31-2.31         2.49     20.97 VSS    0.149    0.010    0.149 top      none             -
    load drop PASS

The worst points are now on the top's own rails, each under a clock buffer of
the top::

    VDD full: 3831 iterations, worst 11.75 mV at M2 (0.540, 180.630), 11.75 mV on the top's rails
    VSS full: 5722 iterations, worst 7.62 mV at M2 (406.242, 175.500), 7.62 mV on the top's rails

The ``VDD`` point is ``clkbuf_0_clk_core`` (``BUFx12``, 0.0157 mW in T11's
sign-off power), the root of the core clock tree at the clock entry on the west
edge, x = 0.108 to 0.972 um. Its rail reaches the first via stack at x = 8.1 um,
so its current runs 7.6 um along the M1 and M2 rail alone. The ``VSS`` point is
``clkbuf_3_0_0_clk_core`` (0.0253 mW) in the spine. The load scales every top
cell by PW6's figure over sign-off's, 2.29 at full load, but a clock buffer
toggles as often at any load, so these two figures are on the high side. Even so
the top takes 1.68% at full load against its 2.0% share, and 2.10% at 1.25 times
full load against 3%.

At the partition pins LD2 reads what LD1 read, within 0.001 points. The worst
sums at full load are 0.751% on ``VDD`` (``u_part3``, pins 0.631% and its own
0.120%) and 0.788% on ``VSS`` (``u_part5``). T11 carries the M7 grid over each
partition that the what-if runs on T9 proposed (``runs/top_drop.rst``), which
read 11.82 mV on ``VDD`` with 72.31 mW a partition. Scaled to 27 mW that is
4.4 mV, as LD1 and LD2 read at ``u_part3`` (4.42 mV).

At full load a partition copy takes 27 mW, of which 19.3 mW are its macros by
the specification's figures at the counted access rates. Sign-off's 72.13 mW for
the same partition holds 68.81 mW of macros, so the drop at the partition pins
is about 37% of what sign-off's power would give on the same network.

Two of eight hardly lowers the drop of an active copy. It draws its full-load
current, and most of the drop lies on its own straps and the M7 over it, so
``u_part0`` reads 0.517% at its pins on ``VDD`` against 0.520% at full load. The
six idle copies fall to 0.05%. Only full load and its 1.25 multiple have limits,
so the other rows carry none.

LD1 and LD2
-----------

========================== ======================== ========================
both levels (%)            LD1, top cells by area   LD2, top cells by
                                                    sign-off instance power
========================== ======================== ========================
full, ``VDD`` / ``VSS``    0.751 / 0.788            1.678 / 1.089
1.25 x full                0.939 / 0.985            2.098 / 1.361
two of eight               0.637 / 0.779            0.703 / 0.779
idle                       0.065 / 0.068            0.229 / 0.149
top's own rails, full      2.07 / 2.36 mV           11.75 / 7.62 mV
========================== ======================== ========================

Spread by area, the clock buffers get no more current than any cell of their
size, and the worst point stays at the partition pins. LD2's figures stand in
the integration notes.

Bad case and missing inputs
---------------------------

``make load-drop-bad`` gives the solver ``tests/cases/load_drop_bad/loads.tsv``,
PW6's table with ``u_part3`` left out of two of eight, and expects it to refuse
the table rather than solve that copy unloaded. It did::

    Error: tests/cases/load_drop_bad/loads.tsv: load two_active does not give exactly the partitions and the top, see u_part3
    the check fails its bad case for every listed fault, as it must

``make load-drop`` with ``LOAD_POWER_DIR`` pointing at a missing folder failed
with ``Error: missing input: .../power.txt``, and without ``LOAD_TOP_BY_AREA``
before T11 had written its instance power it failed on
``missing input: .../power/instances.tsv``. ``load-drop-bad`` is listed with the
bad cases and ``load-drop:LOAD_POWER_DIR`` with the missing-input cases of the
own checks.

Not checked
-----------

* Every figure of the table but the top cells' power is an estimate. The
  partitions' power rests on the specification's macro figures and on the
  register files' leakage from a typical-only model, and every drop rests on
  that power.
* The partition's own drop at each load is its sign-off drop scaled by power.
  Sign-off drew its current with every macro at its own figure, and at the
  bench's access rates the banks draw a smaller share, so the drop in the
  partition may sit elsewhere. Its ``VSS`` drop (0.312%) is taken at the
  ``VDD`` figure.
* The top cells are scaled uniformly, clock buffers included (see above).
* T11's whole sign-off run had not finished, so its own drop at its own power
  was not compared with these figures. Current density was not judged, and
  ``make load-drop`` is not part of ``make signoff``.
