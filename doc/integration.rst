Ongaret-CCU integration notes
=============================

``ccu_top`` is delivered as a hard block that serves one group of eight
clusters. The clusters abut it on its north and south edges, cluster ``k``
on partition ``k``, and the two L2 slices that serve the group connect on its
east edge. The chip supplies the clocks, the resets, the register ring's host
and the power bumps. This page lists what the chip must provide and what it
receives. The ports themselves are specified in "Ongaret-CCU interface", and
the sizes, budgets and power figures in "Ongaret-CCU plan".

L2 slices
---------

The group relies on the slices for coherence, so a slice must follow
"Ongaret-CCU interface", section Required L2 behaviour, in full. The points
that are easiest to get wrong are these:

* The slice's end of each link belongs to the group's core reset domain. When
  the group's ``rst_core_n`` is asserted, the slice must discard every request,
  response and partial WRITE on the link to this group, because the group's
  request table and write buffer entries are reused after the reset.
* The slice keeps its lines and timestamps through a core reset of the group.
  Only the link end is reset.
* Every timestamp that the slice issues stays within 2^31 of every other live
  timestamp, since both sides compare them as serial numbers.
* L2 time may run at most 2^30 ahead of the ``pts`` of any partition. A
  partition that neither writes nor fences moves its ``pts`` only by its
  advance, so the slices must bound how fast L2 time moves, as "Ongaret-CCU
  interface", section Required L2 behaviour, gives. The group cannot keep this
  rule by itself.
* A WRITE has one or two beats, and ``l2sS_req_last`` marks the final one. The
  slice sends exactly one WACK per WRITE, after its last beat, carrying the
  write's ``wts``.
* The slice answers SYNC with TIME, carrying the youngest timestamp that it has
  issued. The group sends SYNC at the end of every core reset and takes no
  cluster request until both slices have answered.
* A response goes to partition ``l2sS_rsp_dst``, which is the ``src`` of its
  request, with the request's ``id``. The group may hold ``l2sS_rsp_ready`` low.
* Slice ``s`` receives only lines with ``addr[6]`` equal to ``s``.

The lease length is the slice's own choice. A short lease costs renewals and
never correctness.

Clocks and resets
-----------------

All clock, reset and test ports enter on the west edge. The frequencies and the
scan shift rate are given in "Ongaret-CCU plan", section Clocks and resets.

================ =================================================================
port             chip must provide
================ =================================================================
``clk_core``     core clock, running whenever either reset is asserted
``clk_ring``     ring clock, asynchronous to ``clk_core``, also running during reset
``rst_core_n``   active low, may be asserted and released at any time
``rst_ring_n``   active low, may be asserted and released at any time
``test_mode``    low in function
``scan_en``      low in function
================ =================================================================

Every register in the group has a synchronous reset behind a two-flop
synchronizer, so a reset takes effect only while the clocks run. Hold each
reset low for at least four cycles of its own clock, with both clocks running.
The ring nodes must also see a core reset to answer accesses to the partition
with an error.

Either reset may be applied alone. During a core reset and the start-up that
follows it, the cluster links take nothing and the ring reports errors for the
partitions. During a ring reset the group keeps serving its clusters. The
details are in "Ongaret-CCU interface", section Resets.

Ring host port
--------------

The host port runs in ``clk_ring`` and carries one access at a time. The host
presents a request with the partition number, the register number and, for a
write, the data. The response returns the read data or the error bit. The
register map is in "Ongaret-CCU interface", section Ring and registers, and
the port's timing budget in "Ongaret-CCU plan", section Timing budgets.

BIST
----

Each partition tests its nine memories when its BIST is started over the ring.
A test run for the whole group goes as follows:

===== ===================================================== =====================
step  action                                                register
===== ===================================================== =====================
1     stop cluster traffic, or accept that the partition    none
      holds ``cl_req_ready`` low while it tests
2     write 1 to bit 0 in each partition                    CTRL
3     poll each partition until BIST done is set            STATUS
4     read BIST failed, and the failing memory if set       STATUS, BIST_FAIL
===== ===================================================== =====================

A partition starts the test only once its write buffer and request table are
empty, and clears its tags afterwards, so it returns to service with an empty
cache. The run time is estimated in "Ongaret-CCU plan", section BIST.

Scan
----

The group has five scan chains. Chains 0 to 3 are clocked by ``clk_core`` and
chain 4 by ``clk_ring``. Each chain runs from its ``scan_in`` through the top's
own flops and then through the same chain of all eight partitions. For shift,
set ``test_mode`` and ``scan_en`` high and run both clocks at the shift rate. In
``test_mode`` the reset ports drive the resets directly, without the
synchronizers. The chain lengths are estimated in "Ongaret-CCU plan", section
Scan and test.

Power
-----

The group has one supply pair, ``VDD`` and ``VSS``. Its top two metal layers
carry power only, and the chip's bumps connect to them. The bumps must lie on
the group's array, with ``VDD`` and ``VSS`` alternating in a checkerboard, and
the group's drop budget holds only when each bump feeds the straps under its
whole pad. The drop inside the group is limited to its share of the chip's
budget, as derived in "Ongaret-CCU plan", section Power grid and IR drop. The
drop in the bumps and package is the chip's.

Partition placement
-------------------

Inside ``ccu_top`` the partition is placed in two orientations only:

============ =================== =========================================
row          orientation         partitions, west to east
============ =================== =========================================
north        R0                  p0, p1, p2, p3
south        R180                p4, p5, p6, p7
============ =================== =========================================

The partition is never mirrored. R180 turns the cluster edge of the south row
to face the die edge and brings each ring pin next to its neighbour's, so the
ring runs east along the north row, crosses the spine at the east end and
returns west along the south row. A mirror would keep the ring pins on the
wrong ends. Note that in the south row the cluster's pins run in the opposite
direction along the edge, so response bytes 0 to 15 are at the east half of
partitions p4 to p7. The clusters on the south edge must be built for that
order.

The partition's outline is a whole number of placement sites wide and an even
number of rows tall, so both orientations land on the top's rows. The top
routes over the partitions on M7 only.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. The README names the
targets.

============== ============================= ==============================================
view           levels                        contents
============== ============================= ==============================================
GDS            ``ccu_part``, ``ccu_top``     merged layout, the top's with the eight
                                             partitions and the macros
LEF            ``ccu_part``, ``ccu_top``     abstract with pins, blockages and supply pins
Liberty        ``ccu_part``, ``ccu_top``     timing model at each sign-off corner (SS for
                                             setup, FF for hold)
netlist        ``ccu_part``, ``ccu_top``     Verilog after scan insertion, with and without
                                             physical-only cells
SPEF           ``ccu_part``, ``ccu_top``     extracted parasitics at each corner
SDC            ``ccu_part``, ``ccu_top``     constraints for the ``func`` and ``shift`` modes
============== ============================= ==============================================

The memory macros have a typical view only, so every arc in the Liberty models
that passes through a macro rests on that view with a derate and is an
estimate.
