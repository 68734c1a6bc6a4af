Top clock 2: two trunks of the project's own, tried and not kept
================================================================

Trial stages of ``make cts-top THREADS=8`` and one global route, on the placement of commit 57b1779 (the
clock-gated branch selects), with the slice views of that time. They answer `top_clock_1
<top_clock_1.rst>`_, which found the builder padding a 14-buffer chain at ``u_test`` to line up the branches
of the near and far slices. Neither trial was kept, and ``hier_clock`` stays open. The scripts were not
committed.

Arrivals are late arrivals of the rising edge at SS on placement parasitics, with M5 priced for clock wires.
A slice's registers count as its pin plus 184.0 to 241.5 ps, the earliest and latest latency of the slice's
own final report.

Trial A: branch gates at the slice pins
---------------------------------------

Each slice's function gate, join and stop gate were placed 7.5 um into the spine beside the slice's clock
pin, and the core branch's at the spine's centre. The stock builder then built the whole tree.

========================================== ===========
Sinks                                      Late ps
========================================== ===========
Core branch gate (clock pin)               299.2
Slice pins                                 593.0 to 611.7
Top registers behind ``clk_core``          749.9 to 773.7
Lane and response registers of slice 3     765.1 to 770.9
========================================== ===========

The builder again padded its root tree, because each slice's lane and response registers (419 a slice) sit
at the crossbar in the spine's centre, up to 380 um from the branch gate at the far slices' pins, and the
branch balances them against the slice pin. The core branch gate came 299 ps from the pin, and the top's
registers 767 ps, against 647 ps as the flow builds it.

Trial B: branch gates at the centre, root tree replaced
-------------------------------------------------------

All nine branch gates were placed at the spine's centre between the outer slice pins (x = 532.2 um). After
the stock tree, its root tree of core_clk (12 buffers) was removed and replaced with a root buffer, a centre
buffer and a chain of buffers to each branch gate. The chains were lengthened in two passes until the middle
of each branch's arrival window met the latest middle (19.5 ps a buffer).

========== ==================== ================ ==================
Branch     Window, one buffer   Chain buffers    Window, balanced
========== ==================== ================ ==================
core       587.7 to 598.6       4                632.6 to 643.5
0, 4       576.2 to 669.8       2                591.3 to 684.6
3, 7       584.0 to 688.1       1                584.0 to 688.1
1, 2, 5, 6 497.2 to 592.1       7                587.1 to 682.0
========== ==================== ================ ==================

At the tree stage the latest register came at 688 ps against 743 ps as the flow builds it, with the same
window of about 104 ps. Each far branch alone spans 102 ps, because the builder lines the lane registers up
with the slice pin plus the view's clock latency (154 to 175 ps), while the slice's registers lie 184 to
241 ps behind the pin. Global route then went the wrong way:

=============================== ============== ===============
Figure at global route          top_route_5    Trial B
=============================== ============== ===============
Setup WNS, SS (ps)              -15.5          -38.4
Hold cells                      5,536          8,914
Overflow (tracks)               4,563          13,494
Clock insertion, SS, max (ps)   707.8          733.0
=============================== ============== ===============

The detailed route was stopped.

Trial B again, on views with wires
----------------------------------

Commit 9b0a494 writes the slice's views from a read-back SPEF (clock latency 220 ps at SS against 154 ps).
Trial B was run again on the placement of that commit and taken through the detailed route, beside the
flow's own tree on the same placement. Both were timed flat with the sign-off's parasitics (``make
hier-clock`` and ``make flat-timing``, func and capture), and the sign-off's slack item ran on both.

==================================== ================= =================
Figure                               Flow's own tree   Trial B
==================================== ================= =================
Branch windows at the tree (ps)      --                598.4 to 669.5
Hold cells at global route           10,134            9,582
Overflow at global route (tracks)    30,996            22,648
Hierarchy skew, SS, derated (ps)     134.2             130.0
Hierarchy insertion, SS (ps)         626.2             657.7
Flat setup, func SS (ps)             -16.7             -20.7 (TNS -960)
Flat hold, capture FF (ps)           -15.5             -16.3
Top sign-off setup, SS (ps)          -24.0             not finished
==================================== ================= =================

Trial B brings the means of all nine levels within 24 ps of each other (573 to 597 ps), but each level
still spans 80 to 130 ps with the derates, and everything is 30 ps later. The flow's own tree on the new
views is kept. Against flat_4 (172.7 ps and 703.9 ps) the views alone took 38.5 ps off the skew and 77.7
ps off the insertion.

What this leaves
----------------

The skew counts 5% early and late on everything below the root buffer, which is all but 8.6 ps of a path
of about 550 ps, so about 55 ps of the 100 ps go to the derates, and the sinks' nominal spread must stay
under about 45 ps. In the flow's tree it is 88 ps: slice 2's branch is 30 ps later than the others, and
the top's own groups spread over 60 ps. The insertion needs about 30 ps less. A trunk that meets both needs
the lane and response registers on branches of their own (a change of ``u_test``) and faster branch cells,
and was not made.
