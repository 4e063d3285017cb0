Release 1.0: one ``make signoff`` of commit 7347792 (P13, T14)
===============================================================

Release 1.0 is commit 7347792. ``make signoff SIGNOFF_FLAGS=--record`` ran once,
end to end, on 21 December 2026 from a clean clone of that commit with an empty
build folder: synthesis, layout and ECO stages of both levels, the views, a
whole sign-off run of the partition (P13) and then of the top (T14), and the
project's own checks (C7, PW8, LD3 and the sweep bound). It started at 08:40
and ended at 12:41 (4 h 1 min; ``make`` ended with ``11 passed, 1 failed``). The partition passed whole, and passed the
release bars in a second run. The top ended SIGNOFF FAIL on a stale pending row, so release 1.0
goes out with the top not signed off.

Earlier tries
-------------

The steps of ``make signoff`` had run once before, on commit de8d64d, in a work
tree whose build folder was seeded with the stages of P11 and T11 (P12 and T13,
``part_signoff.rst`` and ``top_whole.rst``). P12 passed whole and with
``--release``. T13's run reached its record group, but the machine was replaced
before its report was read, and its folder went with it. The build folders were
lost too, so this run started from nothing. It also brings in the commits after
de8d64d: the bench cases that catch the partition's mutant 90 and the top's
mutant 91, and the ACQUIRE sweep probe, none of which touches the layouts.

Steps
-----

=============================== ========== ========== ==================================================
step of ``make signoff``        started    time       result
=============================== ========== ========== ==================================================
``part-gds``                    08:40      81 s       synthesis to GDS of the partition; flow slack
                                                      +55.5 ps setup, +11.8 ps hold; ``12_final.v`` and
                                                      ``12_final.spef`` equal P11's and P12's byte for byte
``signoff-part`` (P13)          08:41      40 min     SIGNOFF PASS, 28 checks, 34 figures recorded,
                                                      equal to those in ``signoff.csv``
``views``                       09:21      7 min      both levels' views; the top's layout was built
                                                      from synthesis on as their input; ``11_final.v``
                                                      and ``11_final.spef`` equal T13's byte for byte;
                                                      manifest names 7347792, tree clean
``top-gds``                     09:28      0 s        already made by the views step
``signoff-top`` (T14)           09:28      2 h 46 min SIGNOFF FAIL on a stale pending row
``own-checks`` (C7)             12:14      8 min      all eleven pass: flat timing setup +22.8 ps at SS and
                                                      hold +3.8 ps at FF (func), +352.8 / +3.8 ps
                                                      (shift); SLVT 4.0% / 18.6% / 5.7%; both final
                                                      floorplans; offsets +7.2 to +27.1 ps (views),
                                                      +8.4 to +28.3 ps (flat); top drop stand-in
                                                      1.689% / 1.791%
``scan-shift``                  12:22      88 s       5 chains a level flushed, both levels
``xcheck``                      12:24      60 s       RTL and netlists, three runs each, no unknown
``bist-gate``                   12:25      44 s       BENCH PASS on both routed netlists
``sweep-bound``                 12:26      62 s       worst 66 cycles over 980 sweeps (bound 70)
``power`` (PW8)                 12:27      9 min      full 234.28 mW, idle 7.73%, two of eight 32.28%
                                                      (bound 62.52% with the register files flat)
``load-drop`` (LD3)             12:36      5 min      full 1.687% / 1.094%, 1.25 x full 2.109% /
                                                      1.368% (limit 3%), both levels
=============================== ========== ========== ==================================================

Beside the run, and not part of it: the landing check of 7347792 from 08:40 to
09:06 (12 passed), a build of both layouts in a second work tree for the
pictures from 08:45 to 09:00 (its top netlist equal to T13's), the partition's
release run from 09:22 (below), and the drop what-if runs of ``top_drop.rst``
from 11:19 to 11:45, each on four threads or fewer.

The partition's release run
---------------------------

``signoff run signoff/ccu_part.toml --release`` judged P13 again with the
release bars, into a folder of its own: SIGNOFF PASS, 29 checks, the record among them (36 of 36 figures equal to P13's), from 09:22 to 10:03 (``excerpts/r2_ccu_part_release.txt``).

The top's run
-------------

T14 ended ``SIGNOFF FAIL ccu_top (not signed off): 28 passed; failed: record;
open: ir`` (``excerpts/t14_ccu_top_signoff.txt``). The one failed item is
``record``'s ``pending/run``: ``signoff/pending`` still held the row
``ccu_top:record:run``, written when T11's run was killed before its record
group, and T14 wrote its 13 figures, so nothing failed under the row and
sign-off asks for its removal. The row should have gone before the release
commit; it is removed in cdd3de9. By sign-off's rule that a run whose every
failure is on the pending list is OPEN, T14's checks without that row give
SIGNOFF OPEN, but no whole run has shown that yet.

The drop group is open on its two rows, whose reason starts with 'tool:':
2.6893% on ``VDD`` (18.8 mV at ``u_part4``) and 2.6081% on ``VSS`` (18.3 mV at
``u_part3``), against 2.0%, the same figures as T13. Its current file shows the
same injection at each partition's centre as on T9 (``top_drop.rst``, which
also gives the stand-in on T14 and two more what-if grids).

Everything else passed: lock, size, structure, design, equiv, RTL, bench (16 of
16), coverage (lines 99.93%, branches 99.37%), gate-level runs (24 of 24),
crossings, placement, mutants (27 of 30, 15 of 20; survivors 1, 14, 18, 97,
101, 104, 105 and 106), LVS, grid, parasitics, electrical (13 of 13), slack (36
of 36: setup +39.3 ps at SS at ``cl5_req_valid`` into ``u_part5``, hold +1.0 ps
at TT, +1.9 ps at FF and +3.8 ps at SS at the cluster request and L2 response
inputs, shift-mode setup +3.737 ns), corners, macros, DRC (644 sampled
windows), power (585.0 mW), clocks (port skew 37.4 ps at SS against 50),
exceptions, constrained, sdc, routing (no violation, no open or short), levels
(the partition's runs say PASS) and goals.

The 13 ``ccu_top`` rows that T14 wrote into ``signoff.csv`` equal those that T13
had written in its work tree, figure for figure.

The ACQUIRE sweep
-----------------

The specification bounds the last clear of an ACQUIRE's sweep at 70 cycles after
its timestamp advance. The bench checked this only at the ports, through the
response's 76-cycle deadline. ``make sweep-bound`` (commit 1c55acf) runs the
twelve bench tests on the RTL with a probe in each partition's fence unit. It
counts the cycles from each ACQUIRE's advance to the end of the sweep that
serves it, and fails a run with a sweep over the bound. In the release run::

    worst ACQUIRE sweep over the runs: 66 cycles from the advance to the last clear, 980 sweeps timed (bound 70)
    sweep PASS

Every one of the 980 sweeps took 66 cycles, as the plan's step table gives. No
advance in these runs found a rollover sweep running, so that case, in which the
ACQUIRE's own sweep waits, was not timed. With a bound of 60 the check fails
(``make sweep-bound-bad-caught``, run in CI), with 980 late sweeps.

The whole run of 60fd415 (P14, T15, C8, PW9, LD4)
-------------------------------------------------

T14 ended FAIL only on a stale pending row, which cdd3de9 removed. To show the
verdicts without it, ``make signoff SIGNOFF_FLAGS=--record`` ran once more, end
to end, from a clean clone of 60fd415 with an empty build folder, on 21
December 2026 from 13:31 to 17:07 (3 h 36 min), and ended ``12 passed, 0
failed``. The commits from 7347792 to 60fd415 change records, documents,
pictures, the drop what-if scripts and ``signoff/pending``, and no input of
either layout: both layouts came out equal to the release's byte for byte
(``12_final.v`` 8d06525f16b5, ``11_final.v`` ba970f47a3b9).

=============================== ========== ========== ==================================================
step of ``make signoff``        started    time       result
=============================== ========== ========== ==================================================
``part-gds``                    13:31      109 s      synthesis to GDS of the partition, equal to P13's
``signoff-part`` (P14)          13:33      35.7 min   SIGNOFF PASS, 28 checks; the 34 figures it wrote
                                                      equal those in ``signoff.csv``
``views``                       14:08      349 s      both levels' views; the top built from synthesis
``top-gds``                     14:14      0 s        already made by the views step
``signoff-top`` (T15)           14:14      2 h 31 min SIGNOFF OPEN: 28 groups passed, the drop group
                                                      open on its two 'tool:' rows, nothing failed; the
                                                      34 figures it wrote equal those in ``signoff.csv``
``own-checks`` (C8)             16:45      414 s      all eleven pass, with C7's figures: flat setup
                                                      +22.8 ps at SS and hold +3.8 ps at FF (func),
                                                      +352.8 / +3.8 ps (shift); SLVT 4.0% / 18.6% /
                                                      5.7%; both final floorplans; offsets +7.2 to
                                                      +27.1 ps (views), +8.4 to +28.3 ps (flat); top
                                                      drop stand-in 1.689% / 1.791%
``scan-shift``                  16:52      58 s       5 chains a level flushed, both levels
``xcheck``                      16:53      46 s       RTL and netlists, no unknown
``bist-gate``                   16:54      25 s       BENCH PASS on both routed netlists
``sweep-bound``                 16:54      54 s       worst 66 cycles over 980 sweeps (bound 70)
``power`` (PW9)                 16:55      432 s      two of eight 32.28% (bound 62.52% with the register
                                                      files flat), as PW8
``load-drop`` (LD4)             17:02      5 min      full 1.687% / 1.094%, 1.25 x full 2.109% /
                                                      1.368% (limit 3%), as LD3
=============================== ========== ========== ==================================================

T15 read ``SIGNOFF OPEN ccu_top (not signed off): 28 passed; open: ir``
(``excerpts/t15_ccu_top_signoff.txt``), with the record group not applicable
("34 figures were written to runs/signoff.csv, not compared"). Its figures
equal T14's: setup +39.3 ps at SS at ``cl5_req_valid`` into ``u_part5``; hold
+3.8 ps at SS and +1.0 ps at TT at ``cl3_req_valid`` into ``u_part3``, +1.9 ps
at FF at ``l2s0_rsp_wts[27]`` into the L2 response hold; port skew 37.4 ps at
SS; power 585.0 mW; mutants 27 of 30 and 15 of 20 with the same eight
survivors; coverage 99.93% of lines and 99.37% of branches; DRC on 644
sampled windows; LVS and routing pass. Its drop group read 2.6893% (``VDD``,
18.8 mV at ``u_part4``) and 2.6081% (``VSS``, 18.3 mV at ``u_part3``), the
figures of T13 and T14, so sign-off 1.6d still puts each partition's current
at one node a strap. P14 read ``SIGNOFF PASS ccu_part: 28 passed``
(``excerpts/p14_ccu_part_signoff.txt``), with P13's figures.

Beside the run, and not part of it: the top's clock trunk trials and layout
T16 (``top_trunk.rst``), each on four threads, with sign-off's slack,
electrical and routing groups judging T16 from 14:40 to 15:36, and from 17:03
the landing check of 43cfe73.
