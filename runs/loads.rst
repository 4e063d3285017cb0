Power and static drop at full, two-of-eight and idle load (LD1)
===============================================================

Sign-off judges the drop at its own power, with the bench's workload and every
macro at the figure that sign-off reads for it. The integrator also needs the
drop at each load that the bench defines, so we took each load's power from the
power run PW6 and loaded the top's supply network with it. The layouts are those
of the whole runs P11 (partition, commit a23ad40, SIGNOFF PASS, ``12_final.def``
8f80b2a77d3b) and T11 (top, the flow of commit 17014ba, ``11_final.def``
3504a6adc948). PW6 timed the netlists of the same two layouts
(``runs/power.rst``).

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
   and not a new analysis. The network is linear, so 1.25 times full load is
   the full-load solution times 1.25.

The top's sign-off run T11 had not yet written its instance power
(``power/instances.tsv``) when LD1 was made, so the top cells' power was spread
over the 77,497 placed cells of the DEF in proportion to their area and scaled
to PW6's figure for the load (``LOAD_TOP_BY_AREA=1``). The export is kept, so a
second run reuses it. LD1 took 5.6 minutes on four threads (2 minutes export,
six solves of about 35 seconds) and 3.3 GB::

    make load-drop DROP_LAYOUT=build/next/ccu_top DROP_PART_LEF=build/next/ccu_part/views/ccu_part.lef \
      LOAD_PART_NETLIST=build/next/ccu_part/12_final.v LOAD_POWER_DIR=build/next/power \
      DROP_PART_SIGNOFF=<P11's run> DROP_TOP_SIGNOFF=<T11's run> DROP_LABEL=T11 LOAD_TOP_BY_AREA=1

Results
-------

From ``build/load_drop/ccu_top/load_drop.txt``::

    load          partition_mw top_cells_mw  group_mw rail top_pct part_pct both_pct at       limits_pct       verdict
    full           26.86-27.13        18.19    234.08 VDD    0.631    0.121    0.751 u_part3  2.00/0.40/2.40   PASS
    full           26.86-27.13        18.19    234.08 VSS    0.668    0.121    0.788 u_part5  2.00/0.40/2.40   PASS
    1.25 x full    33.58-33.91        22.74    292.60 VDD    0.789    0.151    0.939 u_part3  -/-/3.00         PASS
    1.25 x full    33.58-33.91        22.74    292.60 VSS    0.835    0.151    0.985 u_part5  -/-/3.00         PASS
    two_active      2.37-26.92         7.58     75.56 VDD    0.517    0.120    0.637 u_part0  none             -
    two_active      2.37-26.92         7.58     75.56 VSS    0.659    0.120    0.779 u_part4  none             -
    idle             2.31-2.31         2.49     20.97 VDD    0.054    0.010    0.065 u_part3  none             -
    idle             2.31-2.31         2.49     20.97 VSS    0.058    0.010    0.068 u_part5  none             -
    load drop PASS

``top_pct`` is the worst node of the top's network, ``part_pct`` the largest
scaled partition drop and ``both_pct`` the largest sum of a copy's worst pin and
its own drop. At full load the worst points are the M6 pins of ``u_part3`` at
(780.713, 320.577) um on ``VDD`` (4.42 mV) and of ``u_part5`` at
(333.072, 41.607) um on ``VSS`` (4.68 mV), and the top's own rails drop 2.07 and
2.36 mV. T11 carries the M7 grid over each partition that the what-if runs on
T9 proposed (``runs/top_drop.rst``), which read 11.82 mV on ``VDD`` with 72.31 mW a
partition. Scaled to 27 mW that is 4.4 mV, as LD1 reads.

At full load a partition copy takes 27 mW, of which 19.3 mW are its macros by
the specification's figures at the counted access rates. Sign-off's 72.13 mW for
the same partition holds 68.81 mW of macros, so every drop here is about 37% of
what sign-off's power would give on the same network. At 1.25 times full load
both levels together stay under 1% of the supply against the 3% limit.

Two of eight hardly lowers the worst drop. An active copy draws its full-load
current, and most of the drop lies on its own straps and the M7 over it, so
``u_part0`` reads 0.517% at its pins on ``VDD`` against 0.520% at full load. The
six idle copies fall to 0.05%. Only full load and its 1.25 multiple have limits,
so the other rows carry none.

Bad case and missing inputs
---------------------------

``make load-drop-bad`` gives the solver ``tests/cases/load_drop_bad/loads.tsv``,
PW6's table with ``u_part3`` left out of two of eight, and expects it to refuse
the table rather than solve that copy unloaded. It did::

    Error: tests/cases/load_drop_bad/loads.tsv: load two_active does not give exactly the partitions and the top, see u_part3
    the check fails its bad case for every listed fault, as it must

``make load-drop`` with ``LOAD_POWER_DIR`` pointing at a missing folder failed
with ``Error: missing input: .../power.txt``, and without
``LOAD_TOP_BY_AREA`` before T11 had written its instance power it failed on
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
* The top cells' power was spread by cell area, not by instance power. They
  carry 18 of the 234 mW at full load, and the top's own rails stay near
  2.4 mV, so the figures at the partition pins depend little on it.
* Current density was not judged, and ``make load-drop`` is not part of
  ``make signoff``.
