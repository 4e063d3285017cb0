Measured outlines at RTL freeze
===============================

The outline of each level as the routed layouts of the RTL freeze (commit
5c79b1a) give it, for the limits to take up. Die and core come from the DEF's
DIEAREA and rows, utilization is the standard-cell and macro area over the
core, as sign-off's placement check reports it.

=================== ========================= ========================= =========================
level               die (um)                  die area                  utilization
=================== ========================= ========================= =========================
``ccu_part``        204.93 x 137.43           28,163.5 um2 (0.02816     56.7% of a 202.77 x 135.27
                                              mm2)                      um core (3:2 to 1.499)
``ccu_top``         868.104 x 363.150         315,253 um2 (0.3153 mm2)  74.0% of the die
=================== ========================= ========================= =========================

The partition's figures are from sign-off runs P8 (commit 4fbf51c) and P9
(commit 7dd9f26), which agree on them. The top's die and utilization are from
the DEF of run T6, as the floorplan check measured them (run C2), with the eight partitions placed in two rows of
four, R0 in the north row and R180 in the south row, around a 70.2 um spine, and
channels of at most 9.77 um (``make check-floorplan-top-final``).

The whole runs P10 and T9 (commit 7d165d8) give the same outlines: the
partition's die 204.93 x 137.43 um at 56.7%, and the top's die 868.104 x
363.150 um at 74.2% in sign-off's placement check (the floorplan check of run C3
reads 74.2% of the core too, with the same 9.77 um channels).
