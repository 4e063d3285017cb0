Ongaret-CCU plan
================

Ongaret-CCU is the coherence controller and L2 front end for one group of
eight accelerator clusters. Every cluster has a 16 KB write-through cache that
lives in its own partition (``ccu_part``), and the group top (``ccu_top``)
places eight copies of the partition around a spine that carries their L2
traffic to two L2 slice links and brings fills and acknowledgments back. The
top also hosts the master of a register ring that reaches every partition. The
chip holds 16 such groups. The kit is ASAP7, and ``ccu_part`` is hardened once
and placed eight times.

Coherence needs no sharer lists and no invalidation messages. Every cached line
carries a write timestamp and a read lease granted by L2, and a cluster may hit
on a line only while its own timestamp is inside the lease. The scheme follows
"Tardis: Time Traveling Coherence Algorithm for Distributed Shared Memory",
sections III and IV, adapted to write-through caches under release
consistency. What a cluster, a slice and the host see at the ports and
registers is specified in "Ongaret-CCU interface", which this page does not
repeat. Here we describe how the design meets it and what it is built from.

Protocol
--------

Timestamps and leases
~~~~~~~~~~~~~~~~~~~~~

L2 gives every line a write timestamp ``wts`` (when its current value was
written) and a lease end ``rts`` (how long a reader may keep using it). Each
partition keeps its cluster's timestamp ``pts``, the base ``bts`` of the short
offsets in its tag store, and ``max_seen``, the youngest ``wts`` that has
reached it. On the links every timestamp is 32 bits and two timestamps are
compared by the sign of their difference, so the counters may wrap as long as
L2 keeps all live values within half the number space of each other
("Ongaret-CCU interface", section Terms).

The tag word keeps ``wts - bts`` and ``rts - bts`` in 16 bits each. The
partition also keeps ``pts - bts`` in a 16-bit register, so the lease compare
in the tag read cycle is a plain 16-bit unsigned compare and never a 32-bit
subtraction. Clipping rules for offsets that fall outside the window are given
in "Ongaret-CCU interface", section Timestamps. They only shorten a lease or
force an extra renewal, which is always safe.

Loads
~~~~~

A load hits when the line is valid, the tag matches and ``pts <= rts``. A load
that finds its line valid but expired sends RENEW with the copy's ``wts``, and
L2 answers with a new lease alone (GRANT) or, if the line has been written
since, with the whole line (FILL). A load that misses allocates an entry in the
outstanding-request table (ORT) and a victim way, clears the victim's valid bit
and sends GET.

Every way with a fill or renewal in flight has a busy bit (one flop per set
and way). The victim choice skips busy ways. A load that has to wait parks in
the load table, which has one slot per request ``id`` (32), together with the
reason it waits, and is replayed through the pipeline when that reason clears.
When all four ways of the set are busy, or no ORT entry is free, the miss parks
and retries once an entry leaves. A second load to a line that already has an
ORT entry joins it: the entry counts its waiting loads in a 6-bit field and
sends nothing more, and every joined load replays after the completion as a
forced read of the entry's way. The entry and its busy bit stay until the last
joined load has read the way, which keeps the way and its data even when the
line is left invalid because its new lease had already expired. A load to a
line that has an entry in the write-combining buffer (WCB) makes that entry
drain, parks until its WACK, and only then looks the line up again, so it also
waits for a younger entry of the same line. In every case a waiting load sits in
its slot and the pipeline itself never stalls.

A fill writes the banks as its beats arrive and validates the tag after the
last one. Fill and grant completions update ``max_seen``.

Stores and the write-combining buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stores are posted into the WCB and never merged into the banks. The buffer
holds whole lines with a byte mask each and merges one 8-byte word a cycle.
An entry drains as one WRITE of one or two beats, a beat per half that holds
data, with ``l2_req_last`` on the final beat, and carries ``pts`` as its
timestamp. The events that start a drain are listed in "Ongaret-CCU interface",
section STORE. One of them is the drain limit (the ``DRAIN_LIMIT`` register),
which bounds how long a partly written entry can sit. Without it a flag stored
after a RELEASE could stay in the buffer for ever while its writer polls
another line.

L2 gives the write ``wts = max(ts, rts_L2 + 1)`` and answers with one WACK after
the last beat. The WACK frees the entry and moves ``pts`` up to the write's
``wts`` in the same cycle, as a Tardis store does. From then on every copy of
that line that the partition holds is expired for it, whether it was cached
before the store or filled while the store sat in the buffer.

Due entries are taken by the drain engine in turn by entry number, starting
after the entry taken last. Taking the lowest number first would let a stream
of young entries at low numbers hold an old one back for as long as it lasts,
and the drain limit would then bound nothing.

Two entries of one line can exist when a store, or the words of a store not
yet merged, arrive after the older entry has started its write-through. The
older entry is always sent first, and the top keeps the order of one
partition's beats to one slice, so L2 applies them in program order.

A store to a line with a load still outstanding (missing, renewing, or waiting
for a way or for a WACK) is held in the store queue, ahead of the WCB, until
that load has its data.
The load therefore cannot fetch a value that includes the younger store. The
hold is known only at the tag compare, and ``cl_req_ready`` is registered, so a
held store taken in cycle ``t`` lowers ``cl_req_ready`` from cycle ``t+4``. Up to
three requests are taken behind it in cycles ``t+1`` to ``t+3``, and they keep
their program order against it: a later store waits behind it in the store
queue, and a later load of its line waits for its WACK. The ready stays low
while any held store waits, wherever it sits in the store queue.

Release and acquire
~~~~~~~~~~~~~~~~~~~

RELEASE starts a drain of every WCB entry. It completes when the buffer is
empty, every WACK has arrived and every earlier load has its data, including
loads that still wait in the ORT for a way or a WACK and have not sent their
GET or RENEW. The release timestamp therefore covers every write-through
before it, since each WACK has already moved ``pts``. Once those waits are over
RELEASE also sets ``pts = max(pts, max_seen)``, like ACQUIRE, so that a write
which this cluster has only read is ordered before the stores that follow the
release. Without it a chain of writer, relay and reader breaks: the relay reads
the new X, releases and sets a flag, and the reader acquires the flag and still
hits its old X.

The fence unit keeps no counts of outstanding requests. A fence waits for the
load table to be empty, and a RELEASE also for the store queue and every buffer
entry to be free, which those units show as flags, so no counter has to hold 16
WRITEs or 32 loads. The ORT's count of joined loads (6 bits) and the buffer's
drain timers (8 bits, stopping at 255) are the only counts on these paths.

ACQUIRE first waits until every earlier load has its data. It then sets
``pts = max(pts, max_seen)``, reads the four ways of each set, one set a cycle,
and clears every valid line whose ``rts`` is older than the new ``pts``. No
request is taken while either fence is in progress. The sweep bound and the
response deadline are in "Ongaret-CCU interface", section ACQUIRE. The sweep
meets its bound with a few cycles to spare:

============================================== ======
step                                           cycle
============================================== ======
``pts`` advanced                               0
read of set 0 presented to the tag macros      1
read of set 63 presented                       64
tag words of set 63 out, compare               65
valid bits of set 63 cleared (bit mask write)  66
============================================== ======

Example. Cluster A stores data D and flag F with a RELEASE between them, and
cluster B holds D with lease end 100. A's WRITE of D gets ``wts`` 101, so A's
``pts`` becomes 101 with the WACK. F's lease at L2 has ended earlier, so F's
WRITE, which carries ``ts`` 101, gets ``wts`` 101 as well.
When B loads F its ``max_seen`` becomes 101. B's ACQUIRE moves its ``pts`` to
101 and the sweep clears D, whose lease ended at 100, so B's next load of D
fetches the new value.

Timestamp advance and rollover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pts`` moves up by one every ``ADVANCE_PERIOD`` cycles of the ungated clock,
so that a cluster that spins on a cached flag eventually renews it. Whenever
``pts`` changes, ``max_seen`` is raised to at least ``pts``, so ``max_seen``
never falls behind in an idle partition.

When ``pts - bts`` would pass the 16-bit range, the partition moves ``bts`` up
to ``pts`` and then clears every valid bit with the same set-by-set sweep. From
the cycle after ``pts`` leaves the range every lookup finds its line expired,
and the base moves only in a cycle with no lookup in flight and the tag port
idle, so no lease compare mixes the old base with the new one. The base moves
first so that a fill completing during the sweep is stored against
the new base. A fill whose lease is already older than the new base serves its
waiting load and leaves the line invalid, and a RENEW not yet sent goes out as
a GET, since its clipped ``wts`` could match a newer write.

Start-up after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tag macros keep their contents through a reset and power up random. After
``rst_core_n`` rises the partition clears every valid bit with the sweep, sends
SYNC to both slices (one with ``addr[6]`` 0, one with 1) and loads ``pts``,
``bts`` and ``max_seen`` from the younger of the two TIME replies. Only then is
``cl_req_ready`` raised. The slices keep their lines and timestamps through the
reset, so restarting at zero would put the partition outside their comparison
window. The same sweep follows BIST, which overwrites the tags.

The slice ends of the links are in the group's core reset domain, so a core
reset also discards every request, reply and partial WRITE on the links. No
stale FILL or WACK can reach a reused ORT or WCB entry afterwards.

Rules settled by the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The protocol models ("Ongaret-CCU protocol models") found the two rules above
(the release advance and the early base) and settled these pipeline rules,
each stated by an assertion in the RTL:

* a load that matches an ORT entry completing in its own lookup cycle replays;
* waiting loads replay ahead of new requests, with ``cl_req_ready`` low, and
  never while a sweep runs;
* a miss with no free ORT entry parks in its load slot, as one with all four
  ways busy does, and ``cl_req_ready`` does not fall for it;
* a lookup sees a WACK's freed entry and its ``pts`` update together;
* the valid clear of an allocation is a tag write in the next cycle and waits
  behind a sweep;
* a rollover that comes due after an ACQUIRE's advance and before its sweep
  starts replaces that sweep and completes the ACQUIRE, while one that starts
  earlier leaves the ACQUIRE to advance and sweep afterwards;
* a GRANT for a line that a sweep cleared while the renewal was in flight
  serves its load and validates the line again;
* a STORE held behind an earlier load to its line waits ahead of the lookup
  stage, so the load's replay can pass it.

Changes from the second review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second review changed six rules, all described above or in the interface
specification: RELEASE waits for earlier loads, the fill buffer and its
``cl_req_ready`` rule (section `Request pipeline`_), the last-beat bit with one
WACK per WRITE, the start-up from the slices' time, stores held behind earlier
loads to their line, and the drain limit together with the root gate rule
(section `Clock gating`_). The cases and their tests are in "Ongaret-CCU design
review".

Changes from the third review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third review read the protocol changes above against the specification
alone. Most of its cases were already handled by the RTL and are now stated in
"Ongaret-CCU interface": the rollover sequence and what a lookup sees around it
(section Timestamps), joined loads after an expired completion, a full request
table, loads and a second buffer entry of their line, BIST started during
traffic, short core resets and the ring. Two rules changed in the RTL. Every
field of an L2 request beat, ``ts`` included, now stays stable from ``valid`` to
the transfer, and due buffer entries drain in turn instead of lowest number
first. The bound on the rate of L2 time is a rule for the slices, which the
partition cannot keep by itself. Checking the cases against the RTL also
corrected the description of the ungated branch (section `Clock gating`_). It
holds the tag macros' clock pins, and the port valids reach the root gate only
through the valid flops of the input registers.

Partition units
---------------

================= ====================== ======================================================
unit              module                 contents
================= ====================== ======================================================
request pipeline  ``ccu_req_pipe``       input register, tag and lease compare, bank read,
                                         chunk select, response register, fill buffer,
                                         output queue, busy bits
line data         ``ccu_data_array``     four ``fakeram_256x128`` banks, bank ``b`` holding
                                         16-byte chunk ``b`` of every line at row ``{set, way}``
tags              ``ccu_tag_array``      four ``fakeregfile_64x64``, one per way, each word
                                         holds valid, 28-bit tag, 16-bit ``wts`` and ``rts``
                                         offsets, written with a bit mask
write buffer      ``ccu_wcb``            16 line entries with their data in one
                                         ``fakeregfile_128x64`` (entry ``e`` in rows ``8e`` to
                                         ``8e+7``) and addresses, byte masks, drain timers and
                                         state in flops
request table     ``ccu_ort``            ``ORT_ENTRIES`` misses, renewals and waiting loads
fence             ``ccu_fence``          RELEASE and ACQUIRE sequencing, sweeps, ``pts``,
                                         ``bts``, ``max_seen``, advance timer
ring node         ``ccu_ring_node``      ring registers, ring-to-core handshake
memory test       ``ccu_mbist``          March test of the nine macros
wrappers          ``ccu_sram_256x128``,  macro wrappers with the BIST multiplexers
                  ``ccu_rf_64x64``,
                  ``ccu_rf_128x64``
clock and reset   ``ccu_clock_gate``,    clock gate, two-flop synchronizer, reset
cells             ``ccu_sync``,          synchronizer with ``test_mode`` bypass
                  ``ccu_reset_sync``
================= ====================== ======================================================

A 32-byte load of half ``h`` reads banks ``2h`` and ``2h+1``. The three macro
models used in simulation are written by us from their Liberty and LEF views.

Top units
---------

================= ==================== ======================================================
unit              module               contents
================= ==================== ======================================================
request spine     ``ccu_req_spine``    per link, a chain of merge stages from the west column
                                       to the east edge, registered every two columns and at
                                       the east edge, with credit flow control and weighted
                                       round-robin
response spine    ``ccu_rsp_spine``    per link, a two-beat holding stage at the east edge,
                                       after which both streams run west in lock step,
                                       registered again between columns 1 and 2, and each
                                       column hands its partitions the beats addressed to them
ring master       ``ccu_ring_master``  host port in ``clk_ring``, ring through the eight
                                       partitions and back
================= ==================== ======================================================

The east-edge stage takes a beat from each link only when the two beats are
for different partitions and alternates between the links when they are for
the same one. A partition therefore never receives two beats in a cycle, and no
stall travels along the response spine. Between request stages, credits take
the place of a ready signal, so a stage needs one register a bit and no
combinational ready path is longer than one stage. WACKs ride in the response
streams and never wait behind data for another partition.

Request pipeline
----------------

A request is taken in cycle 0. Its set index goes straight from the port to the
read address of the four tag macros, which are clocked at the end of cycle 0,
and the request is captured in the input register at the same edge.

===== ============================ ==============================================================
cycle stage                        work
===== ============================ ==============================================================
0     accept                       set index to the tag read address, input register
1     tag read and compare         four tag words out, tag, valid and lease compare, busy and WCB
                                   lookup, hit way registered
2     bank address                 row ``{set, way}`` and enables to banks ``2h`` and ``2h+1``
3     bank read and chunk select   bank data out, 16-byte chunks selected (or fill data), response
                                   register loaded
4     response                     ``cl_rsp_valid`` high
===== ============================ ==============================================================

The latency of a hit is fixed because an accepted load never stalls. The bound
that the testbench checks is in "Ongaret-CCU interface", section LOAD.

Fill beats. A fill beat needs the bank pair of its half for one cycle. When the
pair is in use by a hit, the beat waits in a four-beat fill buffer. The first
beat that has to wait lowers ``cl_req_ready`` from the next cycle, and it stays
low until the buffer is empty. The buffer cannot overflow:

* a beat first waits in cycle ``t``, so ``cl_req_ready`` is low from ``t+1``
  and no replay is picked from ``t`` on, since a waiting beat blocks the pick
  in the same cycle;
* the last load taken, in cycle ``t``, uses the banks in cycle ``t+2``, and so
  does the last replay, picked in ``t-1`` (a replay spends one more cycle in the
  replay register), so the banks are free from ``t+3``;
* beats that arrive in cycles ``t``, ``t+1`` and ``t+2`` can all wait, three
  beats at most, because a partition receives at most one beat a cycle;
* from ``t+3`` at least one beat is written each cycle and at most one arrives.

So three entries are enough and the fourth is spare. Joined loads that replay
one a cycle after a fill keep the bank pair busy like a stream of hits, and the
same steps hold for them. The assertion on the buffer covers every source of
bank reads. Miss data and fence
completions take the response register in cycles that no hit uses, which the
same ``cl_req_ready`` drop provides.

Output queue. Responses that the cluster does not take wait in a four-entry
output queue behind the response register. ``cl_req_ready`` falls only when
the loads in flight and the responses already waiting would fill that queue.

Tag write port. The port is shared in this order: sweep, miss allocation, fill
and grant completion. A completion that loses waits in its ORT entry.

Sizing
------

The two L2 links carry 64 bytes a cycle in each direction, so when all eight
partitions stream, each partition's fair share is 8 bytes a cycle: one line in
8 cycles (0.125 lines a cycle) or one 8-byte store a cycle. The design reaches
neither share with all eight partitions streaming. The figures below come from
``make bandwidth`` (run BW1), with slices that are always ready and answer every
request after one fixed latency.

Misses. A missing line holds one ``ORT_ENTRIES`` entry for a round trip ``R``,
from the allocation to the entry's free. Loads that join an entry take no entry
of their own, so a cluster that loads both halves of each line still uses one
entry per line. ``R`` is the slice's latency plus 32 to 37 cycles: leaving the
partition, the spine stages in each direction, the fill beats, the completion,
the replay of the joined loads, and the wait until every joined load has read
its data. The table holds 16 entries, the value whose cell count came nearest
the partition's estimate after the first synthesis (table below). A partition
alone keeps 12.6 of them in use with slices at 40 cycles and 14.4 at 90, and
fetches ``entries in use / R`` lines a cycle:

======= ============= ================
latency lines a cycle table full in
======= ============= ================
40      0.163         0.35 of cycles
60      0.137         0.46
74      0.128         0.51
90      0.118         0.58
======= ============= ================

A partition alone therefore falls below the share of 0.125 with slices slower
than about 80 cycles.

With all eight partitions fetching, the response links set the figure. The
east-edge stage of the response spine lets two heads for the same partition go
one at a time (section `Top units`_). With fills for every partition the heads
share a target in 0.17 to 0.20 of cycles, each slice then sees its ready low in
0.08 to 0.10 of cycles, and each link carries about 0.9 beats a cycle. The fills
wait at the slices, a partition's table is full in about 0.77 of cycles, and
each partition fetches 0.113 to 0.115 lines a cycle with slices at 40 to 90
cycles.

Stores. The WCB merges one 8-byte store a cycle and drains one 64-bit word a
cycle, four to a beat, so a partition that stores a word every cycle needs a
write beat every four cycles and has no rate to spare. An entry is busy for 8
cycles of merging, 8 of draining and one round trip, and a new line starts every
8 cycles, so 16 entries cover ``16 + R <= 128``. A partition alone takes all its
stores with slices at 90 cycles.

With all eight partitions storing, each request link needs a beat every cycle.
The request spine takes at most one beat every two cycles from each half of a
link (four partitions), which is just what the half needs, and each partition
holds one request beat at a time for either link. A link loses every cycle in
which one half has no beat for it, the lost cycles keep the WCB entries busy,
and with all 16 busy the WCB stops taking stores. How many cycles are lost
depends on the phase in which the partitions reach the links, which the slice's
latency sets:

======= ============ ===================== =========================
latency stores taken worst partition       beats a cycle, each link
======= ============ ===================== =========================
4       0.989        0.980                 0.972
10      0.994        0.990                 0.979
20      0.909        0.823                 0.895
31      0.991        0.985                 0.981
40      0.905        0.817                 0.897
60      0.809        0.807                 0.804
90      0.800        0.800                 0.800
======= ============ ===================== =========================

At 20 and 40 cycles one half of each link takes about 0.82 of its stores and the
other half 0.99. At 60 and 90 cycles all eight partitions fall into step, and
each link carries 16 beats and idles 4 cycles in every 20.

======================================= ========================= ===================
figure                                  plan                      measured
======================================= ========================= ===================
``ccu_part`` cells at first synthesis   26,000 (estimate)         48,112 (run P1)
``ORT_ENTRIES`` after first synthesis   24 (planned)              16 (run P3)
``ccu_part`` cells with that setting    nearest 26,000            42,106 (run P3)
``ccu_top`` own cells                   about 20,000 (see below)  18,129 (run T1)
======================================= ========================= ===================

The requirements estimate 16,000 cells for the top. Our count is higher.
The partition is far above its estimate even with the smallest request table,
because most of its cells are the registers of the write buffer, the load table
and the queues, each with a synchronous reset, and the table is a small share
of them (run record P3 in ``runs/``). Both counts stay
under the size check's ceiling of 1.5 times the limits' ``cells``. Every
switching top port needs a buffer (4,816 cluster signals, the L2 links of
section `Top floorplan`_ and about 100 others, so about 6,400). The two spines
add about 4,000 flops and 4,500 selects, and repeaters, arbiters, the ring
master and the clock tree about 5,000 more. The first synthesis settles the figure and this section is
corrected to it.

Spare cells. Both levels carry tied-off spare gates, about 1% of their logic
cells, so that a late fix can be made in metal alone. They are placed right
after global placement in groups of eight gates: two NAND2, two NOR2, two
inverters, a buffer and an AO22, all RVT at the smallest size the flow itself
uses, beside one TIELO cell that holds every input low. The kit has no 2:1 mux
cell, and the AO22 with the group's inverter on its select makes one. The
groups stand on a regular grid over the rows, outside the macro halos, and at
the top only in the spine and channels and at least 40 um from the die edge,
where the port buffers crowd. They are fixed and dont_touch and hold
no flop, so scan stitching and the tree builder never take them. The counts
below come from placing the current netlists of both levels with and without
them.

============ ====== ===== ========= ========================
level        groups gates area      utilization before/after
============ ====== ===== ========= ========================
``ccu_part`` 58     464   39.7 um2  53.8% / 53.9%
``ccu_top``  50     400   34.3 um2  73.3% / 73.3%
============ ====== ===== ========= ========================

Clocks and resets
-----------------

============= ========== =============== ===========================================
clock         function   scan shift      domain
============= ========== =============== ===========================================
``clk_core``  1.0 GHz    50 MHz (20 ns)  pipeline, tables, macros, core side of the
                                         ring handshake
``clk_ring``  100 MHz    50 MHz (20 ns)  ring nodes and ring master
============= ========== =============== ===========================================

The core clock is one eighth of the 8.0 Gb/s HBM3E pin rate, so the fabric moves
memory bursts in step. The ring clock is asynchronous to it. Ring registers
cross into ``clk_core`` through a request and acknowledge handshake with
two-flop synchronizers while the data is held stable, and every such crossing
is constrained with ``set_max_delay`` and a written reason.

``clk_core`` enters the top on the west edge. Its feed, four SLVT BUFx12 at
most 110 um apart on the spine's centre line, reaches the trunk's root at
x = 434.1 um, midway between the two middle columns (``flow/top/trunk.tcl``).
From the root a binary tree of LVT BUFx12 over equal wires reaches a tap on the
centre line under each column, midway in x between the column's two clock pins,
and each tap drives those pins over two equal drops of about 40 um. The trunk is
placed by query from the pins, fixed, held to M6 and M7, and routed first, so the
nets of each level stay equal on their routes. It is never padded. Every trunk
net has a spacing rule of twice the layer's own on M6 and M7, which keeps a free
track on either side of it: the east half runs beside the L2 links' wires on M6,
and without the rule its nets carried about half as much capacitance again as
the west half's, so that the east columns' pins arrived 25 to 35 ps after the
west columns' on extracted wires. With the rule the eight pins part by 16 to
23 ps at SS, TT and FF (402.0 to 425.1 ps at SS on T25). ``clk_ring`` enters beside it and reaches every ring node through the
builder's tree.

A third branch leaves the root for the top's own registers. It stands for the
partition's own path from its pin to its registers and is made of the same
kinds of cell in the same order: LVT BUFx12 stages along the spine, an LVT
BUFx12 where the partition has its pin buffer, the weak LVT buffer that feeds
the partition's root gate, a small RVT buffer in the root gate's place (the top
has no root gate of its own), and below that the builder's tree of LVT buffers
through the top's 16 clock gates, which stand at the middle of the registers
they gate. The branch's end is at the middle of the span of the top's clock
sinks (x = 510.6 um on T19), which keeps the tree behind it short. The branch's
four stages set the top's registers against the partitions'; it sits after the
split from the partitions' trunk, once for every top register, so the spine's
registers share all of it. On T25 the partitions' registers sit -9.9 to
+12.6 ps from the top's mean at SS, -1.4 to +18.0 at TT and +1.5 to +19.0 at FF,
within the 30 ps that the budgets allow for. Below
the root the top's side scales a little more from SS to FF than the partitions'
side. Measured from the trunk's root (the input of the top branch's first
buffer, 185.7 ps after the port at SS, 153.2 ps at TT and 135.0 ps at FF), the
top's side keeps 0.586 of its SS delay at FF and 0.736 at TT, and the
partitions' side 0.600 to 0.607 at FF (0.604 on average) and 0.747 to 0.751 at
TT (T25, run C12, ``make clock-top``). Each partition's offset from the top's
mean therefore grows from SS to FF: by 10.8 to 11.4 ps in the west columns
(``u_part0``, ``u_part1``, ``u_part4``, ``u_part5``) and by 6.3 to 6.7 ps in the
east columns. T19 had 0.579 against 0.609 at FF and 0.731 against 0.752 at TT
(measured without this check, from a point that its record does not name), and
a drift of about 17 ps. Release 1.0's tree drifted 30 ps the other way. At FF
the two sides' ratios differ by 0.014 to 0.021. Six partitions meet the aim of
0.02. ``u_part3`` and ``u_part7`` (0.607) miss it by 0.001.

The top's registers sit 733.4 ps after the port at SS on T25 (C12): 185.7 ps of
feed to the root, 193.8 to 215.8 ps of trunk from the root to the pins, and the
partitions' own 344.0 to 344.5 ps, which the branch repeats for the top's
registers. The partitions' own
share is the largest term in every port budget, since the port paths get no
reconvergence credit (section `Timing budgets`_).

Clock budget. Each class of timed path at the top, with the clock that its two
ends share, the clock that each has alone, the pessimism that the 5% derates put
on those less the reconvergence credit, and the path's least and largest data
delay, on the worst of its 20 worst hold ends. The figures are those of T19 on
extracted wires (``make clock-share``); the cluster and partition classes
include the partition's own clock tree path from its view at the partition's
end.

================================ ====== ====== ====== ======= ====== ===== =====
class                            corner shared launch capture pessim data  data
                                               own    own             min   max
================================ ====== ====== ====== ======= ====== ===== =====
short spine paths and scan hops  SS     657    83     101     14     55    102
(ends within 50 um)              TT     487    66     73      10     40    69
                                 FF     402    53     56      7      37    49
spine paths between columns      SS     444    297    309     42     145   244
                                 FF     280    181    185     24     79    120
partition and its spine stages   SS     191    553    573     48     187   279
                                 FF     140    346    326     29     88    130
cluster ports                    SS     191    556    567     71     14    20
                                 TT     158    406    427     53     11    14
                                 FF     140    322    346     45     9     12
L2 ports                         SS     444    303    320     95     134   232
                                 FF     349    113    117     57     72    94
ring                             SS     534    28     28      67     74    161
                                 FF     320    33     34      42     35    83
================================ ====== ====== ====== ======= ====== ===== =====

The port classes carry the most pessimism because a port path counts from the
reference register and gets no credit for the clock it shares with it. Of the
cluster class's 74 ps at SS, 35 ps come from the partitions' own 350 ps; the
partition's budgets carry the rest (section `Timing budgets`_) for partitions
at the top's mean. On T19 the partitions sat 16 to 25 ps after it at FF, which
the hold budget does not cover, and the cluster ports took 3,803 of the top's
7,555 hold cells. On T25 they sit +1.5 to +19.0 ps after it at FF, and the
cluster ports take 1,001 of the top's 7,740 hold cells, the L2 ports 6,037
(C12, ``make hold-cells``, classed by the worst hold path at SS in function
mode). The
worst short paths own 83 to 101 ps, but some short paths still own up to
310 ps of clock at SS (release 1.1's aim was 60 ps): most spine registers sit
behind the 16 gates, neighbours are often behind different ones, and two such
registers part at the builder's distribution to the gates. Since the scan
chains keep to one leaf tree between latched hops (section `Scan and test`_),
the short paths take only 271 hold cells on T19 and 408 on T25 (2,136 on T18,
which had release 1.0's scan order).

After routing, both levels pass a scripted ECO stage (``flow/part/eco.tcl``,
``flow/top/eco.tcl``). It reads the final SPEF at each corner, gives each hold
end under its margin up to three delay cells of its own while that end's setup
slack covers them, repairs setup ends under 0 ps by sizing, threshold swaps and
buffers, gives every signal port that meets
logic a buffer, routes the touched nets and any net that the final route left
a violation on, and keeps the result only if no end count, TNS or margin got
worse. The partition's margin is 3 ps at SS and FF. The top's ECO also times
TT, at which sign-off judges hold as well, and keeps 8 ps at all three, since
sign-off read the cluster request inputs up to 2.5 ps worse than the flow's
extraction (records ``runs/top_trunk.rst``). On top of that margin it times the
L2 response registers with 7 ps and the partitions' clock pins with 12 ps more
hold uncertainty, since sign-off's timer reads those clock pins later than the
flow's at the ends of the trunk's long wires, and it first repairs every net
over a slew or capacitance limit on the extracted wires, with 5% of the limit
in hand (``runs/top_hold_offsets.rst``). Its record
(``12_final_eco.txt``, ``11_final_eco.txt``) lists every change.

Resets. ``rst_core_n`` and ``rst_ring_n`` are active low and asynchronous to
both clocks. Each is synchronized by two flops in its own domain. ASAP7 scan
flops have no asynchronous reset, so every register, the synchronizers
included, is a plain flop with a synchronous reset, and the clocks must run
while a reset is asserted. In ``test_mode`` the synchronizer outputs are
replaced by the reset ports, so the tester controls reset directly.

Reset of one domain alone. A core reset leaves the ring running. The ring side
of each node sees a synchronized copy of the core reset and answers any access
to the partition with ``err``, including an access whose handshake was in
flight. A ring reset leaves the core running. The ring side drops its request,
and the core side completes or abandons the access it holds, so a write in
flight may or may not take effect. The port behaviour in both cases is given
in "Ongaret-CCU interface", section Resets.

Clock gating
------------

Gating is deep. Every pipeline stage, WCB entry and ORT entry, the BIST and the
ring node's core registers have their own gates, and a root gate near the
partition's clock pin stops the whole tree when the partition has no work.
Gates are ``ICGx1_ASAP7_75t_R`` with ``SE`` tied to ``scan_en``, so every gate is
open during shift.

A few flops must see events while the tree is stopped, and they sit on a small
ungated branch:

* the valid, op and id flops of the L2 response input register;
* the valid and op flops of the cluster request input register;
* the core side of the ring handshake synchronizer;
* the core reset synchronizer;
* the ``ADVANCE_PERIOD`` timer;
* the ``cl_req_ready`` flop and the two flops of its next state that a taken
  request sets, the hold count of a multi-word STORE and the fence block flag,
  so that ready falls in the cycle after a fence or a multi-word STORE taken
  while the tree is stopped (design review PR-3);
* the clock pins of the four tag macros.

Each of the flops raises the root gate's enable. The tag macros are on the
branch because a request's tag read is presented straight from the port in
the cycle in which it is taken, before the root gate can open. With ``ren`` and
``wen`` low an idle tag macro is clocked but not accessed. The data fields of both input
registers (about 320 and 330 bits) sit behind a leaf gate enabled by the port's
valid bit. Keeping them off the ungated branch leaves some tens of flops
clocked in an idle partition rather than several hundred, which matters for the
idle and two-of-eight ratios in section `Power estimate`_.

The root enable is the OR of the work indicators (a valid stage, a busy ORT or
fence, a sweep, BIST, a pending ring access, an occupied fill buffer or output
queue), the valid flops of both input registers, the synchronized ring request,
the reset synchronizer output and a timer tick. No port enters the enable
directly. A request taken in cycle 0 sets the input register's valid flop, the
root gate opens for the edge at the end of cycle 1, and that edge is the first
that the gated stages behind the tag compare need, so the first request after
sleep keeps the normal latency.
The root gate also stays open while any WCB entry is occupied, because the
entry's drain timer must count. An arriving WACK or fill therefore always
reaches its buffer entry and the timestamps, and a ring access or the end of a
reset always reaches its logic.

The top gates each spine stage on its valid bits. The top's trunk and the taps
to the partitions run all the time.

Scan and test
-------------

Every flop is on a scan chain. Each partition has four chains in ``clk_core``
and one in ``clk_ring``, on ``scan_in[4:0]`` and ``scan_out[4:0]``. No chain mixes
domains or ends on the first stage of a synchronizer. Scan flops replace the
plain flops in the placed database after the floorplan, and the chains are
stitched by location after the first global placement, so that their order
follows the layout. The RTL declares the scan ports with outputs tied low.

At the top, chain ``k`` runs from ``scan_in[k]`` on the west edge through the
top's own flops of that domain and then through chain ``k`` of every partition
in ring order (p0 to p3 eastward, then p7 to p4 westward) to ``scan_out[k]``, so
that both ends of every chain lie on the west side. The top's flops are taken
one leaf tree at a time (``flow/top/scan_stitch_leaf.tcl``): a leaf tree is the
registers behind one of the top's 16 clock gates, the ungated ``clk_core``
registers, or the ring's, and each core chain takes whole leaf trees, 1,318 to
1,592 top flops, each in one serpentine pass by location. Every hop between leaf
trees, and every hop out of a partition, gets a transparent-low lockup latch
(``DLLx1``, named ``scan_lockup_<leaf>_c<k>``) clocked by the launching side, so
the hop holds for half a shift cycle whatever the two trees' skew. A latch on a
partition's hop takes the partition's clock from a buffer beside its column's
tap. The chains hold 53 latches in all. In function mode ``scan_en`` is held
low, so the setup checks through the latches and from the scan inputs are
dropped there; the floorplan check fails any latch or scan input that reaches
anything but scan inputs, and shift mode times those paths in full.

=========================================== ================== ====================
figure                                      estimate           measured
=========================================== ================== ====================
scan flops per partition                    about 5,500        11,339 (run P4)
flops per partition core chain              about 1,350        2,809 to 2,811 (P8)
flops per top core chain (8 partitions and  about 11,800       23,944 to 23,961 (P8, T6)
a quarter of the spine flops)
one chain load at the shift clock           about 240 us       about 480 us
=========================================== ================== ====================

``test_mode`` and ``scan_en`` are held low in function. The timing modes are
``func`` and ``shift``, with case analysis on both signals.

BIST
----

``ccu_mbist`` runs a March test on the four banks, the four tag macros and the
WCB macro through the wrapper multiplexers. It is started by a ring write and
read back over the ring. The registers and the start conditions are in
"Ongaret-CCU interface", section Ring and registers. The test overwrites the
tags, so a sweep follows it. The RTL runs March C- (10N) on the four banks
together, then on the four tag ways together, then on the WCB macro, so the
length is 10 x (256 + 64 + 128) = 4,480 cycles, about 4.5 us, before the
sweep. The testbench runs BIST of all 72 macros over the ring, and the same run is
repeated on the final netlist.

Partition floorplan
-------------------

The partition is drawn here as placed in the north row. The cluster edge is
north, the spine edge south, and the ring enters on the west short edge and
leaves on the east.

Area. The outline is a 3:2 rectangle at 56% utilization, counting standard
cells, taps and macros against the core area.

============================================== ============
item                                           um2
============================================== ============
standard cells and taps (section `Sizing`_)    about 4,000
four banks, 4 x 16.72 x 84                     5,618
four tag macros, 4 x 8.36 x 28                 936
WCB macro, 8.36 x 33.6                         281
total                                          10,835
core at 56%                                    19,350
============================================== ============

A 3:2 core of 19,350 um2 is 170.4 by 113.6 um. Snapped to the placement grid
with an even number of rows it becomes 170.1 by 113.4 um (3,150 sites by 420
rows), 56.2% full. The outline is fixed from the first placed cell area and
joins the limits at RTL freeze.

Banks. The banks stand upright in two facing pairs. Banks 0 and 2 form the
west pair and feed response bytes 0 to 15 on the west half of the north edge.
Banks 1 and 3 form the east pair for bytes 16 to 31. Each bank is mirrored so
that its pins face the channel of its pair and its read-data pins sit at the
north end. The channel between the banks of a pair is 19 um, so after the 2 um
halos on both sides it keeps 15 um wide rows for the chunk select and write
staging. Those rows get taps at both ends, so no cell in a channel is more than
7.5 um from a tap. The outer banks sit on the core edge with no halo outside.

Middle region. Across the width:

===================================== =========
item                                  um
===================================== =========
outline                               170.1
two bank pairs, 2 x (16.72 + 19 +     108.9
16.72 + 2 inner halo)
middle region                         61.2
four tag macros with halos,           49.4
4 x (8.36 + 2 x 2)
===================================== =========

From north to south the middle region holds the request pipeline under the
north edge, the row of four tag macros below it, the ORT, fence, ring node and
BIST in the centre, and the WCB macro with its merge and drain logic above the
south edge. The tag macros sit on the data flow between the set index arriving
from the north edge and the bank address going out to both pairs.

Vertically, the banks leave about 6 um of rows at the north edge for the
response and input registers and about 19 um at the south edge
(113.4 - 84 - 2 x 2 - 6) for the L2 link registers, the fill buffer and the
write-through staging.

Pins. Pins go by edge: the cluster link on the north edge (the long edge that
faces out), the L2 link, clocks, resets and test ports on the south edge
facing the spine, with the clocks at its middle, and the ring on the short
edges.

============================= ======= ==============
edge                          signals pin layers
============================= ======= ==============
north, cluster link           602     M5, M3
south, L2 link                726     M5, M3
south, clocks, resets, test   16      M5
west, ring in                 47      M4, M6
east, ring out                47      M4, M6
============================= ======= ==============

The long edges take vertical layers. At two tracks per pin on M5 (0.096 um) a
170 um edge holds about 1,770 pins, so both long edges have room.

============================== ============== ====================
figure                         plan           measured
============================== ============== ====================
placed standard-cell area      derived above  7,854 um2 (run P4)
utilization                    derived above  53.6% of the core (run P4)
outline                        derived above  204.9 x 137.4 um die (run P4)
============================== ============== ====================

Top floorplan
-------------

Two rows of four partitions face a spine that runs east and west. The north
row is placed R0 (p0 to p3 from west to east) and the south row R180 (p4 to p7
from west to east). Every cluster edge faces out, and the ring pins of
neighbours line up for the ring order master, p0, p1, p2, p3, p7, p6, p5, p4,
master. Channels between partitions and between a partition and the die edge
are 10 um and hold the port buffers. The L2 links leave on the east edge, and
the ring host port, clocks, resets and test ports enter on the west.

Spine height. The top routes only M7 over the partitions, so every horizontal
wire of the spine runs in the spine itself. Across the middle of the spine run
the two links, 1,466 signals (400 request and 333 response bits each). With
60% of the M4 and M6 tracks usable, the spine carries
0.6 x (1/0.048 + 1/0.064) = 21.9 wires per um of height, so the links need
67 um. With the clock trunk on the centre line and some M2 for local wiring,
the spine is 70 um. The spine's own logic (about 14,000 cells without the port
buffers) fills only a few percent of that area, so wires set the height.

============================================= ============
item                                          um
============================================= ============
width, 4 x 170.1 + 5 channels x 10            730.4
height, 2 x 113.4 + 70 spine + 2 x 10         316.8
die area                                      0.231 mm2
============================================= ============

East edge. The L2 pins use the horizontal layers. At two tracks per pin
the spine's 70 um holds only 70/0.096 + 70/0.128 = 1,276 pins on M4 and M6, so
the L2 pins spread over the spine and the east ends of both partition rows,
and their buffers fill the east channel.

The partition abstract for the top comes from an early placement. The rules
for placing it are in "Ongaret-CCU integration notes", section Partition
placement.

Timing budgets
--------------

Every budget is set at the SS corner (0.63 V, 100 C) for the 1 ns cycle, with
these terms:

=========================================== ================================
term                                        value
=========================================== ================================
setup and hold uncertainty                  30 ps, 10 ps
on-chip variation                           5% on data and clock paths
macro derate (typical-only views)           10%, so clock to output
                                            218 -> 240 ps and setup 50 -> 55 ps
flop clock to output, setup (SS library,    taken as 100 ps and 50 ps
``SDFHx1``, moderate slew and load)
=========================================== ================================

The macro figures come from a typical-only view, so every budget below that
contains a macro is an estimate.

Partition paths. The logic-and-wire column is what is left once the fixed
items are taken from the cycle, and the last column divides it by 1.05 for the
on-chip variation.

=============================== =============================================== ============== ==========
path                            fixed items                                     logic and wire at 5% OCV
=============================== =============================================== ============== ==========
cluster input to tag address    1000 - 400 port - 30 - 55 macro setup           515 ps         490 ps
(cycle 0)
tag read and compare (cycle 1)  1000 - 30 - 240 macro out - 50 flop setup       680 ps         648 ps
hit way to bank address         1000 - 30 - 100 flop out - 55 macro setup       815 ps         776 ps
(cycle 2)
bank read to response register  1000 - 30 - 240 macro out - 50 flop setup       680 ps         648 ps
(cycle 3)
spine, top flop to partition    1000 - 30 - 50 flop setup                       920 ps         876 ps
input register
input register valid to root    1000 - 30 - 100 flop out - 40 gate setup - 390  440 ps         419 ps
gate enable                     clock offset
=============================== =============================================== ============== ==========

The root gate path loses the clock offset between the valid flops on the
ungated branch and the root gate, which sits at the start of the tree. In run
P5 the clock reached the ungated timer flop at 344 ps early and 390 ps late at
SS, and we take the whole 390 ps because the root gate's own arrival is not
reported. Sign-off's
clock gating check on the routed partition covers the path.

The first path is shared between the top (a port buffer and at most 20 um of
wire in the channel) and the partition (the address select for sweep, BIST and
port, and about 60 um of wire from the north edge to the tag row). Both
spines are registered within two columns of every partition, so a spine path
crosses at most about two columns of wire. The budget review recomputed these paths and found 100 to
300 ps of margin on each.

Top port budgets. The external delays are counted from the mean clock arrival
at the registers.

================================ ============ ==============================================
port group                       external     inside the top
================================ ============ ==============================================
cluster links ``cl*_req_*``,      400 ps       no register, only a channel buffer and the wire to
``cl*_rsp_*``                                 the partition pin, budget 30 ps
L2 links ``l2s*``                550 ps       east-edge registers: 420 ps from clock to pin
                                              (out), 370 ps from pin to setup (in)
ring host port ``ring_*``        4 ns         ring master registers near the west edge
================================ ============ ==============================================

Partition port budgets, derived from the top's:

=========================== ============= ============================================================
port group                  setup / hold  derivation
=========================== ============= ============================================================
cluster link                504 / -29 ps  the top's 400 ps, 30 ps for its channel buffer and wire,
                                          30 ps for the offset between the top's clock reference and
                                          the partition's registers, and 44 ps for the top's
                                          pessimism less what our own sign-off covers (below); for
                                          hold the same pessimism at FF, 29 ps
L2 link inputs              330 / 0 ps    a spine register near the partition, its hand-off select,
                                          up to about 180 um of repeated wire and a port buffer, and
                                          the 30 ps offset, which leaves the partition
                                          1000 - 330 - 30 - 50 = 590 ps from the pin to its register
L2 link outputs             380 / 0 ps    the same wire, the merge select ahead of the spine register
                                          and the offset, so the partition's outputs must reach the
                                          pin by 1000 - 380 - 30 = 590 ps after the clock
ring                        4 ns          as the top's, which leaves the top 10 - 4 - 4 = 2 ns for the
                                          channel and the spine crossing between neighbouring nodes
=========================== ============= ============================================================

The pessimism term. At the top a cluster path counts from a top register, the
reference of the port budgets, and the timer gives such a path no reconvergence
credit, so the 5% derates act on the whole clock path of both ends: the
reference's and the partition register's, about 790 ps each at SS. In the
partition's own sign-off both ends sit about 350 ps after its pin, so it has
already covered 5% of 2 x 350 ps. The difference is 5% of 2 x 440 = 44 ps at
SS. At FF the clock paths are about 495 and 203 ps, which gives 29 ps, and since
hold counts from the earliest data, it widens the hold budget below zero: a
cluster input may change 29 ps before the reference edge, and an output must
hold 29 ps longer. The L2 link's paths are timed register to register at the
top, so the clock that they share up to the trunk's root is credited. Their ends
own about 570 ps each at SS, which puts 5% of 2 x 220 = 22 ps on them beyond
our own sign-off; the L2 budgets' allowance for the spine's wire holds that
(on T18, flat timing at SS leaves +14.1 ps on the paths into the partitions and
+48.5 ps on those out of them). Before release 1.1 the budgets were 460 ps and 0 ps for the cluster link
and 300 and 350 ps for the L2 link; with them the designed trunk's top (T17)
missed setup on the cluster request inputs by 26.4 ps flat at SS, although the
partition met its own 460 ps with 55.5 ps to spare
(``runs/top_clock_trunk.rst``).

With these budgets the partition's L2 registers may sit anywhere in the band
along its spine edge.

========================================= ================= ====================
figure                                    target            measured
========================================= ================= ====================
placed WNS of ``ccu_part`` at SS (scan     -50 ps or better  +50.1 ps, ideal clocks (P4)
flops, gates, OCV, uncertainty)
========================================= ================= ====================

Power grid and IR drop
----------------------

The design has one supply pair, ``VDD`` and ``VSS``. The partition grid uses M1
rails, M5 and M6 straps and macro grids that reach the macros' M4 supply pins.
Its supply pins are its M6 straps. The top grid uses M7 to M9. M7 joins the
partitions' M6 straps, and M8 and M9 carry only power. Bumps sit on a 50 um
array over the whole die with ``VDD`` and ``VSS`` alternating in a checkerboard,
so the nearest bumps of one rail are 50 x 1.41 = 71 um apart. Each bump is
given to sign-off as several feed points on the M9 straps under its pad, not
as a single point.

Drop budget. The static limit is 3% at 1.25 times full-load power, and the two
levels' drops add:

========================================== =========
item                                       drop
========================================== =========
limit at 1.25 x full load                  3.0%
same limit at full load, 3.0 / 1.25        2.4%
top share                                  2.0%
partition share                            0.4%
========================================== =========

Each level's limit holds its share. Inside the partition the drop is estimated
at about 0.2%. The top mesh with pad-sized feeds is estimated at 0.8% for each
ohm per square of effective sheet resistance, so the 2.0% share asks for at
most 2.0 / 0.8 = 2.5 ohm per square, which M8 and M9 reach only when each rail
takes close to half of their area.

The die holds about 730.4 x 316.8 / 50^2 = 92 bump sites, 46 per rail. Taking
the upper end of the full-load estimate (section `Power estimate`_), each
``VDD`` bump carries about 1.25 x 0.6 W / 0.63 V / 46 = 26 mA.

============================ ========= ====================
figure                       limit     measured
============================ ========= ====================
drop in ``ccu_part``          0.4%      not yet measured
drop in ``ccu_top``           2.0%      not yet measured
============================ ========= ====================

Power estimate
--------------

Full load is every cluster issuing a hit or a write-through every cycle, with
fills on both links. Sign-off's own power and drop analysis takes each macro at
its accessed figure (6, 2.5 and 3 mW), the conservative side for the drop, and
the grid is sized on that reading.

The two ratios are measured from the testbench's own activity, and every load,
full load included, reads the macros the same way. A 256x128 bank draws 0.3 mW
plus 5.7 mW times its access rate. The 64x64 and 128x64 register files have one
figure each and no deselected figure. A register file whose enables are low and
whose clock is gated draws only its leakage, so we take its figure as its power
when it is accessed every cycle and scale it by the access rate (the share of
cycles with either port enabled). In the other cycles it draws the leakage of
its Liberty model, 128.9 uW. That model is typical only, so every macro figure
below is an estimate.

================================= ===================== ===================== ==================
item                              full load, accessed   full load, measured   idle partition
                                  figures (drop)        rates (ratios)
================================= ===================== ===================== ==================
four banks                        4 x 6 = 24 mW         7.4 mW                4 x 0.3 = 1.2 mW
four tag macros                   4 x 2.5 = 10 mW       9.7 mW                4 x 0.13 = 0.52 mW
WCB macro                         3 mW                  2.2 mW                0.13 mW
standard cells                    about 23 to 33 mW     8.0 mW                0.50 mW
partition                         about 60 to 70 mW     27 mW                 2.3 mW
top (spine, tree, port buffers)   about 45 mW           20 mW                 1.3 mW
group                             about 0.53 to 0.61 W  238 mW                20 mW
================================= ===================== ===================== ==================

The first column is the planning estimate for the drop, about 2.3 to 2.6 W/mm2
over the die area. The other two use the access rates and standard-cell power
of run PW5 at full and idle load. At full load the bench accesses a bank in
about 27% of the cycles, a tag macro in 97% and the WCB macro in 72%.

Two ratios are targets:

* idle standard-cell power at most 15% of the full-load standard-cell figure;
* two of eight clusters active, total power at most 40% of full load.

For example, at two of eight the two active partitions take about 55 mW. Each
of the six idle ones draws 1.84 mW in its macros (banks deselected, register
files at their leakage) and about 0.5 mW in its cells, 14 mW together, and the
top takes about 7 mW. That is 76 mW, or 32% of the 238 mW of full load.

The report also gives the two-of-eight ratio with the register files at their
figure in every cycle, as a bound. The eight partitions' register files then
take 104 mW in every load, and the ratio comes to about 62%. No design change
brings that reading near 40%, because it charges a clock-gated register file
its full figure, so the bound is reported and not judged. The levers for the
ratios are idle standard-cell power (deep gating and the small ungated branch in
section `Clock gating`_) and the top's power.

In the full-load window each cluster presents a request in every cycle but one,
and the partitions accept one in 93 to 94% of the cycles. The rest is their own
back-pressure.

======================================= ================= =====================
figure                                  target            measured (run PW5)
======================================= ================= =====================
full-load power of the group            estimate          238.4 mW
idle standard-cell power / full load    15%               6.24%
two of eight / full load                40%               31.89%
two of eight, register files flat       bound, not        61.64%
                                        judged
======================================= ================= =====================

Verification plan
-----------------

Protocol models. Two Murphi models run under ``make model``, outside CI, each
in under five minutes. They check ownership, data values, ordering and
deadlock. Findings and the choices their writer had to make go into this plan
and the interface specification, and each counterexample becomes a testbench
case.

========================= ============================================== ==========================================
model                     scope                                          left out
========================= ============================================== ==========================================
message model             two clusters, two addresses, one L2,           data width and byte strobes, the top's
                          timestamps bounded to reach rollover and       arbitration, ring, BIST, clock gating
                          serial-number wrap, where an unexpected
                          message in a state is an error
pipeline model            one partition cycle by cycle with tags, busy   data values beyond a version number per
                          bits, ORT, WCB, fill buffer and fence, with    line, the ring, BIST, the top
                          only the stalls and bypasses stated here
========================= ============================================== ==========================================

The table gives the planned scope. Each model's final size and what it was cut
down to are recorded here once the models run.

Reference model. A Python model of the partition and the top, written from
this plan and the interface specification, predicts every response. The
testbench checks each response against it.

Testbench. The testbench is written from the specification by an engineer who
did not write the RTL. It drives eight cluster models and two L2 slice models
that keep their own 32-bit timestamps and follow "Ongaret-CCU interface",
section Required L2 behaviour. The slice models reset their link ends with
``rst_core_n`` and keep their lines and timestamps. A watchdog ends a run that
stops making progress.

============= ==========================================================================
run           content
============= ==========================================================================
workload      hit phase, store phase and a full-load window for power, printing
              ``FIGURE hit_load_pct`` and ``FIGURE store_accept_pct``
two_active    two of eight clusters active, activity for power
idle          no traffic, timer advances only, activity for power, ring accesses
              to idle, gated partitions
litmus        release and acquire message-passing tests
rollover      ``pts`` rollover, timestamps starting near 0xFFFF_F000
core_reset    core reset alone in mid-traffic, access in the first cycle after it
ring_reset    ring reset alone during ring accesses, core traffic continues
bist          BIST of all 72 macros over the ring
random        random traffic of all request types, two seeds
collide       the collisions of "Ongaret-CCU interface", section Collisions
models        the counterexamples of the protocol models, then WRITE beats meeting
              GETs, held STOREs and STOREs with no strobe
============= ==========================================================================

``hit_load_pct`` is the slowest cluster's accepted loads per cycle in the hit
phase, in percent. ``store_accept_pct`` is the slowest storing cluster's
accepted stores per cycle while clusters 0 to 3 stream 8-byte stores over whole
lines and clusters 4 to 7 issue hits.

Checks of the testbench, active in every run:

* every load's data against the reference model, and every fence's op, id and
  zero data, after the loads before it;
* hit latency within the bound of "Ongaret-CCU interface", section LOAD (a load
  for which the partition sent no L2 request is a hit);
* the ACQUIRE response within its bound of section ACQUIRE of that document,
  which stands in at the ports for the 70-cycle sweep bound;
* no RELEASE completes, and no request passes it, before every earlier write
  is acknowledged;
* ``cl_req_ready`` low for ``k - 1`` cycles after a store that touches ``k`` words;
* per partition and slice, L2 request timestamps never go backwards, no request
  table entry is reused before its reply, and WRITE beats keep the ``last`` and
  half rules (one WACK per WRITE, after its last beat, from the slice models),
  and the next beat of a partition on a link after the first beat of a WRITE
  is that WRITE's second beat;
* ``cl_req_ready`` low from the fourth cycle after a held STORE is taken until
  the LOAD that it waits for has its reply;
* no port takes a transfer while the logic behind it is in reset, and
  ``cl_req_ready`` stays low until both TIME replies have arrived;
* every directed case that a cluster marks occurs at the ports;
* a watchdog.

Some runs add checks of their own. In the idle window no macro is enabled, and
the bank and buffer clock pins see at most a few edges for each timer advance
(the tag macros sit on the ungated branch). In bist every partition gets a
stuck read bit in one bank, one tag way and the buffer memory, and
``BIST_FAIL`` must name exactly those memories, both idle and when BIST starts
during traffic. Each partition then runs BIST twice more, the first ending while
an ACQUIRE response that its cluster holds back still waits, and the second
started while its cluster streams loads. Last, partition 0 starts BIST while
idle and its cluster presents loads, and once ``cl_req_ready`` rises after the
test it must stay high for 80 cycles. The loads all go to slow lines and miss,
and their replies take 300 cycles, so a fall there would be the clearing sweep.
In models the loads marked as prompt must be taken in the first cycle that they
are presented. In workload all eight clusters stream
whole lines to one slice, and each partition must get 32 +/- 2 of every 256
beats of a busy link. In
ring_reset the host holds each response for three ring cycles and checks that
it stays unchanged.

The RTL adds its own assertions, among them that the fill buffer never
overflows, that only one writer uses a tag port in a cycle, and the pipeline
rules of section `Rules settled by the protocol models`_.

Flow checks. A floorplan check script holds the placed design and the flow's
settings to this plan (utilization, keep-outs and bank spacing, taps, pin
sides, macro orientation, scan chains and routing layers). The sign-off
check ``ir`` measures the drop at both levels. The power script
computes full, partial and idle power and both ratios from the activity of the
workload, two_active and idle runs.

Mutants run in CI once the testbench passes, and a surviving mutant gets a
better test. Coverage is collected from RTL freeze on. The RTL froze at commit
5c79b1a, after the changes of the third review. From there on it changes only
for a failing test, a sign-off report or a review finding, named in the commit
that makes the change. On the netlist we run
BIST over the ring, a short four-state simulation in which no control output is
unknown after reset, the core reset run with every flop and memory starting at
all ones, and a scan shift simulation through every chain.

Known weaknesses of the testbench:

* a load counts as a hit when its partition sent no L2 request for it, and the
  latency check leaves out loads within 32 cycles of their line's last fill
  beat, where the interface does not promise a hit;
* a STORE counts as held only once an L2 fetch of its line is seen that only a
  LOAD taken before the STORE can have sent, and the ready is judged up to the
  first reply beat of that fetch at the slice port, which comes before the
  LOAD returns its data;
* the ring abort case of the ``models`` run is timed to the ring's present
  latency (about 20 + 10k ns to the partition at ring place k); if that timing
  changes, the case stops landing a reset during an access without failing;
* leases clipped at the end of the 16-bit window are reached only by a few
  directed cases, and miss bandwidth with both links saturated (the sizing
  rule ``R <= 8 x ORT_ENTRIES``) is not measured;
* of the runs, only litmus, workload, ring_reset and core_reset have been run
  in the four-state simulator; the others run in Verilator.
