Store and miss bandwidth with all eight partitions (BW1)
========================================================

The bench's workload stores from four clusters while the other four hit, so each
request link is only half used there, and no run of it fetches lines from every
partition at once. BW1 streams from all eight clusters into slices that are always
ready and answer every request after exactly one latency. It ran the RTL of
commit f69fd8f with the bench of 7fea99f::

    make bandwidth

The same target on the repaired RTL of 2c06245 (the L2 port sends nothing between
the beats of a WRITE, and every held STORE stalls the port), run at ca735b9, gave
the same 16 figures to the last digit.

The bench top ``ccu_bandwidth_tb`` holds the group bench ``ccu_tb`` unchanged and
sets the slices' latency for the run. Its counters run while every active cluster
streams. The cases come from ``model/ccu_ref.py``:

* ``bandwidth_store``: every cluster offers one 8-byte STORE a cycle over the
  consecutive words of its own lines, so consecutive lines go to alternate
  slices. Sixteen lead-in lines fill the write buffers before counting starts,
  then 16 passes over 32 lines give 4,096 counted stores a cluster.
* ``bandwidth_miss``: every cluster loads 384 lines that it has never touched,
  and the second half of every other line right after its first half. The first
  and last 32 lines are left out of the count.
* ``bandwidth_store_one`` and ``bandwidth_miss_one``: the same with cluster 0
  alone.

The 16 runs took 28 s on four threads. Every run ended in BENCH PASS, and every
cluster of the store runs offered a store in every counted cycle.

Results
-------

Stores, all eight clusters. The share is of the offered stores (one a cycle), the
worst is the worst cluster's, and the beats are each request link's.

======= ============= ============ ================== ================================
latency stores taken  worst        link beats a cycle partition 0 buffer: busy, held
======= ============= ============ ================== ================================
4       0.989         0.980        0.972, 0.972       15.36 of 16, 0.007 of cycles
10      0.994         0.990        0.979, 0.978       15.30, 0.007
20      0.909         0.823        0.894, 0.896       15.47, 0.176
31      0.991         0.985        0.981, 0.981       15.56, 0.010
40      0.905         0.817        0.897, 0.896       15.21, 0.009
60      0.809         0.807        0.804, 0.804       15.85, 0.193
90      0.800         0.800        0.800, 0.800       15.90, 0.199
======= ============= ============ ================== ================================

Cluster 0 alone takes 1.000 of its stores at 90 cycles. A one-off run of the same
target at further latencies (``BANDWIDTH_STORE_RUNS`` set to them) gave 0.908 at 8,
0.907 at 12 and 16, 0.992 at 24, 0.817 at 28, 0.818 at 30, 0.906 at 32, 0.992 at
36, 0.902 at 50, 0.995 at 70 and 0.966 at 80. The share falls into three levels
(about 0.99, 0.90 and 0.80) that change with the latency without a trend.

Misses, all eight clusters, against the 0.125 lines a cycle that would fill both
response links:

======= ======================= ============== ========== ===============================
latency lines a cycle, each     slice waits,   clash      partition 0 table: live, full
        partition (worst)       each link      cycles
======= ======================= ============== ========== ===============================
40      0.113 (0.112)           0.100          0.199      15.74 of 16, 0.766 of cycles
60      0.115 (0.113)           0.083          0.166      15.75, 0.771
74      0.113 (0.112)           0.095          0.191      15.76, 0.778
90      0.113 (0.112)           0.097          0.194      15.74, 0.771
======= ======================= ============== ========== ===============================

Cluster 0 alone:

======= ======================= ===============================
latency lines a cycle           partition 0 table: live, full
======= ======================= ===============================
40      0.163                   12.62 of 16, 0.349 of cycles
60      0.137                   13.24, 0.460
74      0.128                   13.89, 0.512
90      0.118                   14.41, 0.580
======= ======================= ===============================

Cause of the store shortfall
----------------------------

Nothing in the store path has spare rate. The write buffer drains one 64-bit word a
cycle, four to a beat (``ccu_wcb.sv`` line 578), which is exactly the store rate,
so a partition never catches up on a cycle that its beats lost. Its entries are
nearly all busy at every latency (15.2 to 15.9 of 16 in partition 0) because they
wait to drain. Eight partitions at a word a cycle need a beat in every cycle on
both links. Each link is fed by two stages of four partitions each, and a stage
grants only in a cycle after one without a grant (``ccu_req_stage.sv`` line 25,
``free_next = ~load & (~valid | drain)``), so each half gives at most a beat every
two cycles, the half-link that its four partitions need. A partition holds one
request beat at a time for either link (``ccu_l2_port.sv`` line 123), and its
lines alternate between links, so a half has no beat for a link whenever its
four ports hold beats for the other. Every such cycle is lost on the link, and once
the buffer has no free entry the loss reaches the cluster as a held store.

The phase in which the partitions reach the links follows the WACK round trip. At
20 and 40 cycles one half of each link loses: partitions 0, 1, 4 and 5 take 0.82
of their stores at 20 while 2, 3, 6 and 7 take 0.99, and the other way round at 40.
At 60 and 90 cycles all eight fall into step. Every port then holds a beat for the
same link while the other runs dry, and each link carries 16 beats and idles 4
cycles in every 20. A probe of the spine registers at 90 cycles (a bench top that
printed them for 24 cycles, not kept) shows no port offering link 0 a beat (west
and east valid ``0000``) while six offer link 1 one, and the first beats for link 0
then take three cycles through the grant, stage and output registers::

    C 3003 L0: wv 0000 wg 0000 wst 0 cr 1/0 land 0 | ev 0000 eg 0000 est 0 | out 0 fire 0
    C 3004 L0: wv 0001 wg 0000 wst 0 cr 1/0 land 0 | ev 0001 eg 0000 est 0 | out 0 fire 0
    C 3005 L0: wv 0000 wg 0001 wst 0 cr 1/0 land 0 | ev 0000 eg 0001 est 0 | out 0 fire 0
    C 3006 L0: wv 0011 wg 0000 wst 1 cr 1/0 land 0 | ev 0011 eg 0000 est 1 | out 0 fire 0
    C 3007 L0: wv 0001 wg 0010 wst 0 cr 0/0 land 1 | ev 0001 eg 0010 est 0 | out 1 fire 1

In the same run partition 0's buffer held 4 entries merging or due, 1 draining and
11 waiting for their WACK, and its ``cl_req_ready`` was low 2 cycles in every 10.
One partition alone leaves both links mostly idle and takes every store at 90
cycles, so the entry count is not the limit on its own.

Cause of the miss shortfall
---------------------------

With fills for every partition on both links, the response links carry about 0.9
beats a cycle, not 1. The east-edge stage of the response spine launches both heads
only when they are for different partitions and lets them go one at a time when
they are for the same one (``ccu_rsp_spine.sv`` lines 57 to 59). The heads share a
partition in 0.17 to 0.20 of cycles, and the waiting head keeps its link's holding
buffer full, so each slice sees its ready low in 0.08 to 0.10 of cycles. The fills
then queue at the slices, and partition 0's request table is full in about 0.77
of cycles. The figure is flat from 40 to 90 cycles because the links, not the table,
set it there.

The table sets the figure of a partition alone. By the table's mean occupancy over
the lines fetched, an entry is held 77 cycles at a latency of 40, 97 at 60, 109 at
74 and 122 at 90, so the round trip is the latency plus 32 to 37 cycles, against
the 20 that the plan allowed. An entry stays until every load that joined it has
read its data (``ccu_ort.sv`` line 3). The table is also not full in every cycle,
and a partition alone gives 0.128 lines a cycle at 74 and 0.118 at 90, under the
0.125 share from about 80 cycles even with the response links to spare.

Not checked
-----------

The runs use the RTL only, fixed latencies and slices that never stall. Stores
mixed with hits or misses, latencies that vary from request to request, and
bursts of other lengths were not run. The store figures depend on the phase of the
streams, so a different start or line order may land a latency in another of the
three levels. Nothing was changed in the RTL, and both shortfalls stand as misses.
