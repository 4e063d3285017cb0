Group top: the clock trunk and hold at TT (trials on T14, layout T16)
=====================================================================

These trials ran on 21 December 2026 on the placed top of release 1.0
(``7_place.odb`` of T14, commit 7347792, whose layout inputs equal those of
60fd415), each in a folder of its own with a copy of ``flow/top`` edited for the
trial, on four threads, beside the whole run of T15. The figures up to global
route are the flow's own: estimated clock wires at the tree stage, global-route
parasitics at the end of global route, SS for setup and SS and FF for hold.

Where the top's clock time goes
-------------------------------

On T14's tree, read from its ``8_cts.odb`` at SS, the trunk runs from the west
port (0, 180.9) um along the spine in BUFx12 stages about 125 um apart, each
55 to 60 ps, and reaches the partitions' clock pins at 395 to 403 ps (late). The
builder reaches ``u_part0``'s pin, 117 um from the port, through the same
trunk out to x = 406 um and back, since every pin must arrive at the same
time. The top's own registers hang from the branch of ``u_part7``: a chain of
five buffers at (750, 147) um takes the arrival from 370 to 486 ps, and the
register tree then runs back west along the spine, so a register of the request
link at x = 462 um sees its clock at 779 ps after passing x = 750 um. Two
registers of the spine therefore share the clock path to 486 ps at most, and
up to 290 ps of each path is their own.

The trials
----------

Each trial changes one thing on the same placement. Latency is the builder's
own summary after the tree (the partitions' pins are the earliest sinks), the
top's mean is the mean arrival at the top's registers that the clock entry
stage reads, and the hold cells are those that the global-route stage inserts.

============================= ================ ========== ================ =========== ===============
trial                         tree latency,    top's      gcell edges over hold cells  slack at end of
                              ps               mean, ps   adj., before /   at global   global route,
                                                          after repair     route       setup / hold ps
============================= ================ ========== ================ =========== ===============
as built (T14)                372.5 - 748.2    767.6      223 / 586        18,304      +24.8 / +11.8
``-apply_ndr root_only``      372.5 - 748.2    767.6      253 / 589        18,502      +18.7 / +13.5
BUFx16f and BUFx24 (SLVT)     327.5 - 706.9    733.1      144 / 401        18,403      +14.4 / +8.1
in the tree, BUFx24 at the
root
one buffer at the spine's     402.2 - 784.0    807.0      not routed       --          --
centre for the top's own
sinks
clock wires on M6 and M7      340.1 - 722.4    754.2      427 / 505        16,757      +1.4 / +14.1
only, with the stronger
cells
============================= ================ ========== ================ =========== ===============

* The non-default rule on the trunk's root changes nothing that the tree stage
  sees, and nothing useful on the global routes.
* The stronger cells take 45 ps off the trunk and 35 ps off the top's mean, and
  global routing overflowed on a third fewer edges. Routed and extracted, with
  the ECO stage, setup at the final stage read +26.7 ps (T14: +21.8 ps). But the
  clock entry trim at global route then put one LVT buffer ahead of six of the
  eight partitions at an estimated offset of +18 to +20 ps, and on the extracted
  wires the own check ``clock-top`` read the partitions' registers +18.0 to
  +34.2 ps from the top's mean: ``u_part0``, ``u_part3``, ``u_part4`` and
  ``u_part7`` over the 30 ps that the cluster budgets allow. The trim's 22 ps
  limit leaves 8 ps for the change to extracted wires, and this tree moved
  12 to 14 ps. The trial was not taken into the flow.
* The builder moves a buffer that the design already holds: the root placed at
  (434, 180.9) um went to (557, 180.4) um, hung under the trunk's sixth level
  behind a chain of its own, and the tree came out 30 to 40 ps later. It was
  not routed.
* Clock wires held to M6 and M7 are slower at the tree stage (its estimate
  prices them by those layers), and global routing then overflowed on more
  edges before repair, and ended with setup at +1.4 ps.

None of the four cut the top's insertion delay without breaking the offsets
between the partitions and the top, so the tree of the flow is unchanged. The
top's registers wait for the partitions' own 347.5 ps (the view's clock tree
path at SS) behind a trunk of about 350 ps. A trunk that reaches the partitions
sooner only helps if the clock entry stage then trims the offsets on extracted
wires rather than on the global-route estimate, which the flow does not do.

Hold at TT (layout T16)
-----------------------

T14's worst hold at sign-off was +1.0 ps at TT, at ``u_part3/cl_req_valid``
from the cluster request port, +1.9 ps at FF and +3.8 ps at SS. The flow
times the top at SS and FF alone, so nothing looked at TT. Our extraction of
T14 reads that end at +3.5 ps at TT.

The ECO stage now opens the typical corner as well, with the partition's TT
view, and keeps 8 ps of hold at the ends that it names (3 ps before), since
sign-off read the cluster request inputs up to 2.5 ps worse than our
extraction (commit e882c0b: ``flow/top/eco.tcl``, ``flow/top/read_corners.tcl``
and the make rules in b0ab150). T16 is T14's routed top through that ECO
stage: the stage's 560 port buffers as before, and seven HB1 delay cells
ahead of ``u_part3/cl_req_valid``, ``u_part7/cl_req_valid``,
``u_part6/cl_req_valid``, ``u_part2/cl_req_valid``, ``u_part3/cl_req_op[1:0]``
and the L2 response register ``u_rsp_spine.g_hold[0].u_hold.second_beat[59]``.
Our worst hold over the three corners went from +3.5 to +8.6 ps, setup stayed
at +21.8 ps, and the clock offsets stayed at +7.2 to +27.1 ps (``clock-top``).

Sign-off's groups slack, electrical and routing judged T16 (``--only``, on a
configuration that points at its DEF, from 14:40 to 15:36 beside T15's whole
run):

============================== ============================= =============================
sign-off                       T14 (whole run)               T16 (``--only``)
============================== ============================= =============================
setup, SS                      +39.3 ps, ``cl5_req_valid``   +33.3 ps, ``cl2_req_valid``
                               into ``u_part5``              into ``u_part2``
hold, SS                       +3.8 ps                       +10.3 ps, ``cl7_req_op[1]``
hold, TT                       +1.0 ps, ``cl3_req_valid``    +7.7 ps, ``cl7_req_op[1]``
hold, FF                       +1.9 ps                       +6.7 ps, ``cl3_req_addr[24]``
shift-mode setup, SS           +3.737 ns                     +3.737 ns
electrical                     13 of 13                      13 of 13
routing                        6 of 6                        6 of 6, 0 of 70,412 nets open
============================== ============================= =============================

The own checks of flat timing and clocks ran on T16 too (``make
flat-timing-ss-func flat-timing-ff-func flat-timing-ss-shift flat-timing-ff-shift
clock-top clock-group`` in a build of e882c0b): flat setup +22.8 ps at SS and
hold +8.6 ps at FF in functional mode (C7 on T14: +22.8 and +3.8 ps), shift
mode +352.8 and +8.6 ps, and the partitions' registers +7.2 to +27.1 ps from
the top's mean, as on T14.

A second ``--only`` run judged T16 as main's build holds it (``signoff run
signoff/ccu_top.toml``, from 17:14, on eight threads): equiv, rtl, gatesim (24 of 24), placement, structure, size, design, crossings, LVS, parasitics, corners, grid, macros, exceptions, clocks (16 of 16, port skew within 50 ps), constrained, sdc and DRC on 644 sampled windows, 18 groups, all passed, in 1 h 46 min (excerpts/t16_ccu_top_groups.txt).
Not run on T16: ir, power, bench, coverage, mutants, lock, levels, goals and
record. The bench, coverage and mutants groups judge the RTL, which T16 shares
with T15; ir and power were not run, and T16 adds seven cells to T15's 61,706.

The delay cell on ``cl2_req_valid`` costs that input 6 ps of setup, which
becomes the top's worst. The same ECO with the same margin, run once more on
T14's final files after its own ECO, gave the same seven cells and the same
sign-off figures. The flow of e882c0b builds T16, byte for byte in a rebuild
of main's build folder. No whole run has judged it:
T15, the whole run of this session, judged 60fd415, whose layout is T14's.
