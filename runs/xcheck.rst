Four-state check of the control outputs
=======================================

The group bench runs from an unknown start in four states, and every control
output of ``ccu_top`` and of each of its eight ``ccu_part`` copies is checked for
X and Z. The check (``tb/xcheck/ccu_xcheck_tb.sv``) instantiates the bench
``ccu_tb`` unchanged, so the traffic is the bench's own, and reads the outputs
through the hierarchy. Nothing is initialised: every register starts unknown and
only the resets bring the design to a known state.

Each output is sampled at the falling edge of its own clock while both resets
are high. Sampling starts at the second falling edge after both resets are
released and pauses while either is low again, because two of the tests reset
one domain in mid-traffic. A run fails on any unknown sample, and also when
fewer than 2,000 core cycles were checked, so that a bench that stops early
cannot pass. A run ends with the bench's own end or after 30,000 checked core
cycles (``XCHECK_CYCLES``).

============ =========================================== ========== ===================
level        outputs                                     clock      checked
============ =========================================== ========== ===================
``ccu_top``  ``cl*_req_ready``, ``cl*_rsp_valid``,       clk_core   every cycle
             ``l2s*_req_valid``, ``l2s*_rsp_ready``
``ccu_top``  ``cl*_rsp_op``, ``cl*_rsp_id``              clk_core   while the valid is 1
``ccu_top``  ``l2s*_req_op``, ``_id``, ``_src``,         clk_core   while the valid is 1
             ``_beat``, ``_last``
``ccu_top``  ``ring_req_ready``, ``ring_rsp_valid``,     clk_ring   every cycle
             ``ring_rsp_err``
``ccu_part`` ``cl_req_ready``, ``cl_rsp_valid``,         clk_core   every cycle
             ``l2_req_valid``
``ccu_part`` ``cl_rsp_op``, ``cl_rsp_id``                clk_core   while the valid is 1
``ccu_part`` ``l2_req_op``, ``_id``, ``_beat``,          clk_core   while the valid is 1
             ``_last``
``ccu_part`` ``ring_out_valid``, ``_resp``, ``_write``,  clk_ring   every cycle
             ``_hop``, ``_err``
============ =========================================== ========== ===================

The ring node resets all its outgoing ring fields, so they are checked whether
or not ``ring_out_valid`` is set. The data, address, mask and timestamp buses
are not checked, and neither is ``scan_out``, which carries scan data only.

Three tests of the bench are run: ``workload`` (all clusters loaded), and
``core_reset`` and ``ring_reset``, which reset each domain alone with traffic in
flight and then make an access in the first cycle after the reset.

=========================== =====================================================
target                      what it runs
=========================== =====================================================
``make xcheck-rtl``         the RTL of both levels
``make xcheck-gate``        the RTL top with the partition's routed netlist
                            (``XCHECK_PART_NETLIST``, default ``12_final.v``) in
                            all eight places; ``XCHECK_TOP_NETLIST`` names a top
                            netlist to use in place of the RTL top
``make xcheck-bad-caught``  the bad case below, which must fail
=========================== =====================================================

The netlist runs use the kit's cell models without their timing, with the LVT
and SLVT cells given the RVT models under their own names, and the behavioural
models of the three macros. Results land in ``build/xcheck/``.

Results
-------

The runs were made on December 20 on a copy of commit 5c79b1a with these
scripts added, four simulator threads. The netlists are the partition's
``12_final.v`` of that commit's RTL (SHA-256 begins ``abea1afe4a37``) and the
top's ``11_final.v`` routed against that partition's views (``f5c6aebd9311``).

========== ============ =========== =========== =============== ========
design     test         core cycles ring cycles unknown samples result
========== ============ =========== =========== =============== ========
RTL        workload     7,318       730         0               pass
RTL        core_reset   13,461      1,345       0               pass
RTL        ring_reset   12,148      1,213       0               pass
partition  workload     7,318       730         0               pass
partition  core_reset   13,461      1,345       0               pass
partition  ring_reset   12,148      1,213       0               pass
both       workload     7,318       730         0               pass
both       core_reset   13,461      1,345       0               pass
both       ring_reset   12,148      1,213       0               pass
========== ============ =========== =========== =============== ========

In the "partition" rows the top is RTL and the partition netlist stands in all
eight places (``make xcheck-gate``). The "both" rows use the netlists of both
levels (``make xcheck-gate XCHECK_TOP_NETLIST=build/ccu_top/11_final.v``).
Each bench run also ended with ``BENCH PASS``. Three netlist runs take one to
two minutes together, the RTL runs a few seconds.

Bad case
--------

``tests/cases/xcheck_bad_reset.sed`` deletes the line that clears
``ring_rsp_err`` in the reset branch of the ring master, in a copy made under
``build/xcheck/bad/``. The make rule checks that exactly one line went. The
flag then stays unknown until the first ring response, and the run fails:

.. code-block:: text

   bad workload: XCHECK unknown at 61000: ring_req_ready/rsp_valid/rsp_err = 0/0/x
   bad workload: XCHECK 7318 core cycles and 730 ring cycles checked, 19 unknown samples
   bad workload: ERROR: tb/xcheck/ccu_xcheck_tb.sv:143: XCHECK FAIL: 19 unknown samples on control outputs

The bench itself still passes on that copy, since it reads the flag only with
``ring_rsp_valid``.

Not checked
-----------

Outputs are not checked while a reset is low, and the simulation has no cell
timing. ``make xcheck-gate`` uses the RTL top unless ``XCHECK_TOP_NETLIST`` is
given, because the top's netlist comes later in the flow than the partition's.

Run X3 and BIST on the routed netlists
--------------------------------------

X3 repeats the check with the bench of commit 0df76c6 on the partition netlist
of run P8 (``12_final.v`` 9e96834e6de6): ``make xcheck`` passed in both forms,
with 0 unknown samples in every run:

============ ============== ===================== ===================
form         test           core / ring cycles    result
============ ============== ===================== ===================
RTL          workload       8,688 / 867           BENCH PASS, 0 X
RTL          core_reset     28,184 / 2,820        BENCH PASS, 0 X
RTL          ring_reset     13,738 / 1,372        BENCH PASS, 0 X
gate         workload       8,688 / 867           BENCH PASS, 0 X
gate         core_reset     28,184 / 2,820        BENCH PASS, 0 X
gate         ring_reset     13,738 / 1,372        BENCH PASS, 0 X
============ ============== ===================== ===================

``make bist-gate`` runs the bench's BIST test in four states on the routed
netlists of both levels, the top of run T6 (``11_final.v`` 6cbf6d4277d1) with
eight copies of the partition of run P8, the macro models of the bench and the
kit's cell models without delays, and passes only on the bench's own
``BENCH PASS``. The BIST test starts BIST over the ring in every partition
three times, idle and during traffic, with a stuck read bit injected in one
bank, one tag way and the buffer memory of every partition, and checks that
``BIST_FAIL`` names exactly those memories::

    BIST asked for in every partition by 6391000
    BIST asked for in every partition by 14541000
    BIST asked for in every partition by 22891000
    BENCH PASS
    bist bist: XCHECK 32248 core cycles and 3223 ring cycles checked, 0 unknown samples
    bist PASS on build/final_inputs/11_final.v and build/final_inputs/12_final.v

The netlists were copied to ``build/final_inputs`` so that the run named them
as plain files. Sign-off's gate-level runs also pass BIST on the partition's
routed netlist (run P8, ``final/test=bist``); at the top they failed in the run
of T6 because the partitions' RTL assertions fired before reset (see below).

Runs on P9 and T9
-----------------

``make xcheck`` and ``make bist-gate`` ran again at 18:31 on the routed netlists
of the whole runs P10 (P9's layout) and T9 (commit 7d165d8). The four-state
check passed on the RTL and on the netlists (workload, core reset and ring
reset runs, no unknown sample after reset), and the bench's BIST run passed on
both routed netlists (``bist PASS on build/ccu_top/11_final.v and
build/ccu_part/12_final.v``). With the bench of 7d165d8, which turns assertions
off until the power-up reset has been held, sign-off's gate-level runs of the top
now pass too: 24 of 24 on T9, BIST among them.
