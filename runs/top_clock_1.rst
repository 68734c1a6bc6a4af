Top clock 1: where the core clock's insertion goes
=================================================

Trial sessions of the router's tree builder on ``build/gmtt_top/3_place.odb`` of `top_route_3
<top_route_3.rst>`_, each the flow's clock tree step up to the tree, with one option or edit added, then
timed on placement parasitics at SS. None of them was kept. They were run to find out why the core clock
reaches the top's registers at about 640 ps, when the hierarchy's limit for insertion is 595 ps with the
derates, and the slice adds 184 to 241 ps behind its pin.

The routed top of `top_route_3 <top_route_3.rst>`_ has this path from ``core_clk`` to a register of the
core branch, at SS without derates:

========================================================== ==========
Stage                                                      Arrival ps
========================================================== ==========
``core_clk`` pin, bottom edge at x = 485 um                31
First tree buffer, in the spine at (485, 133)              82
Nine more buffers, all within 2 um of (367, 137)           236
``u_test.u_core_function_gate``, ``u_core_join``,           335
``u_core_stop_gate``
Twelve levels of the core branch's tree                    639
========================================================== ==========

The nine function gates of ``u_test`` sit together at (367, 137), and the builder taps them off a serial
chain of 14 BUFx12f at that one spot: the core gate after the tenth buffer, the slice branches after the
eleventh to the fourteenth. Each slice branch then drives its slice's clock pin through two or three
buffers, and the slice's lane and response registers through eight or nine. The chain is padding. It
lines up the branches, whose own trees differ by up to 180 ps, because a branch that reaches a far slice
(slices 3 and 7, 520 um from the gates) takes longest.

The register latencies of the routed top on placement parasitics, grouped by the gate in front of them:

========================================= ========= ============ ============
Gate                                      Registers Earliest ps  Latest ps
========================================= ========= ============ ============
``u_test.u_core_stop_gate``               2,760     636.9        643.0
``u_fetch.u_clock_gate``                  2,617     636.7        647.3
``u_test.u_xbar_gate``                    440       638.1        641.7
``u_test.u_inval_gate``                   75        636.2        642.0
each ``g_branch[s].u_stop_gate``          481       470 to 502   641 to 648
========================================= ========= ============ ============

The earliest figure of each slice branch is the slice's clock pin. The top's own registers lie within 11 ps
of each other, and the slices' registers come about 50 ps after them.

Trials of the tree step:

=================================================== =========== ============== ==============
Trial                                               Insertion   Earliest pin   Top skew by
                                                    ps          ps             the builder ps
=================================================== =========== ============== ==============
As the flow builds it                               647.5       407.6          116.4
``-no_tree_balance``                                647.5       407.6          116.4
``-max_skew 70``                                    643.4       391.3          --
``-no_insertion_delay``                             719.0       313.3          --
``-no_timing``                                      652.5       406.9          --
``-useful_skew 0 -may_skew 0``                      647.5       407.6          116.4
Scan clocks deleted before the tree                 647.0       407.0          116.0
Ring clock deleted before the tree                  647.5       407.5          116.5
Root chain replaced by one net after the tree       633.6       241.7          --
The same, then ``repair_clock_tree -max_skew 25``   633.6       241.7          --
=================================================== =========== ============== ==============

Neither the options nor the other clocks change the tree, so the padding is the builder's own balance of
the branches. Taking the chain out brings the core branch to 520 ps, but the slice branches then spread
from 453 to 634 ps at their top registers, since each was balanced against its own tap, and the tree
repair does not even them out again.

What this leaves for the hierarchy's limits: the farthest slice pin must be reached in about 340 ps and
the top's registers at about the slices' mean. That calls for a trunk of the project's own from the root to
each branch gate, with the gates of the far slices moved towards them, rather than a setting of the
builder. It is not made, and ``hier_clock`` stays open.
