Group top: placement and scan order (T1 to T4)
==============================================

The top was placed with the partition's early abstract (LEF and a slow Liberty
view of P4's placed partition, ideal clocks), 8 partitions, 18,127 cells of its
own logic, and about 6,400 port buffers in the channels. The die is
868.1 x 363.2 um, set by the partition's outline, 9.5 to 9.8 um channels and a
70.2 um spine.

T1 missed by 340 ps on the scan chain's last hop::

    The worst path runs from u_part7/clk_core to scan_out[3], with slack -340.095.

The chains ran p0 to p7, so they left the last partition at the east end of the
south row and crossed the die to the scan ports on the west edge. We ran them in
ring order instead (p0, p1, p2, p3, p7, p6, p5, p4), so they end at p4, beside
the ports. T2 then missed by 59 ps at the other end of the chain::

    The worst path runs from scan_in[3] to u_rsp_spine.g_hold\[1\].u_hold.in_ready$_DFF_P_/SI, with slack -58.946.

The top's own flops were stitched in four strips from west to east, so the
eastmost strip began 700 um from its scan input. The stitch now cuts the flops
by height into four bands and runs each chain east along the upper half of its
band and back west along the lower half, so that both ends lie on the west side.

=========== =========== =========== =========== ===========
figure      T1          T2          T3          T4
=========== =========== =========== =========== ===========
WNS         -340.1 ps   -58.9 ps    +23.6 ps    +39.0 ps
TNS         -1,364 ps   -89 ps      0           0
routability no overflow no overflow no overflow no overflow
=========== =========== =========== =========== ===========

T4 is T3 with P4's partition. The floorplan check passed on T4: widest channel
9.83 um, spine 70.2 um, 6,379 signal ports on their edges, five chains through
the top and the partitions.

Not checked here: the clock tree (so the partitions' insertion delay is not yet
balanced), global routing, hold, and IR drop.
