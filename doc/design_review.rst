Ongaret-CCU design review
=========================

The plan was reviewed before any design work by readers who had only the
requirements and the plan. The first review worked through ordinary operation,
then limits, errors and mode changes, and then the budgets (DR-1 to DR-14). The
second review worked six protocol cases through the plan by hand, with nothing
run (R2-1 to R2-6). Every case below held for the plan as it then stood, and
the plan and the interface specification have been corrected for all of them
except DR-14. The third review read the protocol changes that followed the
models (section Changes after the reviews) against the requirements, the plan
and the interface specification, without the RTL (R3-1 to R3-14). Its cases
were then checked against the RTL. Most were already handled there and only
missing from the documents, two needed an RTL change, and one is a rule for the
L2 slices. The review marked R3-1, R3-2, R3-4 and R3-5 as high, given here as
serious.

The test names are the testbench runs and the checks of "Ongaret-CCU plan",
section Verification plan. The budget pass also recomputed the timing budgets,
and its result is given in "Ongaret-CCU plan", section Timing budgets. Rows
LR-5, LR-6 and CR-1 to CR-3 come from a review of the hand-off of release 1.0 and
of the clock structure that replaced its tree. No earlier review
looked at the routing of the tag band, clock skew across corners, utilization
after clock tree synthesis and repair, or the Murphi models themselves.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - test or run
   * - DR-1
     - serious
     - A LOAD misses line A. While its fill is in flight a STORE to A enters
       the WCB. The fill validates A with the old data, the WACK frees the
       entry, and a later LOAD hits the stale copy because ``pts`` is still
       inside its lease.
     - Every WACK raises ``pts`` to the write's ``wts`` in the cycle that frees
       the entry, so the copy has expired. A LOAD behind a WCB entry waits for
       its WACK, and since R2-5 the STORE also waits for the LOAD.
     - collide (store to a line with its fill in flight, then a load),
       pipeline model and message model
   * - DR-2
     - serious
     - Allocation clears the victim's valid bit, so a way with a fill or
       renewal in flight looks free. Two misses to one set pick the same way
       and the second fill overwrites the first. Two misses to one line cache
       it in two ways.
     - A busy bit per set and way. The victim choice skips busy ways, a miss
       waits in the ORT when all four are busy, and a second LOAD to a line
       with an ORT entry waits for that entry.
     - collide (two misses to one set, two to one line, a miss beside a
       renewal in one set), pipeline model
   * - DR-3
     - serious
     - Fill beats won the banks and stalled accepted loads. With beats from
       both links alternating on one bank pair, a load taken in cycle 1
       responded in cycle 8.
     - An accepted load never stalls. Fill beats wait in the fill buffer and a
       registered drop of ``cl_req_ready`` opens free bank cycles (resized by
       R2-2).
     - hit latency assertion in every run, and workload with fills on both links
       during the hit phase
   * - DR-4
     - serious
     - A whole-line write drains and is acknowledged before the RELEASE. The
       RELEASE finds the WCB empty and leaves ``pts`` alone, so the flag store
       gets a timestamp below the data's lease at a reader, which then sees
       the new flag and the old data.
     - Covered by the rule of DR-1, since the WACK has already raised ``pts``.
     - litmus (writes acknowledged before the release, flag read through
       another cluster's ACQUIRE), message model
   * - DR-5
     - serious
     - LOAD F sends a RENEW, and ACQUIRE reads ``max_seen`` before the reply
       arrives. The sweep keeps the stale data line and the cluster later sees
       the new flag with the old data.
     - ACQUIRE waits until every earlier LOAD has its data, then advances
       ``pts``. The sweep bound counts from that advance.
     - litmus (load in flight at the acquire), sweep bound assertion
   * - DR-6
     - serious
     - An idle partition stops its whole clock tree. A ring write that starts
       BIST raises the ring-side request, but the core-side synchronizer gets
       no clock and the access never completes.
     - A small ungated branch holds the ring handshake synchronizer, the reset
       synchronizer, the advance timer and the valid flops of both input
       registers. Each raises the root gate's enable.
     - idle (ring accesses to idle, gated partitions) and bist
   * - DR-7
     - serious
     - The tag macros keep their contents through a core reset and power up
       random. With ``pts`` and ``bts`` back at their start values, the first
       LOAD to a line cached before the reset hits stale data.
     - After ``rst_core_n`` rises, and after BIST, a sweep clears every valid
       bit while ``cl_req_ready`` stays low.
     - core_reset (access in the first cycle after the reset), core_reset on
       the netlist from all ones
   * - DR-8
     - serious
     - A core reset in mid-traffic leaves a FILL for ORT entry 0 at the slice.
       After the reset entry 0 is reused for another line and the stale FILL
       is written into it. A stale WACK frees a reused WCB entry in the same
       way.
     - The slice ends of both links are in the group's core reset domain, so a
       core reset discards every request, reply and partial WRITE on them.
       The integration notes state this.
     - core_reset with misses and write-throughs outstanding, slice models
       resetting their link ends with ``rst_core_n``
   * - DR-9
     - serious
     - 32-bit timestamps wrap. Once L2 passes zero, a flag with a small
       ``wts`` looks older than a ``pts`` just below the wrap, ACQUIRE leaves
       ``pts`` alone, and a stale line survives.
     - Timestamps are compared as serial numbers by the sign of their
       difference, and L2 keeps live timestamps within half the number space
       of each other.
     - rollover (timestamps starting just below the wrap), message model
       with wrap
   * - DR-10
     - serious
     - With the register files at their single figure at every access rate,
       six idle partitions draw too much for the two-of-eight target. The
       plan had met it only with an invented deselected figure.
     - No figure is invented. The target is carried as at risk, with idle
       standard-cell power and the top's power as the levers. The wide data
       fields of the input registers are kept off the ungated branch.
     - power script on the two_active and idle runs, and until then the clock gating
       structure of the plan
   * - DR-11
     - moderate
     - Each rail had its own bump grid offset by half a pitch, twice the bumps
       that the array has. On a real checkerboard each rail's bumps are
       farther apart, and single-point feeds put the top's drop above its
       share.
     - Checkerboard on one array, each bump fed as several points under its
       pad, and the drop split moved between top and partition.
     - sign-off check ir on both levels, bump map in the power grid script
   * - DR-12
     - moderate
     - The channel between the banks of a pair, less two halos, left 11 um
       rows that got no taps, and the middle of the channel was far from any
       tap.
     - The channel is widened so that its rows take taps.
     - floorplan check script (bank spacing, taps)
   * - DR-13
     - moderate
     - Port buffers, a four-stage request spine with two-entry stages and the
       response spine bring the top to about 27,000 cells, over 1.5 times its
       estimate.
     - Credit flow control with one register a bit and staging every two
       columns. The top is planned higher than the requirements' estimate and
       the first synthesis settles it.
     - first synthesis cell count of ``ccu_top`` in runs/
   * - DR-14
     - minor
     - The locked ``cells`` limits are twice the estimates, so a much larger
       netlist passes the size check.
     - No change. The limit is only a ceiling for the size check, set high
       because synthesis settings alone move the count by half. The size is
       steered with ``ORT_ENTRIES`` and recorded at every synthesis, and growth
       shows in the outline and utilization checks.
     - cell counts of both levels in runs/, floorplan check script
   * - R2-1
     - serious
     - Cluster A issues LOAD X, RELEASE, STORE F = 1. The load waits for a way
       in a set whose four ways are busy, so its GET is not sent. The WCB is
       empty, the RELEASE completes and F reaches L2. Cluster B sees F,
       acquires and stores X = 2. A's GET then returns 2 instead of 0.
     - RELEASE also waits until every earlier LOAD has its data, including
       loads whose GET or RENEW has not been sent.
     - litmus (load behind four busy ways before the release), pipeline
       model, message model
   * - R2-2
     - serious
     - Hits keep banks 0 and 1 busy every cycle while beats A0, A1, B0, B1, C0
       of earlier misses arrive back to back on one link. A0 and B0 fill the
       two-beat buffer, the free bank cycle opened by ``cl_req_ready`` comes
       too late, and C0 is lost.
     - Four-beat fill buffer. ``cl_req_ready`` falls after the first beat that
       has to wait and stays low until the buffer is empty.
     - collide (back-to-back fills on one link while hits use one bank
       pair), fill buffer overflow assertion, pipeline model
   * - R2-3
     - serious
     - A one-beat WRITE and the first beat of a two-beat WRITE look alike. If
       L2 waits for a second beat the one-beat entry never gets its WACK and
       the next RELEASE hangs. If L2 acknowledges each beat, a RELEASE can
       complete with a beat still in the spine and a late WACK frees a reused
       entry.
     - ``l2_req_last`` marks the last beat and is carried through the spine to
       both links. L2 sends one WACK per WRITE, after its last beat.
     - collide (one-beat and two-beat writes from neighbouring entries, then
       a RELEASE), one-WACK check in the slice models, random
   * - R2-4
     - serious
     - After a core reset ``pts``, ``bts`` and ``max_seen`` restarted at zero
       while L2, which keeps its state, was near 0x8000_0000. A flag written
       there looks older than zero, ACQUIRE leaves ``pts`` alone and the
       cluster hits a stale line. In an idle partition ``max_seen`` fell behind
       the timer-driven ``pts`` in the same way.
     - At the end of a core reset the partition sends SYNC to both slices and
       starts from the younger TIME reply. ``max_seen`` is raised whenever
       ``pts`` passes it.
     - core_reset with slice models that keep their timestamps across the
       reset, idle, rollover
   * - R2-5
     - serious
     - STORE X = 1, LOAD X, STORE X = 2 from one cluster. The load drains the
       first store and waits for its WACK, the second store enters a new WCB
       entry meanwhile, and the load returns 2 instead of 1. A load waiting
       for a way fails the same way.
     - A STORE is held while an earlier LOAD to its line has not returned its
       data, with ``cl_req_ready`` low from the fourth cycle after it.
     - collide (store, load, store to one line, and with the load waiting for
       a way), pipeline model
   * - R2-6
     - serious
     - A stores data, issues RELEASE, stores flag F and polls reply line R.
       F sits in a partly filled WCB entry and nothing forces a drain, so B
       never sees F and both clusters wait for ever.
     - Every entry starts its write-through at most ``DRAIN_LIMIT`` cycles
       after its first store, and the root clock gate stays open while any
       entry is occupied.
     - litmus (flag stored after a release, then polling with no further
       release or store; a missed drain deadlocks the run and the watchdog
       fails it)
   * - R3-1
     - serious
     - ``pts`` passes ``bts + 0xFFFF`` while a LOAD is in its lookup. If
       ``bts`` moved in that cycle, the lookup would compare a lease offset
       taken against the old base with ``pts`` measured from the new one and
       hit a stale line.
     - No RTL change. From the cycle after ``pts`` leaves the range every
       lookup sees the lease as expired, and ``bts`` moves only when no lookup
       is in flight and the tag port is idle (assertion on the rebase). The
       interface now gives the rollover cycle by cycle.
     - models (a LOAD taken two cycles before the WACK that causes the
       rollover), rollover, rebase assertion
   * - R3-2
     - serious
     - A fill completes with many joined loads, whose replays read the bank
       pair one a cycle while beats of later fills arrive for the same pair.
       If replays went on after ``cl_req_ready`` fell, the fill buffer could
       overflow.
     - No RTL change. A waiting beat stops the replay pick in the same cycle,
       so the last replay reads the banks no later than the last load taken,
       and the buffer still holds three beats at most. The plan's steps now
       count replays.
     - collide (ten loads joined on one line, ten fill beats in the 16 cycles
       after its fill), fill buffer overflow assertion in every run
   * - R3-3
     - moderate
     - A fill or grant completes with its lease already expired, so the line
       is written invalid. If the ORT entry left at the completion, another
       miss could take the way before the joined loads replay, and they would
       read the new line.
     - No RTL change. The entry and its busy bit stay until its count of
       joined loads is zero, and joined loads replay as forced reads of the
       entry's way. Now stated in the plan and the interface.
     - collide (grants with ``rts`` older than ``pts`` and two loads joined)
   * - R3-4
     - serious
     - A partition with no traffic moves ``pts`` only by its advance, while
       writes elsewhere move L2 time by several a cycle. Once L2 time is more
       than 2^31 ahead, serial comparisons turn over and the partition keeps
       stale lines.
     - No change in the partition, which sees L2 time only in replies. The
       interface (section Required L2 behaviour) bounds how fast L2 time may
       move against the slowest partition's advance, as a rule for the slices.
     - no test yet (the slice models keep the rule only because every run is
       short)
   * - R3-5
     - serious
     - The plan said that a rollover during an ACQUIRE's wait completes the
       ACQUIRE, and the interface said that the ACQUIRE still sweeps after it.
       A testbench written from one fails on the other, since the response can
       come up to 66 cycles later than the plan allows.
     - The plan is corrected to what the RTL does. Only a sweep that starts
       after the ACQUIRE's advance, its own or a rollover's, completes it, and
       the interface gives the added 66 cycles. An assertion on the ACQUIRE
       response states the rule.
     - models (a rollover while an ACQUIRE waits for two earlier loads),
       rollover, assertion on the ACQUIRE response. No test yet has the
       advance fall inside a rollover sweep, the one case in which the
       assertion can fail.
   * - R3-6
     - moderate
     - A core reset of one or two cycles meets a ring write. Some
       synchronizers see the reset and others do not, and the ring side, which
       missed it, still holds its request for the core side to perform.
     - The interface sets a minimum of four cycles of the reset's own clock.
       The RTL already answers with ``err`` any access raised before or during
       a core reset, since the core side serves nothing until it has seen the
       request low once.
     - core_reset (core resets of 4 and 15 ns at seven points of a
       DRAIN_LIMIT write, reaching every partition)
   * - R3-7
     - moderate
     - Due buffer entries were drained lowest number first. A stream of
       stores to new lines that keep landing in low entries holds a due entry
       at a high number back for as long as the stream lasts, so the drain
       limit bounds nothing.
     - RTL change: due entries start in turn from the entry after the one
       started last, so a due entry starts within 15 other starts. An
       assertion checks that no start passes over a due entry.
     - drain order assertion in every run (with lowest-first drain it fails
       in collide, models and random); collide checks at the ports that no
       due entry is passed by two starts (224 errors on an RTL copy with
       lowest-first drain)
   * - R3-8
     - moderate
     - The sizing counts 64 bytes per ORT entry and round trip. A cluster that
       loads both halves of each line with one entry per half moves 32 bytes
       per entry, which allows round trips of only ``4 x ORT_ENTRIES``.
     - No RTL change. A load to a line that has an entry joins it, so an entry
       moves a whole line and ``R <= 8 x ORT_ENTRIES`` stands. The plan now
       counts ``R`` from allocation to free, about 20 cycles more than the
       slice's own latency.
     - no test yet (miss bandwidth with both links saturated)
   * - R3-9
     - moderate
     - The ORT is full and ``cl_req_ready``, being registered, has already
       let a missing load in. Lowering ready for a full table would come a
       cycle late, and the load must not be lost or stall the pipeline.
     - No RTL change. A miss that finds no free entry waits in its load slot
       and replays when an entry leaves, also when the entry leaves in its own
       lookup cycle or the one before. ``cl_req_ready`` does not depend on the
       table. Now stated in the interface.
     - collide (loads taken back to back with 16 lines outstanding)
   * - R3-10
     - moderate
     - BIST is started while the cluster keeps issuing requests. If requests
       were still taken while BIST waited for the partition to drain, the wait
       would have no bound.
     - No RTL change. ``cl_req_ready`` falls as soon as CTRL is written, so
       the wait is bounded by the drain limit and the slices' latency, as long
       as the cluster takes its responses. The interface states the sequence
       and what a running fence or sweep does meanwhile.
     - bist (BIST started with 32 loads in flight and requests still to come)
   * - R3-11
     - moderate
     - A LOAD finds two buffer entries of its line, the older one sending and
       a younger one open. If it waited for the first WACK alone, its GET
       could pass the younger WRITE and return data without it.
     - No RTL change. After each WACK the load looks its line up again, so it
       sends its GET only when no entry and no queued STORE of the line is
       left. Now stated in the plan and the interface.
     - collide (a load meets two write-throughs of its line in every
       cluster, and the cluster fails if the case never occurs)
   * - R3-12
     - moderate
     - While an L2 request beat waited for ``l2_req_ready``, ``l2_req_ts`` was
       loaded again every cycle, so a field changed while ``valid`` was high.
     - RTL change: ``ts`` is loaded with the other fields and held until the
       transfer. A ``ts`` older by the waiting cycles only shortens a lease or
       lowers a write's bound, which is safe. An assertion holds every field
       stable.
     - models and random (RENEWs held with ``ready`` low and checked unchanged
       by the slice models), field assertion in every run (with the old
       ``ts`` register it fails in 11 of the 16 runs)
   * - R3-13
     - minor
     - Three tables of the interface (the group top's slice ports, the
       timestamp events and the collisions) had cells that overran their
       columns, so text fell into the wrong column, and several cases where
       requests meet had no stated outcome.
     - The tables are rewritten as list tables, and the collisions table and
       the sections it points to give an outcome for every case.
     - none, the documents were read with docutils without a warning
   * - R3-14
     - minor
     - The plan gave no widths for the fence unit's counts and no budget for
       the root clock gate's enable path.
     - The plan now states that fences wait on flags, not counts, gives the
       widths of the only two counts (joined loads, drain timers), and budgets
       the path from the ungated valid flops to the root gate.
     - sign-off timing of the routed partition (clock gating checks)
   * - PR-1
     - serious
     - Line Z was written once, so its slice still holds ``wts`` 0x0000_0F00
       and ``rts`` 0x0000_1000 while L2 time reaches 0x8000_1000. p1 stores X,
       whose WACK moves its ``pts`` past p5's lease on X (0x8000_1100), and then
       loads Z. By serial difference the FILL's ``wts`` reads as younger, so
       ``max_seen`` and then p1's RELEASE move ``pts`` back, and the flag F
       that p1 stores next gets a ``wts`` older than that lease. p5 reads F,
       acquires, keeps its copy of X and returns the old data.
     - No RTL change. Keeping live timestamps within 2^31 of each other does
       not cover a line that nobody writes, so the slices get a rule of their
       own: no stored ``wts`` or ``rts`` may lie more than 2^30 behind the
       slice's time, and a slice raises a cold line's timestamps before a GET,
       RENEW or WRITE uses them. The testbench's slice models keep the rule.
     - idle (slices preloaded with Z, p1 and p5 as in the case, L2 time
       starting at 0x8000_0E00), and the slice models' assertion in every run
       that each timestamp they give lies within 2^30 behind their time. Both
       pass. With the raise switched off (``+no_cold_raise``) the assertion
       fails on Z's FILL, and p5's LOAD of X hits and returns the old data.
   * - PR-2
     - serious
     - The fence unit applied the advance of a RELEASE or ACQUIRE only in a
       cycle with no WACK and no timer tick. With ``ADVANCE_PERIOD`` 1, a legal
       value, a tick comes every cycle, so no fence ever answers. Sixteen WACKs
       arriving one a cycle at an ACQUIRE's advance push its response past the
       76-cycle bound.
     - RTL change: the advance is applied in the same update as the WACK and
       the tick, ``pts = max(pts + tick, wts, max_seen)``, so it never waits.
     - litmus, whose second half runs every round again with
       ``ADVANCE_PERIOD`` 1, and collide, where bursts of 16 WACKs are sent 0
       to 9 cycles ahead of an ACQUIRE and every ACQUIRE is held to its bound.
       Both pass (each ACQUIRE of a burst answers in 72 cycles). With the old
       rule litmus stops at the watchdog with a fence outstanding in every
       cluster, and collide's ACQUIREs take 80 to 88 cycles.
   * - PR-3
     - serious if it fails
     - A gated partition takes an ACQUIRE and then a LOAD in the next cycle.
       If ``cl_req_ready`` or its next-state inputs sat on the gated branch,
       ready could not fall, and the LOAD would hit against the old ``pts``
       before the ACQUIRE answers. The same holds for a STORE right after a
       four-word STORE.
     - No RTL change. ``cl_req_ready`` and its inputs are on the ungated
       clock, and the cases below pass with the partition gated.
     - idle: after the idle window each partition's first request is taken
       with no clock edge at its banks or buffer memory for at least 24
       cycles. p5 takes an ACQUIRE with a LOAD presented in the next cycle,
       which is taken 72 cycles later and fetches the new X, and p6 takes a
       four-word STORE with a STORE presented at once, taken 4 cycles later.
       An assertion in every run holds ``cl_req_ready`` low in the cycle after
       a fence is taken, beside the existing one for multi-word STOREs. All
       pass, and on an RTL copy whose fences leave ready high the assertion
       fails in every cluster.
   * - LR-5
     - serious
     - The top's clock tree is the builder's over every sink, partition clock
       pins included. Spine registers share little of their clock (up to
       547 ps owned on a path between registers 4 um apart, T16), and hold
       repair fills the spine's east end: 20,091 hold and delay cells, 7,192 of
       them on short spine paths and scan hops.
     - A designed trunk (``flow/top/trunk.tcl``): a binary tree over equal
       wires to a tap per column and its two pins, a top branch of the
       partition's kinds of cell after the split, and the builder's tree only
       below it; the top's chains stitched one leaf tree at a time with lockup
       latches; hold margins below the trunk cut to the port margin. The short
       paths still own up to 310 ps where registers sit behind different
       clock gates (aim 60 ps), and overflow remains.
     - T19 against T16 (``runs/top_clock_trunk.rst``): 7,555 hold and delay
       cells (583.8 um2), 271 on short paths; the clock-share measurement and
       the sign-off groups named there.
   * - LR-6
     - moderate
     - The offset checks read SS only. The partitions' trees and the top's
       buffers scale differently between corners, so a pass at SS said
       nothing of FF: on T16 the partitions sit +7.2 to +27.1 ps from the top's
       mean at SS and -22.8 to -0.5 ps at FF.
     - The clock checks of the partition, the top and the group, and flat
       timing of the group, run at SS, TT and FF, each with a bad case that
       passes at SS and fails at FF.
     - ``runs/own_checks.rst``; on T19 every partition sits within 30 ps of
       the top's mean at all three corners.
   * - CR-1
     - serious
     - A matching delay made of top buffers tracks the corners differently from
       the partition's tree (SS to FF 0.664 against 0.573). Set to zero offset
       at SS, every partition sits about -34 ps from the top's mean at FF, and
       the L2 request and cluster output bits need about 67 ps of minimum
       delay each.
     - Below the trunk's root every cell is of the partition's kinds (LVT
       buffers, RVT gates), on the trunk to the pins as on the top branch, and
       the trunk is never padded. The offsets still drift by about 17 to 19 ps
       from SS to FF (T18, T19), against 30 ps in T16, and by 6.3 to 11.4 ps
       on T25 (C12).
     - The clock checks at three corners on T18 and T19
       (``runs/top_clock_trunk.rst``), and on T25 (C12,
       ``runs/top_hold_offsets.rst``).
   * - CR-2
     - serious
     - With the matching delay at each column's tap, a cluster response path
       of ``u_part0`` against a reference register in column 3 has about
       1,010 ps of unshared clock and 50 ps of pessimism, 21 ps more than the
       partition's own sign-off covered, so a partition that meets its 460 ps
       budget fails at the top.
     - The delay sits once, after the split from the partitions' trunk, for
       every top register. The partition's cluster budgets carry the top's
       pessimism less its own: 504 ps for setup and -29 ps for hold, and the
       L2 budgets the 30 ps offset term (330 and 380 ps). The partition was
       signed off again on them (P15).
     - T17 missed setup by 26.4 ps flat on the old budgets; P15's whole
       sign-off run (every group but the record, whose figures it changed)
       and flat timing of T18 and T19 at three corners in both modes pass.
   * - CR-3
     - minor
     - Each top core chain holds about 1,460 top flops along 730 um and must
       leave several leaf trees; a hop over the trunk's root needs about 42 ps
       of hold at FF.
     - Each chain takes whole leaf trees in one ordered pass each
       (``flow/top/scan_stitch_leaf.tcl``), with a named lockup latch at every
       hop between leaf trees and between partitions, clocked by the
       launching side; in function mode the setup checks through the latches
       and from the scan inputs are dropped, on the floorplan check's proof
       that they reach only scan inputs.
     - The scan shift simulation passes all five chains of T19; flat timing in
       shift mode passes at three corners.

Changes after the reviews
-------------------------

The protocol models later found four holes in the corrected plan, described in
"Ongaret-CCU protocol models": a RENEW sent after a rollover, the base moved
after the rollover sweep instead of before it, a chain of writer, relay and
reader across two releases, and a held STORE that blocked the replay of the load
it waited for. The first three changed the protocol (a rollover turns pending
RENEWs into GETs, ``bts`` moves before the sweep, and RELEASE advances ``pts`` to
``max_seen``), and the fourth fixed where a held STORE waits. The third review
(R3-1 to R3-14) read these changes.

The changes were then read once more against the requirements, this time with
the specification as built, and three serious cases came out (PR-1 to PR-3).
PR-2 changed the fence unit, PR-1 added a rule for the L2 slices, and PR-3
held. Every other case worked through in that reading held: message passing and
the relay chain inside the timestamp window, load and store buffering, a lease
that ends before its fill, STORE-LOAD-STORE to one line, the clipped RENEW
offset, ACQUIRE against rollover in all three orders, the fill buffer's depth, a
WACK into a gated partition, a core reset in mid-traffic, a ring reset against a
register write, and one WACK per WRITE.
