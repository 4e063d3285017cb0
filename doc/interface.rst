Ongaret-CCU interface
=====================

This page says what a cluster, an L2 slice and the host see at the ports of
``ccu_part`` and ``ccu_top``, and what the ring registers do. It is written to be
verified from: every rule that the testbench checks is stated here once, and
where two requests can meet on one address or resource, the outcome is given, or
the order is stated to be free.

Terms
-----

A *line* is 64 bytes, aligned. Its *half* ``h`` is bytes ``32h`` to ``32h+31``.
Byte addresses are 40 bits, so a line address is ``addr[39:6]``, the set is
``addr[11:6]`` and the tag ``addr[39:12]``.

Cycles count rising edges of ``clk_core``. A transfer happens in the cycle in
which both ``valid`` and ``ready`` are high (or ``valid`` alone, on a port
without ``ready``); that cycle is cycle 0 of the request.

Timestamps are 32-bit serial numbers. ``a`` is older than ``b`` when the signed
32-bit value of ``a - b`` is negative, and ``max(a, b)`` is the younger of the
two. L2 keeps every live timestamp within 2^31 of every other, by the two rules
of section Required L2 behaviour.

Partition ports
---------------

Every partition port is synchronous to ``clk_core`` except the ring, which is
synchronous to ``clk_ring``.

Cluster request
~~~~~~~~~~~~~~~

=================== === ========================================================
port                dir meaning
=================== === ========================================================
cl_req_valid        in  request present
cl_req_ready        out request taken (driven by a register)
cl_req_op[1:0]      in  0 LOAD, 1 STORE, 2 RELEASE, 3 ACQUIRE
cl_req_id[4:0]      in  tag returned with the response
cl_req_addr[39:0]   in  byte address; LOAD and STORE use ``addr[39:5]``
cl_req_wdata[255:0] in  STORE data; byte ``i`` of the half is ``wdata[8i+7:8i]``
cl_req_wstrb[31:0]  in  STORE byte enables, one per byte of the half
=================== === ========================================================

``cl_req_ready`` is low during start-up, a sweep and BIST, while a fence waits,
while a held STORE waits from the fourth cycle after it was taken (section
STORE), in the ``k - 1`` cycles after a STORE of ``k`` words, while a fill beat
waits for its banks or a waiting load is replayed, and when the response queue
or the store queue has no room. A full request table does not lower it: a miss
that finds no free entry waits inside the partition like one whose set has
four busy ways, and replays when an entry frees.

Cluster response
~~~~~~~~~~~~~~~~

================== === ============================================
port               dir meaning
================== === ============================================
cl_rsp_valid       out response present (driven by a register)
cl_rsp_ready       in  response taken
cl_rsp_op[1:0]     out 0 LOAD data, 2 RELEASE done, 3 ACQUIRE done
cl_rsp_id[4:0]     out the request's ``id``
cl_rsp_data[255:0] out LOAD: the 32 bytes of the half; fences: zero
================== === ============================================

Every field stays stable from the first cycle of ``cl_rsp_valid`` to the
transfer. STORE has no response. A cluster must not reuse an ``id`` while a LOAD
or fence with that ``id`` is outstanding. The cluster must take responses whatever the
state of ``cl_req_ready``. The partition lowers ``cl_req_ready`` when its
response queue fills, so a cluster that waits for it before raising
``cl_rsp_ready`` deadlocks, and BIST cannot start while a response waits.

L2 request
~~~~~~~~~~

================== === =============================================================================
port               dir meaning
================== === =============================================================================
l2_req_valid       out beat present
l2_req_ready       in  beat taken
l2_req_op[1:0]     out 0 GET, 1 RENEW, 2 WRITE, 3 SYNC
l2_req_id[4:0]     out GET and RENEW: request table entry; WRITE: buffer entry (0 to 15)
l2_req_addr[39:6]  out line address; ``addr[6]`` selects the slice link
l2_req_beat        out WRITE: the half that the beat carries
l2_req_last        out last beat of the request (always 1 but on the first beat of a two-beat WRITE)
l2_req_data[255:0] out WRITE data of the half
l2_req_strb[31:0]  out WRITE byte enables of the half
l2_req_ts[31:0]    out the partition's ``pts`` in the cycle before the beat is first presented
l2_req_wts[31:0]   out RENEW: the ``wts`` of the cached copy
================== === =============================================================================

Every field stays stable from the first cycle of ``l2_req_valid`` to the
transfer. The two beats of a WRITE can carry different ``ts`` values, the
second never older than the first.

L2 response
~~~~~~~~~~~

================== === ==================================================================================
port               dir meaning
================== === ==================================================================================
l2_rsp_valid       in  beat present; there is no ready, so every beat is taken
l2_rsp_op[1:0]     in  0 FILL, 1 GRANT, 2 WACK, 3 TIME
l2_rsp_id[4:0]     in  the ``id`` of the request
l2_rsp_beat        in  FILL: the half that the beat carries
l2_rsp_data[255:0] in  FILL data of the half
l2_rsp_wts[31:0]   in  FILL, GRANT: the line's ``wts``; WACK: the write's ``wts``; TIME: the slice's time
l2_rsp_rts[31:0]   in  FILL, GRANT: the end of the lease
================== === ==================================================================================

A partition receives at most one response beat a cycle. The two beats of a
FILL may come in either order, with other beats between them. Fields that an op
does not use are don't-care.

Ring, clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== === ======================================================
port               dir meaning
================== === ======================================================
clk_core           in  core clock, 1.0 GHz
clk_ring           in  ring clock, 100 MHz, asynchronous to ``clk_core``
rst_core_n         in  core reset, active low, asynchronous
rst_ring_n         in  ring reset, active low, asynchronous
scan_en            in  scan shift enable
test_mode          in  test mode: resets come straight from the ports
scan_in[4:0]       in  chains 0 to 3 in ``clk_core``, chain 4 in ``clk_ring``
scan_out[4:0]      out chain outputs
ring_in_valid      in  ring packet present
ring_in_resp       in  0 request, 1 response
ring_in_write      in  1 write, 0 read
ring_in_hop[2:0]   in  hops still to go (requests)
ring_in_addr[7:0]  in  register number
ring_in_data[31:0] in  write data, or read data in a response
ring_in_err        in  response: the access failed
ring_out_*         out the same fields, toward the next node
================== === ======================================================

Group top ports
---------------

The top has the partition's clock, reset and test ports (with ``scan_in[4:0]``
and ``scan_out[4:0]``), eight cluster links ``cl0_*`` to ``cl7_*`` with the
partition's cluster ports, two slice links and the ring host port. Cluster link
``k`` reaches partition ``k`` unchanged.

In the slice link names ``S`` stands for the slice number ``s`` (0 or 1).

.. list-table::
   :header-rows: 1
   :widths: 44 10 46

   * - port
     - dir
     - meaning
   * - ``l2sS_req_valid``, ``l2sS_req_ready``
     - out, in
     - beat handshake
   * - ``l2sS_req_op[1:0]``, ``l2sS_req_id[4:0]``
     - out
     - as the partition's
   * - ``l2sS_req_src[2:0]``
     - out
     - the partition that sent the beat
   * - ``l2sS_req_addr[39:6]``
     - out
     - line address, with ``addr[6]`` equal to ``s``
   * - ``l2sS_req_beat``, ``l2sS_req_last``
     - out
     - as the partition's
   * - ``l2sS_req_data[255:0]``, ``l2sS_req_strb[31:0]``
     - out
     - as the partition's
   * - ``l2sS_req_ts[31:0]``, ``l2sS_req_wts[31:0]``
     - out
     - as the partition's
   * - ``l2sS_rsp_valid``, ``l2sS_rsp_ready``
     - in, out
     - beat handshake, and the top may hold ``ready`` low
   * - ``l2sS_rsp_op[1:0]``, ``l2sS_rsp_id[4:0]``
     - in
     - as the partition's
   * - ``l2sS_rsp_dst[2:0]``
     - in
     - the partition that receives the beat
   * - ``l2sS_rsp_beat``, ``l2sS_rsp_data[255:0]``
     - in
     - as the partition's
   * - ``l2sS_rsp_wts[31:0]``, ``l2sS_rsp_rts[31:0]``
     - in
     - as the partition's
   * - ``ring_req_valid``, ``ring_req_ready``
     - in, out
     - host request handshake (``clk_ring``)
   * - ``ring_req_write``
     - in
     - 1 write, 0 read
   * - ``ring_req_part[2:0]``
     - in
     - partition number
   * - ``ring_req_addr[7:0]``
     - in
     - register number
   * - ``ring_req_wdata[31:0]``
     - in
     - write data
   * - ``ring_rsp_valid``, ``ring_rsp_ready``
     - out, in
     - host response handshake
   * - ``ring_rsp_rdata[31:0]``
     - out
     - read data (zero after a write or an error)
   * - ``ring_rsp_err``
     - out
     - the access failed

The top sends a beat from partition ``p`` on slice link ``addr[6]`` with
``src = p``, and hands a response beat to partition ``dst``. Beats from one
partition to one slice leave in the order in which the partition sent them.
The top takes at most one request beat every two cycles from each partition.
Beats from different partitions leave in an order that the top chooses. When
every partition always has a beat waiting for a link, each gets an eighth of
that link's beats, to within a sixteenth of that share and at least one beat,
over any 256 cycles. Response beats to one partition arrive in the order in
which each link delivered them; the order between the two links is free.

Cluster operations
------------------

LOAD
~~~~

A LOAD returns the 32 bytes of half ``addr[5]`` of line ``addr[39:6]``. It hits
when the line is valid in the partition, its tag matches and ``pts <= rts``. A hit
has ``cl_rsp_valid`` high in cycle 4 after the request when no earlier response
is still queued in the partition, and never later than cycle 6 as long as
``cl_rsp_ready`` has been high, so a check must accept any cycle from 4 to 6.
Other loads return later, in any order against each other and against hits, and
the ``id`` tells them apart.

A LOAD has *returned its data*, in the rules of this page, once the partition has
read the data for its response. The response itself may still wait in the
partition's queue, and responses leave the queue in the order in which they
entered it, so a fence response never overtakes the data of an earlier load.

A LOAD that misses asks L2 for the line (GET), and its victim is an invalid way
without a fill or renewal in flight if there is one. One that finds its line
valid but expired asks for a renewal (RENEW with the copy's ``wts``). Either way
it returns the data that L2 gives, and the line is then cached with the new
lease. While no sweep runs, a LOAD within that lease hits from 32 cycles after
the last beat of the FILL or the GRANT; one that comes earlier may be served
through the request table instead. At the top's ports the 32 cycles count from
the transfer of the beat on the slice link.

STORE
~~~~~

A STORE writes the bytes of ``wstrb`` into half ``addr[5]`` of its line. It is
posted: the cluster gets no response, and the partition has taken it when
``cl_req_ready`` was high. The write-combining buffer merges one 8-byte word a
cycle, lowest word first, so a STORE whose strobes touch ``k`` words (``k`` from
1 to 4, and 1 for no strobe) keeps ``cl_req_ready`` low for the ``k - 1``
cycles after it. A stream of STOREs of one word each is taken at one a cycle.

Each buffer entry holds one line. An entry is written through to L2 as one
WRITE of one or two beats, one per half that has a strobe, the last with
``last`` set, when any of these happens:

* all 64 of its bytes are written;
* a RELEASE is accepted;
* a LOAD to its line is accepted;
* ``DRAIN_LIMIT`` cycles have passed since its first STORE;
* every entry is taken and a STORE to another line arrives (the oldest entry drains).

An entry that meets one of these conditions is due. Due entries start their
write-through one at a time, in turn by entry number from the one after the
entry started last, so no other entry number starts twice while an entry is
due. Each start follows the previous one by eight cycles at most (four word
reads a beat), plus every cycle in which a finished beat cannot leave because
``l2_req_ready`` is low or the port sends a GET or RENEW. The drain limit makes
an entry due ``DRAIN_LIMIT + 2`` cycles after the cycle in which its first word
is merged, so ``DRAIN_LIMIT`` 0 makes every entry due two cycles after it.

When both halves are written through, half 0 goes first, and no other beat of
the partition comes between the two. A STORE to a line whose entry has started
its write-through takes a new entry. If a STORE's entry starts its write-through
before the STORE's last word is merged, the remaining words take a new entry,
which is written through after it. This can happen whenever the entry becomes
due while a STORE of several words merges into it, for example with
``DRAIN_LIMIT`` 0 or 1 to a STORE of three or four words that opens an entry.

L2 answers every WRITE with one WACK, after its last beat. The WACK frees the
entry and sets ``pts = max(pts, wts)`` in the same cycle.

A LOAD to a line with one or more buffer entries, or with a STORE still in the
store queue, waits for the WACK of every such entry and then fetches the line.
No GET or RENEW for a line is sent while an older WRITE to that line has not
been acknowledged.

A STORE to a line with an earlier LOAD that has not returned its data is taken,
but held ahead of the buffer until that LOAD returns, so that the load cannot see
the younger store. A STORE taken in cycle ``t`` that is held lowers
``cl_req_ready`` from cycle ``t + 4``, and it stays low while any held STORE
waits. Up to three requests can be taken behind a held STORE, and they keep
their program order against it. A STORE with no strobe takes its cycle and
changes nothing.

RELEASE
~~~~~~~

A RELEASE completes when every earlier STORE has been acknowledged by its WACK
and every earlier LOAD has returned its data, including loads whose GET or
RENEW has not been sent yet. It then sets ``pts = max(pts, max_seen)``, so that a
write which this cluster has read is ordered before every store after the
release (cluster A writes X, B reads the new X and releases, C acquires B's flag
and must not hit its old copy of X). Its response is op 2 with its ``id``, sent
after that advance. No request after it is taken until it completes.

ACQUIRE
~~~~~~~

An ACQUIRE waits until every earlier LOAD has returned its data. It then sets
``pts = max(pts, max_seen)``, reads every set with all four ways, one set a cycle
from set 0 upward, and clears each valid line whose ``rts`` is older than the new ``pts``. The last line is cleared
no later than 70 cycles after ``pts`` is advanced. Its response is op 3 with its
``id``, sent after the sweep. While ``cl_rsp_ready`` is high, the response is valid no
later than 76 cycles after the later of the ACQUIRE and the response to the last
earlier LOAD, unless a rollover sweep is running when ``pts`` is advanced, which
adds up to 66 cycles. No request after it is taken until it completes.

A rollover (section Timestamps) that comes due after the ACQUIRE's advance and
before its sweep starts clears every line in place of that sweep and completes
the ACQUIRE. A rollover sweep that started earlier, while the ACQUIRE still
waited for its loads or while ``pts`` was advanced, does not count, and the
ACQUIRE still sweeps after it. A rollover that comes due during the ACQUIRE's
sweep runs after it, and the ACQUIRE may respond before that sweep ends.

Timestamps
----------

The partition keeps ``pts`` (the cluster's timestamp), ``bts`` (the base of the
16-bit offsets in the tag store) and ``max_seen`` (the youngest ``wts`` that it has
received). They change only as follows:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - event
     - effect
   * - WACK
     - ``pts = max(pts, wts)``, ``max_seen = max(max_seen, wts)``
   * - FILL, GRANT
     - ``max_seen = max(max_seen, wts)``
   * - RELEASE, ACQUIRE after waits
     - ``pts = max(pts, max_seen)``, in the cycle after the waits end
   * - every ``ADVANCE_PERIOD`` cycles (the advance)
     - ``pts = pts + 1``, counted on the ungated clock, 0 stops it
   * - two or three of these in one cycle
     - one update, ``pts = max(pts + a, wts, max_seen)``, where ``a`` is 1 with an
       advance and 0 without, and ``wts`` and ``max_seen`` count only with a WACK
       and a fence respectively
   * - any change of ``pts``
     - ``max_seen = max(max_seen, pts)``
   * - ``pts - bts`` would pass 0xFFFF
     - ``bts = pts`` once no lookup is in flight, then a rollover sweep clears every line
   * - end of core reset
     - ``pts = bts = max_seen`` = the younger TIME of the two slices
   * - TIME after start-up
     - none

``max_seen`` takes a received ``wts`` two cycles after the beat arrives, which is
before the load that the beat serves returns its data. The ring registers PTS,
BTS and MAX_SEEN may lag the partition's own values by two cycles.

The tag store keeps ``wts - bts`` and ``rts - bts`` in 16 bits. A timestamp
beyond ``bts + 0xFFFF`` is kept as 0xFFFF and one older than ``bts`` as 0. A line
whose ``rts`` is older than ``pts`` or ``bts`` when its fill or grant completes
serves its waiting loads and is left invalid. Its way stays reserved until every
load that joined the request has read it, so those loads get the data that L2
gave and no second GET is sent. A RENEW sends ``bts`` plus the kept offset as
``wts``, so a copy whose ``wts`` was clipped gets its data again.

A lookup compares the lease against ``pts`` as it stood in the cycle in which
its request was taken or its replay was injected. A WACK that arrives in that
cycle is seen only by later requests, and a load of the WACK's own line taken in
that cycle still finds the buffer entry and waits for it. When an advance or a
WACK takes ``pts - bts`` past 0xFFFF (cycle ``t`` is the first with the new
``pts``), the rollover goes as follows:

* every request taken from cycle ``t`` on finds its line expired, so it renews
  or misses instead of hitting;
* no replay is injected from cycle ``t + 2`` and ``cl_req_ready`` is low from
  cycle ``t + 2`` until the rollover sweep ends, and a request taken or a replay
  injected in ``t`` or ``t + 1`` is served as above;
* ``bts`` moves once no lookup is in flight and the tag port is idle, and the
  sweep starts in that cycle;
* a RENEW that has not reached the L2 port's output register by then is sent as
  a GET, and one already there stays a RENEW with its ``wts`` formed from the
  old base;
* a FILL or GRANT whose offsets were taken against the old base serves its
  loads and leaves its line invalid.

No request is taken while a sweep runs.

Required L2 behaviour
---------------------

These rules hold for the L2 slices, and the testbench's slice models follow
them. ``LEASE`` is the slice's own choice of lease length (at least 1). *L2
time* ``T`` is the youngest timestamp that the slices of the group have issued.

======= ==============================================================================================================
request slice action
======= ==============================================================================================================
GET     ``rts_l2 = max(rts_l2, wts_l2 + LEASE, ts + LEASE)``; FILL both halves with ``wts_l2`` and ``rts_l2``
RENEW   as GET, but when ``wts`` equals ``wts_l2``: GRANT with ``rts_l2`` and no data
WRITE   after the last beat: ``wts_l2 = max(ts, rts_l2 + 1)`` with the last beat's ``ts``, ``rts_l2 = wts_l2``, bytes merged; WACK with ``wts_l2``
SYNC    TIME with the youngest timestamp that the slice has issued, or its own starting value before it has issued any
======= ==============================================================================================================

A slice keeps its lines and timestamps through a core reset of the group, but
its link end is in the group's core reset domain: a core reset discards every
request, response and partial WRITE on the link. A WRITE whose last beat the
slice took before its link end was reset takes effect, and its WACK is lost.

The timestamp window. Both sides order timestamps by the sign of their 32-bit
difference, which is right only for two values less than 2^31 apart. Two rules
keep every pair that can meet in a compare inside that window, each allowing a
lag of 2^30 behind ``T``:

* No stored ``wts_l2`` or ``rts_l2`` may age more than 2^30 behind ``T``. Before
  a GET, RENEW or WRITE uses a line's timestamps, the slice raises each of them
  to at least ``T - 2^30``, so that a line that nobody writes moves along with L2
  time. ``T`` here already counts the request itself: ``ts + LEASE`` for a GET or
  RENEW and ``ts`` for a WRITE, where that is younger. Every timestamp that the
  slice then returns lies within 2^30 behind its time, and the bench's slice
  models assert exactly that. Raising them is safe: a younger ``wts_l2`` only makes a RENEW return the
  data again, and a younger ``rts_l2`` only moves the next WRITE's ``wts`` up.
* ``T`` must never run more than 2^30 ahead of the ``pts`` of any partition.

For example, take a line written once, at 0x0000_0F00, and read when ``T`` has
reached 0x8000_1000 by a partition whose ``pts`` is 0x8000_1101. Without the first
rule its FILL carries ``wts`` 0x0000_0F00, and 0x0000_0F00 - 0x8000_1101 =
0x7FFF_FDFF is positive, so the partition takes that ``wts`` for a younger one.
Its ``max_seen``, and at its next RELEASE its ``pts``, fall back to 0x0000_0F00.
A flag that it then writes can carry a ``wts`` that a reader with ``pts`` near
0x8000_1000 takes for an old one, and the reader's ACQUIRE keeps its stale copy
of the data.

The second rule bounds how fast L2 time may move. The slices see a partition's
``pts`` only in its requests, and the ``pts`` of a partition that neither writes
nor fences moves only by its advance, one every ``ADVANCE_PERIOD`` cycles. Over
any ``n`` cycles L2 time may therefore move by at most 2^30 + ``n /
ADVANCE_PERIOD``, taking the largest ``ADVANCE_PERIOD`` in use, and by at most
2^30 in all while a partition has ``ADVANCE_PERIOD`` 0. The partition sends no
SYNC after its start-up and cannot catch up by itself. For example, two
partitions that write one line in turn with ``LEASE`` 1024 move L2 time by about
5 a cycle, which breaks the rule for an idle partition at the default period
after about 0.2 s.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two misses to one set
     - Each takes a different way. A way with a fill or renewal in flight is never
       chosen, and when all four are busy the miss waits for one.
   * - two LOADs to one line, the first's GET or RENEW in flight
     - The second joins the first's request and returns the same data, with no
       second GET, also when the line's new lease has expired by the time it
       arrives.
   * - two LOADs to one line, the first waiting for a way or a request table
       entry
     - Order free, so the later LOAD may return an older version. A LOAD taken
       after another LOAD of its line has returned its data never returns
       older data.
   * - STORE to a line whose fill or renewal is in flight
     - The STORE is held until that LOAD returns (section STORE).
   * - LOAD to a line with a buffer entry
     - The entry drains, and the LOAD returns data fetched after its WACK, so it
       sees the store.
   * - LOAD to a line with two buffer entries
     - Both drain, the older first, and the LOAD fetches the line after both
       WACKs.
   * - two STOREs to one line whose entry has not started its write-through
     - Both merge into that entry in the order taken, so the later STORE's bytes
       win. Words of the later STORE that come after the entry has started take
       a new entry.
   * - STORE, LOAD, STORE to one line
     - The LOAD returns the first store's bytes, and the second STORE is held.
   * - fill beats and hits on one bank pair
     - Hits keep their latency, and the fill waits in a four-beat buffer.
   * - fill beats and replays on one bank pair
     - No replay is injected while a beat waits, and replays already in flight
       delay the beat like hits. The buffer never holds more than three beats.
   * - beats for one partition from both links
     - Never in one cycle (the top alternates).
   * - a miss with no free request table entry
     - The miss waits inside the partition and replays when an entry frees.
       ``cl_req_ready`` stays high.
   * - sweep and a fill completion on one set
     - The sweep wins the tag write. The fill validates afterwards, unless its
       ``rts`` is older than the new ``pts``.
   * - lookup and rollover
     - As in section Timestamps. No lookup runs while ``bts`` moves or the sweep
       runs.
   * - RELEASE with loads outstanding
     - Completes after they return.
   * - ACQUIRE with loads outstanding
     - Advances ``pts`` after they return.
   * - ACQUIRE and rollover
     - As in section ACQUIRE.
   * - register write while the timer or a drain limit counts
     - A new ``ADVANCE_PERIOD`` applies from the next cycle, and a timer that has
       already reached it advances ``pts`` at once. A new ``DRAIN_LIMIT`` makes
       every entry that is already as old as the limit due.
   * - BIST start with requests outstanding
     - As in section Ring and registers.
   * - write of 1 to CTRL while BIST runs
     - Answered, with no effect.
   * - LOAD and STORE from different clusters, one line
     - Order free. Each load returns some value that L2 held within its lease.

Resets
------

Each domain can be reset alone. Each reset port passes through two flops of its
own clock and the port handshakes are registered, so a port may still take a
transfer in the first three cycles after its reset port falls. Every reset must
be held low for at least four cycles of its own clock, so that every
synchronizer of its domain in the group and in the slices' link ends sees it. A
shorter pulse may reach some of them and not others. At power-up every flop is
unknown, and the outputs of a domain are defined only once its reset has been
low for those four cycles. From then until
the logic has finished its start-up, the rules below hold.

While ``rst_core_n`` is low, ``cl_req_ready``, ``cl_rsp_valid`` and
``l2_req_valid`` are low, response beats are ignored, and ring accesses to the
partition complete with ``err`` set. After ``rst_core_n`` rises, the partition
clears every tag (the tag memories keep their contents through a reset), sends
SYNC on both slice links (slice 0 first, ``id`` 0), sets its timestamps from the
TIME replies, and then raises ``cl_req_ready``. Until then it sends nothing but
the two SYNCs and ignores every response beat but TIME. Everything that
was in flight is lost: loads, fences and stores not yet acknowledged.

While ``rst_ring_n`` is low, the ring and the host port are idle
(``ring_req_ready`` and ``ring_rsp_valid`` low) and the core keeps working. A ring
access in flight when either reset arrives gets no response (ring reset) or an
``err`` response (core reset). An access is in flight from its node taking it
until the core side has served it. Seen from the host port, an access taken at
least four ring cycles after ``rst_core_n`` falls and answered before it rises
gets ``err``. A write in flight at a ring reset may or may not take effect. An
access answered with ``err`` leaves no effect that outlasts the core reset.
After a core reset the core side performs no access until it has
seen the ring side's request low once, so an access that was raised before or
during the reset is answered with ``err`` and has no effect, even when the ring
side missed a short reset.

Between ``rst_core_n`` rising and ``cl_req_ready`` rising, a ring access that
reaches the node in the first three ring cycles may still get ``err``, and
later ones are served normally. PTS, BTS and MAX_SEEN then read zero until the
TIME replies have arrived.

Ring and registers
------------------

The ring runs in ``clk_ring`` through master, p0, p1, p2, p3, p7, p6, p5, p4 and
back to the master, one register per node. The master takes one host request at
a time, sends it with ``hop`` set to the partition's place on the ring, and
returns the response to the host:

=================== == == == == == == == ==
``ring_req_part``   0  1  2  3  4  5  6  7
place (``hop``)     0  1  2  3  7  6  5  4
=================== == == == == == == == ==

A node takes a request whose ``hop`` is 0, passes any other request on with
``hop`` less one, passes responses unchanged, and sends its own response once
the access is done. An access to an unlisted register, a read of a write-only
register and a write to a read-only one complete with ``err`` set and have no
effect.

The ring master has no registers of its own, so the host reaches only the
partitions' registers. Registers cross into ``clk_core`` with a request and
acknowledge handshake. They live in the core domain, so ``rst_core_n`` returns
them to their reset values and ``rst_ring_n`` leaves them as they are.

Register map
~~~~~~~~~~~~

Each partition has the same nine 32-bit registers, and register numbers 0x09
to 0xFF are unlisted. In a register with a field table, the bits that the table
does not name read as zero and are ignored on a write.

====== ================ ====== ============= ==================================================
number name             access reset         contents
====== ================ ====== ============= ==================================================
0x00   ID               RO     0x0CC0_0001   block and version, the same in every partition
0x01   CTRL             WO     none          BIST start
0x02   STATUS           RO     0x0000_0070   BIST, sweep and idle flags
0x03   BIST_FAIL        RO     0x0000_0000   failing memories of the last BIST
0x04   ADVANCE_PERIOD   RW     0x0000_0400   cycles between ``pts`` advances
0x05   DRAIN_LIMIT      RW     0x0000_0040   cycles a buffer entry may wait before it drains
0x06   PTS              RO     0x0000_0000   ``pts``
0x07   BTS              RO     0x0000_0000   ``bts``
0x08   MAX_SEEN         RO     0x0000_0000   ``max_seen``
====== ================ ====== ============= ==================================================

The reset values are those read once the partition has started after a core
reset and is idle, except PTS, BTS and MAX_SEEN, which read zero until the TIME
replies of the start-up have arrived and then hold the younger TIME. During the
start-up STATUS reads 0x0000_0060, with bit 3 set while the tag sweep runs. No
read has a side effect.

CTRL (0x01, write-only):

===== ============ ==============================================================
bits  field        effect of a write
===== ============ ==============================================================
0     BIST_START   1 starts BIST, unless it is running already; 0 does nothing
===== ============ ==============================================================

STATUS (0x02, read-only):

===== ================ ===== ===================================================================
bit   field            reset meaning
===== ================ ===== ===================================================================
0     BIST_RUNNING     0     set by a BIST start, cleared when the March test ends
1     BIST_DONE        0     set when the March test ends, cleared by the next BIST start
2     BIST_FAILED      0     a memory has read back a wrong word since the last BIST start (OR of BIST_FAIL)
3     SWEEP_RUNNING    0     a tag sweep runs (start-up, ACQUIRE, rollover or after BIST)
4     TAKING_REQUESTS  1     ``cl_req_ready``
5     BUFFER_EMPTY     1     the store queue and every write buffer entry are empty
6     TABLE_EMPTY      1     no request table entry is in use
===== ================ ===== ===================================================================

BIST_FAIL (0x03, read-only). A bit is set when its memory reads back a wrong
word, and every bit is cleared by the next BIST start:

===== =========================================
bits  memory
===== =========================================
3:0   data bank 0 to 3 (256x128), bit ``b`` for bank ``b``
7:4   tag way 0 to 3 (64x64), bit ``4 + w`` for way ``w``
8     write buffer data (128x64)
===== =========================================

ADVANCE_PERIOD (0x04, read-write):

===== ======= ======= ===========================================================================
bits  field   reset   meaning
===== ======= ======= ===========================================================================
15:0  PERIOD  0x0400  ``pts`` advances by one every PERIOD cycles of ``clk_core`` once the start-up
                      has ended; 0 stops the advance
===== ======= ======= ===========================================================================

DRAIN_LIMIT (0x05, read-write):

===== ======= ======= ===========================================================================
bits  field   reset   meaning
===== ======= ======= ===========================================================================
7:0   LIMIT   0x40    the drain limit of section STORE, in cycles
===== ======= ======= ===========================================================================

PTS, BTS and MAX_SEEN (0x06 to 0x08, read-only) hold the 32-bit timestamps of
section Timestamps.

BIST
~~~~

A write of 1 to CTRL is answered at once. STATUS bit 0 is set from then on,
``cl_req_ready`` falls, loads already taken complete and buffer entries drain
by their usual rules, and BIST starts once the partition has no buffer entry,
request table entry, waiting load or waiting response. A fence or a sweep that
is still running then goes on beside the test and completes as usual. Its tag
reads and writes are lost to the test, which does no harm, because the test
ends by clearing every tag and no request is taken before that. A write of 1 to
CTRL while BIST runs is answered and has no effect.

The test runs March C- (10 operations a word) with solid backgrounds over every
word, first of the four banks together, then of the four tag memories together,
then of the buffer memory, about 4,500 core cycles in all. It then clears
STATUS bit 0, sets BIST done, with BIST failed and BIST_FAIL naming any memory
that read back a wrong word, and clears every tag with a sweep, since the test
overwrites them. ``cl_req_ready`` stays low until that sweep ends.
