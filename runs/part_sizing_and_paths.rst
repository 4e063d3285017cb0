Partition: request table size and long paths (P3, P4)
=====================================================

The request table is sized by ``ORT_ENTRIES`` (16 to 32) to bring the
partition nearest 26,000 cells. No size in the range gets close: the table is
a small part of the partition, whose cells are mostly the registers of the
buffer, the load table, the pipeline and the spine-facing queues. The smallest
table is therefore the nearest, and we set it to 16.

=========== ====== =========
ORT_ENTRIES cells  registers
=========== ====== =========
24 (first)  48,112 11,819
24 (P2)     45,307 11,942
16          42,106 11,218
=========== ====== =========

At 24 entries a response id could index past the table's end, which reads as
unknown in simulation. With 16 entries the index is 4 bits and the L2 response
id selects its entry by compare, so an id past the table selects none.

The same run fixed the paths that synthesis's own estimate still showed near
the limit, each by moving work a cycle earlier or out of a chain:

========================= ====================================================== ========= =========
path                      fix                                                    before    after
========================= ====================================================== ========= =========
``u_wcb.oldest``          balanced tournament carrying each winner's count       +38.4 ps  +216.5 ps
``u_fence.pts_off``       17-bit gap register that moves with ``pts``            +100.8 ps +317.6 ps
``u_ort`` send select     one-hot grant registered a cycle ahead, AND-OR select  +73.1 ps  +195.9 ps
``u_tag_array.wr_word``   chosen completion registered before the word is built  +19.6 ps  +154.0 ps
ports to ``u_load_table`` room counts from registers, ports only pick the answer +37.2 ps  +113.0 ps
``u_wcb`` CAM             head and next slot both compared, the pop picks one    +42.2 ps  +82.4 ps
========================= ====================================================== ========= =========

Placement moves a path by some tens of picoseconds between netlists, so each
row compares only the path that was changed. The bench found a deadlock on the
way: BIST waited for an empty load table while the replays that would empty it
were held by BIST's own hold. Replays now continue while BIST waits.

P4 adds the two fixes that the protocol models asked for (a RELEASE advances
``pts`` to ``max_seen``, and a rollover moves ``bts`` before its sweep).

=============== ======== ======== ========
figure          P2       P3       P4
=============== ======== ======== ========
synthesis cells 45,307   43,812   43,431
placed WNS      +38.4 ps +47.7 ps +50.1 ps
placed TNS      0        0        0
placed hold     +16.0 ps +13.6 ps +17.8 ps
placed cells    50,088   48,090   47,677
SLVT share      6.0%     3.1%     2.8%
=============== ======== ======== ========

The worst endpoint in P4 is the tag memory's write mask (+50.1 ps)::

    u_tag_array.u_way1.u_rf/wmask_in[0] (fakeregfile_64x64)  920.00  869.88   50.12 (MET)

P4's placed netlist was proved equal to the RTL by the equivalence checker
(scan enable held at 0, scan outputs removed). The flow's checks passed: no
unconstrained endpoint, no constraint that matches nothing, legal macros,
connected supplies, five chains (2,810, 2,810, 2,810, 2,808 and 101 flops),
SLVT 2.8%.

Still open: 43,431 cells is 1.7 times the requirements' estimate. The margin
that the clock tree, routing and hold repair will take is not known yet.
