Ongaret-CCU
===========

Ongaret-CCU is the coherence controller and L2 front end for one group of eight
clusters of a training accelerator. Each cluster's cache lives in a partition
of its own, and the group top joins the eight partitions to two L2 slices and
to a register ring. Coherence rests on timestamps and leases granted by L2
rather than on sharer lists and invalidations, following "Tardis: Time
Traveling Coherence Algorithm for Distributed Shared Memory", sections III and
IV. The design is implemented in ASAP7.

Documents
---------

================================== ==========================================================
document                           contents
================================== ==========================================================
Ongaret-CCU plan                   the specification: protocol, units, pipeline, clocks,
                                   resets, test, floorplans, timing budgets, power and the
                                   verification plan
Ongaret-CCU interface              every port, request type, collision and ring register, as
                                   seen from outside, in enough detail to verify from
Ongaret-CCU integration notes      what the chip must provide: L2 slice behaviour, clocks and
                                   resets, ring, BIST, scan, power and the hand-off views
Ongaret-CCU design review          the review findings, their fixes and the tests that cover
                                   them
================================== ==========================================================

The run records and the table of measured results against the targets are
kept with the implementation, as the README describes.
