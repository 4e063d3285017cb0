Scan shift simulation of both levels
====================================

We flush every chain of the partition and of the group top in a gate-level
simulation of the netlist that the flow writes. A script first traces each chain
in the netlist itself, from ``scan_in[k]`` through the scan flops' ``SI`` and
``QN`` pins and any buffers and inverters to ``scan_out[k]``. At the top it
follows each chain into the partition netlist at every ``ccu_part`` instance.
The trace gives each chain's length and whether it inverts (every ``SDFH`` flop
outputs ``QN``). The testbench then shifts a PRBS31 sequence of twice the
longest chain and 64 more bits into every ``scan_in`` and checks that each
``scan_out`` stays unknown for exactly the chain's length in cycles and from
then on gives back the input from that many cycles before, inverted where the
chain inverts.

The trace fails a netlist on its own when a chain forks, stops short of its
``scan_out``, loops, or differs in length from the stitch report
(``reports/scan_chains.txt``), and when a scan flop lies on no chain or a flop
has no scan input. It also holds each chain to one clock domain (``clk_core``
for chains 0 to 3, ``clk_ring`` for chain 4, traced back through buffers and
clock gates to the port), fails a chain whose last flop is the first stage of a
synchronizer (the flop named ``meta`` in ``ccu_sync`` and ``ccu_reset_sync``),
and at the top requires every chain to pass the partitions in ring order
(``u_part0`` to ``u_part3``, then ``u_part7`` to ``u_part4``).

============================== ===================================================
target                         what it runs
============================== ===================================================
``make scan-part``             the partition's routed netlist (``12_final.v``)
``make scan-top``              the top's routed netlist (``11_final.v``) with the
                               partition's
``make scan-top-db``           a netlist written from a top database
                               (``7_place.odb`` unless ``SCAN_TOP_DB`` names
                               another) with the partition's
``make scan-bad-caught``       the partition bad case, which must fail
``make scan-bad-top-caught``   the small bad top, which must fail
============================== ===================================================

The netlists are the make variables ``SCAN_PART_NETLIST`` and
``SCAN_TOP_NETLIST``. They are read, never rebuilt, and a missing one fails the
target. A check exits 1 on a broken chain and 2 when it cannot judge (a missing
file, a netlist that the trace cannot read, or a simulation that ends without a
verdict or runs out of time). Results land in ``build/scan/``.

Shift conditions
----------------

The netlists run from unknown state with the kit's cell models, without their
timing, and with the behavioural models of the three macros. The LVT and SLVT
cells take the RVT models under their own names.

================================ ======================================================
signal                           value
================================ ======================================================
``scan_en``, ``test_mode``       1, as the shift constraints set them
``clk_core``                     50 MHz (20 ns)
``clk_ring``                     50 MHz, a quarter period behind ``clk_core``
``rst_core_n``, ``rst_ring_n``   held high
``scan_in[k]``                   next bit after each falling edge of the chain's clock
``scan_out[k]``                  sampled before the new bit goes in
other inputs                     open, so they are unknown throughout
================================ ======================================================

The ring clock lags so that a chain which hops from ``clk_core`` into
``clk_ring`` takes the new bit at that hop and comes out a cycle short. A hop
the other way shifts correctly in simulation, which is why the trace checks
each chain's clocks as well.

Results
-------

Both levels ran on the routed netlists that the flow wrote from commit e37ea31
with the working tree's uncommitted RTL changes, with four simulator threads.
Each netlist is named by the start of its SHA-256.

The partition's routed netlist, ``build/ccu_part/12_final.v``
(``9e96834e6de6``), 5,686 shift cycles, 9 s in all and 3 s of simulation. The
buffers are almost all hold buffers on the scan hops.

===== ========== ====== ========= ========== ======== ========
chain clock      flops  inverts   inverters  buffers  result
===== ========== ====== ========= ========== ======== ========
0     clk_core   2,811  yes       56         1,646    pass
1     clk_core   2,811  yes       30         1,328    pass
2     clk_core   2,811  yes       32         1,025    pass
3     clk_core   2,809  yes       4          1,395    pass
4     clk_ring   101    yes       6          3        pass
===== ========== ====== ========= ========== ======== ========

::

    chain 3 PASS: 2809 flops, inverting, 2877 bits out as they went in, first known at cycle 2809
    chain 4 PASS: 101 flops, inverting, 5585 bits out as they went in, first known at cycle 101
    scan shift PASS: 5 chains

The lengths match the stitch report. The top's routed netlist,
``build/ccu_top/11_final.v`` (``9fcef0441603``), ran with that partition
netlist in all eight instances, 47,986 shift cycles, 73 s in all and 62 s of
simulation (up to 161 s in all on a loaded machine). The top had been routed
against the views of an earlier partition build. The simulation joins the two
netlists by the module name, so the chains are those of the latest partition:

===== ========== ======= ====================== ========= ========
chain clock      flops   own flops, partitions  inverts   result
===== ========== ======= ====================== ========= ========
0     clk_core   23,961  1,473 + 8 x 2,811      yes       pass
1     clk_core   23,961  1,473 + 8 x 2,811      yes       pass
2     clk_core   23,961  1,473 + 8 x 2,811      yes       pass
3     clk_core   23,944  1,472 + 8 x 2,809      no        pass
4     clk_ring   894     86 + 8 x 101           no        pass
===== ========== ======= ====================== ========= ========

::

    chain 3 PASS: 23944 flops, not inverting, 24042 bits out as they went in, first known at cycle 23944
    chain 4 PASS: 894 flops, not inverting, 47092 bits out as they went in, first known at cycle 894
    scan shift PASS: 5 chains

Each chain runs through the top's own flops first and then through the
partitions in ring order, as "Ongaret-CCU plan", section Scan and test, gives.
Earlier netlists of the same tree gave the same lengths and verdicts: the
partition's ``8_placed.v``, and the top written from ``7_place.odb`` and
``8_cts.odb`` by ``make scan-top-db``.

Bad cases
---------

``tests/cases/scan_bad_part.edit`` names two faults by chain and position, so
that it applies to any placement of the partition. ``make scan-bad`` writes a
copy of the partition netlist with them and runs the same check on it.
``make scan-bad-caught`` passes only when that check exits 1 and reports both
chains:

* The scan inputs of flops 1,001 and 1,801 of chain 1 are swapped, which closes
  flops 1,001 to 1,800 into a loop off the chain. The trace finds it, and the
  simulation of the shortened chain passes, as it should::

      FAIL chain 1 has 2011 flops, but 2811 were stitched into it
      FAIL ccu_part: 800 scan flops are on no chain, 800 of them in closed loops, such as u_data_array.sel_half$_DFF_P_

* The scan enable of flop 1,400 of chain 3 is tied low, so that flop loads its
  functional input. Only the simulation can see this::

      chain 3 FAIL: 2809 flops expected, 2083 of 2877 bits wrong (first at cycle 2809), first known at cycle 4100
      scan shift FAIL: ccu_part, broken chains above

``tests/cases/scan_bad_top.v`` is a small top with two one-flop-a-chain blocks,
written by hand for the checks that the partition case cannot reach. Chain 2
runs from a ``clk_core`` flop into a ``clk_ring`` flop, chain 4 ends on a flop
named ``u_ring_sync.meta``, and every chain passes ``u_part1`` before
``u_part0``. ``make scan-bad-top-caught`` passes only when the check exits 1
with all three faults, and the simulation sees the crossing too::

    FAIL chain 0 passes u_part1, u_part0, not u_part0, u_part1
    FAIL chain 2 takes its clocks from clk_core, clk_ring, not clk_core alone
    FAIL chain 4 ends on the first stage of a synchronizer, u_ring_sync.meta$_DFF_P_
    chain 2 FAIL: 4 flops expected, 30 of 68 bits wrong (first at cycle 5), first known at cycle 3

Not checked
-----------

The cell models run without delays, so hold on the scan hops is left to the
timing checks of the shift mode. The functional inputs stay unknown, so a chain
that depended on one would fail here rather than pass by chance. The capture
cycle, the clock gates' behaviour under ``scan_en`` and the macros' own test
path are not simulated. The trace's faults for a forked or open chain, a tied
hop and a flop without a scan input have no bad case of their own.

Run on P9 and T9
----------------

``make scan-shift`` ran again at 18:30 on the routed netlists of the whole runs
P10 (P9's layout) and T9 (commit 7d165d8): every chain of both levels passed, at
the top chains 0 to 3 with about 23,900 flops each and chain 4 with 894.
