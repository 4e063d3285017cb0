Ongaret-CCU protocol models
===========================

We check the coherence protocol with two Murphi models before its RTL is
written. The message model runs two partitions against one L2 and follows every
message of the protocol. The pipeline model runs one partition cycle by cycle,
with its tags, busy bits, request table (ORT), write-combining buffer (WCB),
fill buffer and fence. Both are checked with rumur under ``make model``, which
is not part of CI. The models, the switches that bring back earlier rules and
the make include are ``model/murphi/ccu_messages.m``,
``model/murphi/ccu_pipeline.m`` and ``mk/model.mk``.

The protocol itself is the one in "Ongaret-CCU interface", sections Cluster
operations, Timestamps, Required L2 behaviour and Collisions, which follows
"Tardis: Time Traveling Coherence Algorithm for Distributed Shared Memory",
section III, adapted to write-through caches under release consistency.

Running the models
------------------

``make model`` needs the Debian package ``rumur`` and a C compiler. For each
run it generates the verifier with rumur, compiles it with ``-O2 -mcx16`` and
runs it with four threads under a 300 s limit. A run passes only when the
verifier reports no error. An error, a deadlock, a time-out or a missing tool
fails the target. Outputs and logs go to ``build/model/``.

``make model-holes`` rebuilds each earlier rule listed under Findings and
passes only when the model still finds its counterexample, so every trace below
can be printed again from its log in ``build/model/``.

What is checked
---------------

The models check four properties.

Ownership
  At most one valid way holds a line, at most one ORT entry serves a line or a
  way, and a valid tag names the line that its bank way holds. These are
  invariants of the pipeline model. The message model keeps one tag per line,
  so it checks ownership through the data property.

Data
  Every value carries ghost fields, its version number and what its writer had
  released. A load must return a version no older than any write that release
  consistency orders before it: its own acknowledged stores, values it has read
  before, and, after an ACQUIRE, everything that the writers of the values it
  acquired had released. This includes the message-passing case (data, RELEASE,
  flag in one cluster, flag, ACQUIRE, data in the other) and the chained case
  through a third cluster.

Order
  A load never returns its own younger store, nor a store that another cluster
  made after acquiring something released after the load.

Deadlock
  Every request completes. Every step of the message model either does work
  or moves a timestamp forward inside the bounded window, so rumur's
  ``stuck`` check reports any state that can no longer move short of the end. The pipeline model clocks every cycle and bounds its timer events, so a
  state in which no input changes anything is a deadlock (rumur's
  ``stuttering`` check). A finished run keeps toggling one flag so that it is
  not reported.

An unexpected message is an error in both models: a FILL or GRANT without a
sent request, a GRANT for a GET, a WACK for a free entry, and a TIME outside the
start-up after a core reset.

Message model
-------------

Two partitions, two lines and one L2 with two links. Line 0 is the data X and
line 1 the flag F, and each line has its own link, so replies to one partition
can pass each other across the lines while each link keeps its order. Each
partition has two ORT entries (one per line), two WCB entries and two load
slots, and each link queue holds two messages.

Timestamps are 5-bit serial numbers (live values within 15 of each other) and
tag offsets 2 bits, so a rollover sweep follows every four timer steps. Since
every comparison is a serial difference, the model shifts all timestamps after
each step so that the oldest live one reads 30. States that differ by a
constant are then stored once, and any two live values that are more than one
apart lie on both sides of the wrap. The L2 lease is one.

Each cluster runs one of ten short programs, chosen at the start:

==== =========================== ===================================
no.  operations                  purpose
==== =========================== ===================================
0    STORE X, RELEASE, STORE F   message-passing writer (DR-4)
1    LOAD F, ACQUIRE, LOAD X     message-passing reader (DR-5)
2    LOAD X, STORE X, LOAD X     store with a fill in flight (DR-1)
3    STORE X, LOAD X, STORE X    second review, case 5
4    LOAD X, RELEASE, STORE F    second review, case 1, and chain relay
5    LOAD F, ACQUIRE, STORE X    second review, case 1
6    LOAD X, LOAD X, STORE F     two loads to one line
7    STORE X                     chain writer
8    STORE F, ACQUIRE, LOAD X    store, acquire, load
9    LOAD X, LOAD F, ACQUIRE,    chain reader
     LOAD X
==== =========================== ===================================

The main run pairs every two of programs 0 to 6 and 8. The reset run pairs the writer with
programs 1 to 3 and allows one core reset at any time, after which both
partitions clear their tags, send SYNC on both links and restart from the
younger TIME. The chain run has three clusters running programs 7, 4 and 9.

Pipeline model
--------------

One partition with one set of two ways and three lines, two ORT entries, two
WCB entries, two load slots and a four-beat fill buffer. Line 0 starts cached
in way 0. The cluster issues four requests in any order and mix, one per cycle
while ``cl_req_ready`` is high. Requests taken while a STORE is held in front of
the lookup stage queue behind it, up to three of them. Every cycle also chooses
whether L2 answers a request, whether a response beat arrives and whether a
timer event happens (a lease expires, one rollover, or an entry reaches
``DRAIN_LIMIT``).

A cycle is ordered as in the hardware: the bank read of last cycle's hit, the
fill beat into the banks or the buffer, one write on the tag port (sweep, then
an allocation's valid clear, then a completion), the lookup of the request
accepted last cycle against tags, busy bits, ORT and WCB as they stood at the
start of the cycle, the fences, one request on the L2 link, and last the
registered ``cl_req_ready``. A lease is a live bit, cleared by the timer or by
a WACK for its line. Only this partition writes L2, since the message model
covers other writers.

Results
-------

rumur 2025.02.02, four threads, all runs with the specified rules.

=================== ========= ====== ======= ========
run                 states    time   memory  result
=================== ========= ====== ======= ========
ccu_messages        2,188,814 103 s  350 MB  no error
ccu_messages_reset  1,894,204 71 s   309 MB  no error
ccu_messages_chain  2,018,984 111 s  494 MB  no error
ccu_pipeline        1,144,757 37 s   72 MB   no error
=================== ========= ====== ======= ========

Compiling each message-model verifier takes about 90 s, so ``make model``
takes about 8.5 minutes in all. Every earlier rule of the Findings finds its
counterexample in under a minute.

Findings
--------

Each finding below was a counterexample, either against the interface
specification as first written or against an earlier draft of a model. The
``make model-holes`` name brings the earlier rule back. Each should become a
directed test in the testbench.

Renewal after a rollover (protocol fix, ``ccu_messages_renew_offset``)
  The specification sent a RENEW with ``bts`` plus the kept offset of ``wts``.
  When a rollover moves ``bts`` between the lookup that allocates the RENEW and
  its send, the offset is added to the new base. Trace: clusters A and B both
  load X (``wts`` 30) and then store X. B's write gets ``wts`` 1 and A's write
  ``wts`` 2, across the wrap. B's WACK sets its ``pts`` to 1, B loads X again
  and finds it expired, and before the RENEW leaves, the timer moves ``pts``
  to 2, which rolls ``bts`` over to 2. The RENEW carries ``wts`` 2 + 0 = 2,
  equal to A's write, so L2 answers GRANT and B's load returns the value from
  before its own store. Fix: a rollover turns every RENEW that has not been
  sent into a GET. The fixed rule passes.

Fill during a rollover sweep (protocol fix, ``ccu_messages_rollover_base``)
  The specification cleared every line and then set ``bts = pts``. A LOAD X
  misses and the timer starts a rollover sweep (``bts`` 30, ``pts`` 2). The
  sweep passes X's set, then the FILL arrives with ``rts`` 1 and is stored as
  offset 3 against the old base. The sweep ends and ``bts`` becomes 2, so the
  line now reads as leased to 5. The cluster stores X, the WACK sets ``pts``
  to 4, and the next LOAD X hits the line from before the store. Fix: set
  ``bts = pts`` when the sweep starts, so a completion during the sweep is
  stored against the new base. The fixed rule passes.

RELEASE with an older load (second review, case 1, ``ccu_messages_release_load``)
  With RELEASE waiting only for WACKs, A's LOAD X is waiting to send its GET,
  A's RELEASE completes and its STORE F = 1 is acknowledged. B loads F = 1,
  acquires and stores X = 2, and A's GET then returns 2. The specified rule
  (RELEASE waits for every earlier LOAD, sent or not) passes.

STORE, LOAD, STORE (second review, case 5, ``ccu_messages_store_load``, ``ccu_pipeline_store_load``)
  Without the rule that a STORE waits for an earlier LOAD to its line, the
  second store merges into the buffer entry or reaches L2 before the load's
  fetch, and the load returns it. The specified rule passes in both models.

Core reset restart time (second review, case 4, ``ccu_messages_reset_time``)
  A fixed restart value for ``pts``, ``bts`` and ``max_seen`` after a core
  reset can sit up to half the serial range away from the L2 timestamps, which
  the L2 keeps through the reset, and then every comparison is wrong. The
  variant restarts at the L2's time plus half the range and breaks the window
  invariant. Loading them from the younger TIME of the two slices passes.

Chained release (protocol fix, ``ccu_messages_release_chain``)
  A stores X = 1, which L2 stamps 0 just past the wrap. B loads X = 1 (so
  its ``max_seen`` is 0) while its ``pts`` stays at 30, releases and stores
  F = 1, which L2 stamps 31 from B's ``pts``. C had X = 0 cached with ``rts``
  31, loads F = 1 and acquires, so its ``pts`` becomes 31 and its next LOAD X
  hits X = 0. B saw X = 1 before its RELEASE, so C must see it after acquiring
  B's flag. In Tardis a load moves ``pts`` up to the line's ``wts``, which our
  partition leaves to the ACQUIRE. Fix: once a RELEASE has its WACKs and
  loads, it sets ``pts = max(pts, max_seen)``, so every later store of the
  cluster is stamped after every value that it has read. The fixed rule
  passes.

Two misses to one set (DR-2, ``ccu_pipeline_victim_busy``)
  With a victim choice that ignores busy bits, a second miss in the set picks
  the way that the first miss's fill will write, and two ORT entries own one
  way. The specified rule passes.

Two loads to one line (DR-2, ``ccu_pipeline_second_miss``)
  When the second load allocates its own entry instead of waiting for the
  first, the line gets two entries and then two ways. The specified rule
  passes.

Completion in the lookup cycle (pipeline decision, ``ccu_pipeline_completion_race``)
  A load to line 0 looks up in the cycle in which line 0's ORT entry
  completes. It matches the entry as it stood at the start of the cycle and
  waits for a completion that has already happened. The entry is then reused
  for line 1 and the load returns line 1's data, or it waits for ever. Fix:
  a load that matches an entry completing in the same cycle replays. The
  fixed rule passes.

Stalled STORE against a replaying load (pipeline decision, ``ccu_pipeline_store_replay``)
  STORE X, LOAD X, STORE X in consecutive cycles. The load waits for the
  first store's WACK and must then replay through the lookup stage, while the
  second store waits in that stage for the load. Neither moves. Fix: the
  waiting STORE stays in front of the lookup stage and the replay passes it.
  The fixed rule passes.

Found against model drafts, with no change to the specification's rules but a
rule that it must state:

* A load replayed after its buffer drain looked up while a rollover sweep was
  clearing the set, against a new ``bts`` and old offsets, and hit a stale
  line. Replays must wait while any sweep runs.
* A WACK that frees an entry and moves ``pts`` in the same cycle as a lookup
  of its line: when the lookup sees the free entry but the old ``pts``, it
  hits the copy from before the store. The lookup must see both or neither.
* A rollover that starts while an ACQUIRE waits for its sweep replaces that
  sweep. The rollover clears every line, so it also completes the ACQUIRE.

Decisions the specification must state
--------------------------------------

* A rollover turns every RENEW not yet sent into a GET.
* A rollover sets ``bts = pts`` when its sweep starts. A fill or grant that
  completes during the sweep is stored against the new base, and one ahead of
  the sweep is cleared by it.
* A GRANT for a line that a sweep cleared while the renewal was in flight
  serves its loads from the banks and validates the line, since the busy bit
  kept the way and its data.
* Waiting loads (behind a buffer drain, or with all ways busy or no free ORT
  entry) replay through the lookup stage ahead of new requests, with
  ``cl_req_ready`` low while a replay waits, and never while a sweep runs. A
  miss with no free ORT entry waits like one with all ways busy.
* A load that matches an ORT entry completing in its lookup cycle replays.
* A STORE that must wait is held in front of the lookup stage and lets
  replays pass. A held STORE taken in cycle ``t`` lowers ``cl_req_ready`` from
  cycle ``t+4``, since its hold is known only at the tag compare, and the
  requests taken in the three cycles before that wait behind it in program
  order. The ready stays low while any held STORE waits.
* The WACK's entry free and ``pts`` update are seen together by a lookup.
* The allocation's valid clear is a tag-port write in the cycle after the
  lookup and waits behind a sweep. Lookups in between do not hit the victim's
  old line wrongly, because its bank data is unchanged until the fill.
* A rollover during an ACQUIRE's wait for its sweep completes the ACQUIRE.
* A RELEASE, once its waits are over, sets ``pts = max(pts, max_seen)``
  before it completes (a new row of the Timestamps table).

What the models leave out
-------------------------

The message model keeps one value per line, so partial strobes, byte merging
and the two beats of a FILL or WRITE are not modelled (the ``last`` bit is
taken as given). A WCB entry may drain at any time, which covers
``DRAIN_LIMIT``, a full line and the oldest-entry rule. Only the second
partition's advance timer runs, and only while the live timestamps span at
most five, which stands in for the L2 keeping its window. The programs are
fixed and at most three operations long (four for the chain's reader), the
reset run uses four of them, and the three-cluster run only the chain.

The pipeline model has one set, two ways and three lines, so it cannot reach
the fill-buffer overflow of the second review's case 2, which needs three
fills in flight during hits. That case, the two beats of a half, the 6-cycle
hit latency, ``cl_rsp_ready`` back-pressure and the response-register holes
are left to the testbench. Leases are a single live bit, so the model does not
compare timestamps, and no other cluster writes. Its link sends the lower of two
due WCB entries first, while the RTL takes due entries in turn. With two entries
the two orders differ only between lines, and the older entry of one line has
always been sent before a younger one exists, so the model's checks do not
depend on it. The L2 link's fields are taken whole at the send, so the model has
nothing to say about fields held while ``valid`` waits for ``ready``.

In the pipeline model every request taken behind a held STORE waits for it,
while the RTL lets a load of another line go on. A STORE is held only after an
earlier load of its line or after two STOREs that fill the buffer, so with four
requests at most two are taken behind it and the third place of the queue is
not reached.

Neither model covers the ring, BIST, the ring reset or the spine.
