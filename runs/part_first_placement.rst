Partition: first synthesis and placement (P1, P2)
=================================================

The first synthesis of ``ccu_part``, with 24 request-table entries, gave 48,112
cells (11,819 registers, 6.2% SLVT) against the 26,000 that the requirements
estimate and the 52,000 ceiling of the limits. Synthesis missed the clock by
1,039 ps, and, as it does after a large miss, relaxed the whole clock, so that
the 32-bit ``pts - bts`` subtraction came out as a ripple of full adders.

Placed at 1.0 GHz, P1 failed by almost a cycle::

    u_wcb.count_q -> u_wcb.oldest                    -960 ps
    u_fence.bts -> u_fence.pts_off                   -505 ps
    u_ort entry state_q -> send_wts                  -338 ps
    u_ort granted_q -> u_tag_array.wr_word           -196 ps
    u_fence.max_seen                                 -100 ps

The buffer's search for its oldest open entry was a 16-way serial maximum over
8-bit counters in one cycle. We split it over two cycles (groups of four, then
the four winners), which took the worst path away and let synthesis map the
rest for speed again. P2, on the first committed RTL, met the clock with ideal
clocks.

======================= =========== ===========
figure                  P1          P2
======================= =========== ===========
synthesis cells         48,112      45,307
placed WNS              -960 ps     +38.4 ps
placed TNS              -21.9 ns    0
placed hold             --          +16.0 ps
placed cells            --          50,088
======================= =========== ===========

The partition outline follows from P2's cell area: 6,894 um2 of cells, 871 um2
for the scan swap and 15% for the clock tree and repair, plus 6,835 um2 of
macros, at 56% gives a core of about 205 x 137 um, against the plan's first
estimate of 170 x 113 um. The placed utilization was 54%.

Not checked here: clock tree, routing, DRC and IR drop.
