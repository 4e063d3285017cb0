Runs
====

Every run that decided something, newest last. Timing is at SS (0.63 V, 100 C)
with 5% derates, 10% on the macros, 30 ps setup and 10 ps hold uncertainty.
Up to P4 the clocks are ideal and the figures use placement parasitics. From P5
on, WNS, TNS and hold are sign-off's on extracted wires with the built tree
(setup at SS, hold at the worst corner, functional mode), and DRC counts the
router's violations.

====== ======= ======== ==================== ======== ======== ======== ============ ===== ================= ===================
run    commit  level    stage reached        WNS ps   TNS ps   hold ps  overflow     DRC   cells             area
====== ======= ======== ==================== ======== ======== ======== ============ ===== ================= ===================
P1     before  ccu_part detailed placement   -960     -21,900  --       not reported --    48,112 synth      not kept
       22e3e4f
P2     22e3e4f ccu_part detailed placement   +38.4    0        +16.0    not reported --    45,307 synth,     54% of the core
                                                                                           50,088 placed
P3     222cb3e ccu_part detailed placement   +47.7    0        +13.6    not reported --    43,812 synth,     --
                                                                                           48,090 placed
P4     c332bb0 ccu_part detailed placement   +50.1    0        +17.8    not reported --    43,431 synth,     53.6% of
                                                                                           47,677 placed     202.7 x 135.3 um
P5     b5bc513 ccu_part routed, GDS,         +58.7    0        +8.8     none         0     56,661 placed     56.5% of
       (draft)          timing and layout                                                                    204.9 x 137.4 um
                        sign-off
P6     b5bc513 ccu_part routed, GDS, whole   +44.7    0        +11.0    none         0     56,455 placed     56.4% of
       (draft)          sign-off                                                                             204.9 x 137.4 um
P7     e37ea31 ccu_part routed, GDS, drop    --       --       --       none         0     43,679 synth      --
       (draft)          only (``--only ir``)
P8     4fbf51c ccu_part routed, GDS, whole   +62.4    0        +11.8    none         0     43,679 synth,     56.7% of
                        sign-off, PASS                                                     57,113 placed     204.93 x 137.43 um
P9     7dd9f26 ccu_part routed, GDS, whole   +43.9    0        +8.6     none         0     43,679 synth,     56.7% of
                        sign-off, PASS                                                     57,212 placed     204.93 x 137.43 um
P10    7d165d8 ccu_part P9's layout rebuilt  +43.9    0        +8.6     none         0     43,679 synth,     56.7% of
                        from an empty                                                      57,212 placed     204.93 x 137.43 um
                        folder; whole
                        sign-off, PASS
T1     ad776a7 ccu_top  detailed placement   -340.1   -1,364   --       none         --    18,129 synth      --
T2     e6e1a2b ccu_top  detailed placement   -58.9    -89      --       none         --    18,127 synth      --
T3     f5eb166 ccu_top  detailed placement   +23.6    0        --       none         --    18,127 synth      --
T4     c332bb0 ccu_top  detailed placement   +39.0    0        --       none         --    18,127 synth      73.2% of
                                                                                                             868.1 x 363.2 um
T5     5c79b1a ccu_top  routed, GDS, slack   -27.9    -432     -46.0    2,313 edges  0     --                74% of
       (draft)          sign-off                                        over adj.                            868.1 x 363.2 um
T6     ba4fcde ccu_top  routed, GDS, slack   -15.1    -22      -47.2    872 edges    0     18,135 synth,     74% of
       (draft)          sign-off; whole                                 over adj.                            868.1 x 363.2 um
                        run on 25b28d8                                                     52,235 routed
T7     5feec7f ccu_top  routed, GDS, slack   +12.9    0        -10.2    1,773 edges  0     25,567 hold       74% of
       (draft)          sign-off                                        over adj.          buffers           868.1 x 363.2 um
T8     5feec7f ccu_top  routed, GDS, slack   +6.2     0        +5.0     1,888 edges  0     27,274 hold       74% of
       (draft)          sign-off, PASS                                  over adj.          buffers           868.1 x 363.2 um
T9     7d165d8 ccu_top  built from an empty  -28.6    -28.6    +1.7     470 edges    0     18,127 synth,     74.2% of
                        folder on P10's                                 over adj.          66,111 placed     868.1 x 363.2 um
                        views; whole
                        sign-off, FAIL
T10    5e92c3b ccu_top  T9's tree routed     -10.8    -140.5   +11.9    470 edges    --    --                74% of
       (draft)          again; slack                                    over adj.                            868.1 x 363.2 um
                        sign-off alone
P11    a23ad40 ccu_part whole sign-off with  +57.0    0        +12.8    none         0     43,967 synth,     56.8% of
                        --record, PASS                                                     58,199 placed     204.93 x 137.43 um
T11    17014ba ccu_top  whole sign-off with  +36.0    0        +1.0     223 / 586    0     18,929 synth,     74.0% of
                        --record; killed for                            edges over         61,146 placed     868.10 x 363.15 um
                        memory after 25                                 adj.
                        groups, electrical
                        failed
T12    5ee113e ccu_top  T11 through the      +36.7    0        +1.0     --           --    18,929 synth,     74.0% of
       (ECO)            ECO's port buffers;                                                61,710 placed     868.10 x 363.15 um
                        sign-off groups only
P12    de8d64d ccu_part P11's routed         +57.0    0        +12.8    none         0     43,967 synth,     56.8% of
                        database through the                                               58,199 placed     204.93 x 137.43 um
                        final, ECO and GDS
                        stages; whole
                        sign-off with
                        --record, PASS;
                        --release, PASS
T13    de8d64d ccu_top  T11 through the ECO  +39.3    0        +1.0     223 / 586    --    18,929 synth,     74.0% of
                        stage of bec2607                                edges over         61,706 placed     868.10 x 363.15 um
                        (560 port buffers);                             adj. (T11's
                        whole sign-off with                             routes)
                        --record; drop
                        failed ('tool:'),
                        verdict lost with
                        the machine
P13    7347792 ccu_part make signoff from    +57.0    0        +12.8    none         0     43,967 synth,     56.8% of
                        an empty folder;                                                   58,199 placed     204.93 x 137.43 um
                        whole sign-off with
                        --record, PASS;
                        --release, PASS
T14    7347792 ccu_top  make signoff from    +39.3    0        +1.0     223 / 586    0     18,929 synth,     74.0% of
                        an empty folder;                                edges over         61,706 placed     868.10 x 363.15 um
                        whole sign-off with                             adj.
                        --record, FAIL on a
                        stale pending row;
                        drop open ('tool:')
P14    60fd415 ccu_part make signoff from    +57.0    0        +12.8    none         0     43,967 synth,     56.8% of
                        an empty folder;                                                   58,199 placed     204.93 x 137.43 um
                        whole sign-off with
                        --record, PASS
T15    60fd415 ccu_top  make signoff from    +39.3    0        +1.0     223 / 586    0     18,929 synth,     74.0% of
                        an empty folder;                                edges over         61,706 placed     868.10 x 363.15 um
                        whole sign-off with                             adj.
                        --record, OPEN (drop
                        on its 'tool:' rows)
T16    e882c0b ccu_top  T14's routes through +33.3    0        +6.7     223 / 586    0     18,929 synth;     74.0% of
                        the ECO that also                               edges over         T14's placed and  868.10 x 363.15 um
                        times TT; sign-off                              adj.               7 delay cells
                        groups with
                        --only, no whole
                        run
T17    20ebf2e ccu_top  T14's placement,     -26.6    -161.5   +8.2     230 / 491    0     18,929 synth,     74% of
                        designed trunk                                  edges over         62,433 placed     868.10 x 363.15 um
                        (TOP_CLOCK=trunk)                               adj.
                        through the ECO;
                        flow's own timing,
                        no sign-off
P15    300cfb5 ccu_part routed, GDS, whole   +20.3    0        +7.7     none         0     44,235 synth      8,725 um2 cells,
                        sign-off, FAIL on                                                                    28,164 um2 die
                        the record alone
                        (budgets changed)
T18    300cfb5 ccu_top  from synthesis on    +14.1    0        +8.0     426 / 365    0     18,929 synth,     74% of
                        P15; flat timing     flat              flat     edges over         52,923 placed     868.10 x 363.15 um
                        and own checks, no                              adj.
                        sign-off
T19    d7a3580 ccu_top  T18 with the         +10.7    0        +1.3     317 / 440    0     18,929 synth,     74% of
                        leaf-tree scan;                                 edges over         50,932 placed     868.10 x 363.15 um
                        sign-off groups                                 adj.
                        slack, electrical,
                        structure,
                        crossings
T20    4a0234f ccu_top  T19 with the ECO's   +10.7    0        +3.5     317 / 440    0     18,929 synth,     74% of
                        L2 response hold                                edges over         51,301 placed     868.10 x 363.15 um
                        margin; sign-off                                adj.
                        groups
P16    c6cf0a5 ccu_part the repaired RTL     +50.0    0        +6.5     none         0     44,033 synth      8,733 um2 cells,
                        from synthesis;                                                                      28,164 um2 die
                        whole sign-off with
                        --record, PASS
T21    c6cf0a5 ccu_top  from synthesis on    0.0      0        +4.1     519 / 1,123  0     18,925 synth,     73.7% of
                        P16; whole sign-off                             edges over         49,432 placed     868.10 x 363.15 um
                        with --record, FAIL                             adj.
                        on one crossings
                        item
T22    6a36c70 ccu_top  T21 with each       0.0      0        -2.3     472 / 656    0     18,925 synth,     73.8% of
                        synchronizer's                                  edges over         49,340 placed     868.10 x 363.15 um
                        stages together in                              adj.
                        the scan passes;
                        whole sign-off with
                        --record, FAIL on
                        hold at FF
T23    5253215 ccu_top  T22's placed tree   0.0      0        +8.2     274 / 391    --    18,925 synth,     74% of
                        through global                                  edges over         49,489 placed     868.10 x 363.15 um
                        route to the ECO of                             adj.
                        5253215 (trunk
                        spacing rule, ECO
                        hold margin at the
                        partitions' inputs);
                        sign-off slack and
                        electrical, FAIL on
                        slew at 3 pins
T24    0ffd846 ccu_top  from the floorplan  0.0      0        +8.2     274 / 391    --    18,925 synth,     74% of
                        by the flow of                                  edges over         49,489 placed     868.10 x 363.15 um
                        0ffd846 (ECO also                               adj.
                        repairs slew and
                        capacitance);
                        sign-off slack and
                        electrical, PASS
P17    0ffd846 ccu_part make signoff from    +50.0    0        +6.5     none         0     44,033 synth      8,733 um2 cells,
                        an empty folder;                                                                     28,164 um2 die
                        whole sign-off with
                        --record, PASS
T25    0ffd846 ccu_top  make signoff from    0.0      0        +8.2     274 / 391    0     18,925 synth,     74% of
                        an empty folder;                                edges over         49,489 placed     868.10 x 363.15 um
                        whole sign-off with                             adj.
                        --record, OPEN (drop
                        on its 'tool:' rows)
====== ======= ======== ==================== ======== ======== ======== ============ ===== ================= ===================

"--" means the figure was not measured in that run. P5 and P6 ran on the flow
of commit b5bc513 while it was being written: P5 before the macro straps and
the slew repair of the test controls, P6 with an earlier draft of the shift
constraints (its shift-mode slack was rerun alone on the final ones). Synthesis counts leave out
macros and the partition black box. P1 ran on the partition RTL before its first
commit, and its database was not kept. P7 ran on the RTL of 5c79b1a before its
commit. T5 and T6 ran with the top's clock tree and routing scripts before their
commit in d67ed6c, and T6's layout is the one that the whole top run of 25b28d8
judged. T7 and T8 ran with the flow changes of 1e02d8b before their commit, from
T6's placement, and only sign-off's slack and electrical groups judged them; the
flow of 1e02d8b builds T8's kind of top. T9 is the top that the flow of 7d165d8
builds from an empty folder, and the first top that a whole run judged to its end.
T10 is T9's placement and tree routed again with the global-route stage of
5e92c3b; only sign-off's slack group has judged it. From P8 on, the whole runs are
made from a clean work tree of the named commit, and ``signoff.csv`` holds their
figures; T9's run was made without ``--record``, so it holds none of the top's.
T11 is the top that the flow of 17014ba builds on the views of P11; its whole run
with ``--record`` was killed by the system for memory after 25 groups, so it has
no verdict and wrote no rows. T12 is T11's routed database through the ECO stage
of 5ee113e, judged by sign-off's groups with ``--only``. P12 and T13 are the
layouts of P11 and T11 through the final, ECO and GDS stages of de8d64d, in a
work tree seeded with their earlier stages: P12 passed whole and with
``--release``, and T13's whole run reached its record group, but its folder and
verdict were lost when the machine was replaced while the run was ending. P13
and T14 are release 1.0: one ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of 7347792 with an empty build folder built both levels from
synthesis on, to the same layouts as P12 and T13 byte for byte, and judged them
whole (``release.rst``). P14 and T15 are the same make run on 60fd415, after
the stale pending row was removed: the same layouts again, P14 PASS and T15
OPEN, with only the drop group open on its 'tool:' rows (``release.rst``).
``signoff.csv`` holds their rows, which equal P13's and T14's. T16 is T14's
routed top through the ECO stage of e882c0b, which also times hold at TT; the
flow of e882c0b builds it, and sign-off's groups have judged it in two
``--only`` runs, without ir, power, bench, coverage and mutants
(``top_trunk.rst``). T17 is T14's placed top with the designed clock trunk of
20ebf2e (``TOP_CLOCK=trunk``) through the final and ECO stages; its figures
are the flow's own on extracted wires, and no sign-off group has judged it
(``top_clock_trunk.rst``). P15 is the partition with the budgets that carry
the top's pessimism, built from synthesis by the flow of 300cfb5 and judged by a
whole sign-off run, which failed only its record group, since the budgets moved
its setup figure by more than the record allows. T18 is the top that the same
flow builds on P15's views, judged by the own checks only; T19 adds the
leaf-tree scan, and T20, main's top, the ECO's wider hold margin on the L2
response registers. T19's and T20's hold is sign-off's. Their WNS is that of the
flip-flops in our own timing with sign-off's margins, since sign-off's worst
ends are lockup latches' inputs at 0.0 ps, which borrow into the latches'
transparent phase. No whole run has judged T18 to T20
(``top_clock_trunk.rst``).

P16 and T21 are the layouts of the repaired RTL, built from synthesis and judged
whole by one ``make signoff SIGNOFF_FLAGS=--record`` of c6cf0a5 from a clean clone
with an empty build folder. T21 failed sign-off's crossings group on one item, a
lockup latch fed by a synchronizer's first stage. T22 is the top that the flow of
6a36c70 builds in the same clone on P16's views, with the synchronizers' stages
kept together in its scan passes, judged whole by ``make signoff-top
SIGNOFF_FLAGS=--record``. The top's WNS from T21 on is sign-off's, which is 0.0 ps
at the lockup latches' inputs (they borrow). BW1 is the store and miss bandwidth
measurement of ``make bandwidth`` on the RTL (``bandwidth.rst``).

T23 is T22's placed tree through the global-route to ECO stages of 5253215,
which keeps a free track beside each wire of the clock trunk and times the
partitions' inputs in the ECO with 12 ps more hold uncertainty. Sign-off's
slack and electrical groups judged it with ``--only``: slack passed and
electrical failed on three pins over the slew limit. T24 is the top that the
flow of 0ffd846, whose ECO also repairs slew and capacitance, builds from the
top's floorplan; its placement and routes equal T23's, and the same two groups
passed. P17 and T25 are one ``make signoff SIGNOFF_FLAGS=--record`` of 0ffd846
from a clean clone with an empty build folder: both levels built from
synthesis, P17 with P16's figures and T25 with T24's (``top_hold_offsets.rst``).
C12 is the top's clock check (``make clock-top``, and the flat ``make
clock-group``) of cdf089c, which also reports the arrival at the trunk's root,
with ``make hold-cells``, on T25 as the flow of 0ffd846 rebuilt it from
synthesis in an empty build folder; its ECO record, hold cells and the ranges
of its clock offsets equal T25's, and the partition's netlist equals P17's. On the same
rebuild, a whole sign-off run of the partition passed (without ``--record``;
its record group found P17's figures) and the top's drop group, run alone,
gave T25's two 'tool:' figures again.

Records:

* ``part_first_placement.rst``: P1 and P2, the first synthesis and placement of the partition
* ``part_sizing_and_paths.rst``: P3 and P4, the request table at 16 entries and the long paths
* ``part_route.rst``: P5 and P6, the partition's clock tree, routing, GDS and first sign-off runs
* ``top_placement.rst``: T1 to T4, the group top's placement and its scan chains
* ``part_signoff.rst``: P7 to P12, the drop at the tag macros and the passing sign-off runs
* ``top_route.rst``: T5 and T6, the top's clock tree, routing, GDS and views
* ``top_closure.rst``: T7 and T8, the top's hold at the ports and setup on the L2 ready inputs
* ``top_whole.rst``: T9, the top's first whole sign-off run to its end, T10, the
  whole run of T11 (killed for memory), the groups that judged T12, and T13
* ``release.rst``: release 1.0, the one ``make signoff`` of 7347792 (P13, T14 and
  the own checks C7, PW8 and LD3), the ACQUIRE sweep probe, and the
  ``make signoff`` of 60fd415 (P14, T15, C8, PW9 and LD4)
* ``top_clock_congestion.rst``: the clock entry, hold cell and density trials, the
  partition tree attempts and T11 as built against T9
* ``top_trunk.rst``: four trials on the top's clock trunk, and T16, the top with
  hold timed at TT in its ECO stage
* ``top_clock_trunk.rst``: the designed clock trunk's trials and T17 against T16,
  and the leaf-tree scan stitch
* ``scan_shift.rst``, ``xcheck.rst``, ``power.rst`` and ``own_checks.rst``: the
  project's own checks on the final netlists and layouts
* ``loads.rst``: LD1 and LD2, power and static drop at full, two-of-eight and idle load on P11 and T11 (LD3, of the release run, in ``release.rst``)
* ``bandwidth.rst``: BW1, the store and miss bandwidth of all eight partitions
* ``release_1_1.rst``: release 1.1, the five RTL repairs and their tests, the
  ``make signoff`` of c6cf0a5 (P16, T21 and the own checks) and T22
* ``top_hold_offsets.rst``: T23 to T25, the mends of T22's hold at FF and clock
  offsets, the ``make signoff`` of 0ffd846 (P17, T25 and the own checks
  C11, PW12 and LD7), and C12, T25's clock measured from the trunk's root
* ``signoff.csv``: the figures of the last recorded whole sign-off run of each level
* ``excerpts/``: the verdict lines of each whole sign-off run

The pictures (``make pictures``) are of P17 and T25
(``ccu_part_placed.png``, ``ccu_part_routed.png``, ``ccu_top_placed.png``,
``ccu_top_routed.png``, ``ccu_top_spine.png``, the east end of the spine, and
``ccu_top_clock.png``, the top's clock nets). The placed top's picture shows only
the blocks and rows, and equals the one drawn from T11; the placed and routed
partition's pictures equal P16's.
