Idle power 3: smaller buffers in the top's clock tree (not adopted)
===================================================================

The top's own standard cells drew 6.28 mW with no requests, 50.5% of their 12.44 mW at full load, against 15%
(`signoff_top_8 <signoff_top_8.rst>`_, ``make idle-power`` at 5679110). This record reads where that power
goes and tries one fix. It was not adopted.

Where the idle power goes
-------------------------

From the instance table of the idle run (``build/idle/gmtt_top/power/instances.tsv``, TT), grouped by
instance name:

==============================================  ========  =========
Group                                           mW        Instances
==============================================  ========  =========
Clock buffers                                   5.238     1,390
Ring registers (``u_ring``)                     0.263     992
Crossbar registers (``u_xbar``)                 0.175     4,724
Boundary registers (``g_boundary``)             0.176     488
Clock gates                                     0.066     112
Fetch engine registers (``u_fetch``)            0.050     3,345
Everything else                                 0.32
Total                                           6.28
==============================================  ========  =========

The clock buffers by the net that they carry:

==============================================================  ========  ========
Net                                                             mW        Buffers
==============================================================  ========  ========
Eight slice branches, after their stop gates                    3.84      286
Core branch, after its stop gate                                0.96      82
``core_clk`` trunk, before the branch gates                     0.31      36
Everything else                                                 0.13
==============================================================  ========  ========

Each slice branch holds 25 to 86 BUFx12f. The tree builder counts a slice's clock pin with the insertion of
its timing view, some 250 ps, and pads the branch's other sinks (the boundary registers, the crossbar's lane
and response entries and its arbiter) to the same latency, so most of these buffers are delay. The branches
run in every cycle: their stop gates open in func mode, and the register-group gates sit below them.

Even with no clock buffer at all, the rest would be 1.05 of 7.2 mW, 14.6%. The limit can only be met by
stopping the clock above these buffers, that is by stopping a slice's branch while the slice and its
crossbar lanes have nothing in flight.

The trial
---------

Branch h-idle2 (commit 224be3f) let the tree builder take BUFx4f and BUFx6f as well as BUFx12f. The power of
the clock buffers after the clock tree, at TT with every clock buffer switching at the clock's rate, in a
session of the flow's own (placement parasitics):

==================================  ==================  ==================
Figure                              BUFx12f only        BUFx4f, 6f, 12f
==================================  ==================  ==================
Clock buffers                       1,388 BUFx12f       245 BUFx12f, 382 BUFx6f, 864 BUFx4f
All clock buffers                   16.90 mW            11.66 mW
Always running (trunk and branches) 5.17 mW, 477        2.69 mW, 402
Setup WNS at SS, after the tree     -20.3 ps            -45.0 ps
Setup WNS at SS, routed (flow)      +7.7 ps             +0.1 ps
Insertion at SS, routed (flow)      667.2 ps            660.9 ps
==================================  ==================  ==================

The 5.17 mW of the baseline matches the 5.24 mW that sign-off's idle run gave the clock buffers. With the
smaller buffers the top's own idle power would fall to about 3.8 mW of 10.0 mW at full load, 38%, still over
the limit. Sign-off's power check then ran on the routed layout of commit 224be3f, which has the same
smaller buffers and also pads the host read inputs only after extraction (its setup, -161.1 ps, is that of
the second trial of `top_route_10 <top_route_10.rst>`_), over the idle window
(``signoff/gmtt_top_idle.toml --only power``) and over the whole workload (``signoff/gmtt_top.toml --only
power``), and ``scripts/idle_power.py`` read them with the slice's runs of 5679110::

    standard cells             idle mW     full mW  limit mW      idle  verdict
    gmtt_slice                  0.7702       17.21     2.582      4.5%  PASS
    gmtt_top, own cells          3.621       9.408     1.411     38.5%  FAIL
    block, top + 8 slices        9.782       147.1     22.07      6.6%  PASS

against 6.261 of 12.47 mW, 50.2%, and a block of 8.3% on the layout of signoff_top_9. The routed layout left only +0.1 ps of setup at SS on the host read inputs, whose window is narrow
in every build (`top_route_10 <top_route_10.rst>`_), so it was not adopted.

What is left
------------

The idle limit at the top needs a functional stop of each slice branch: the stop gate's enable low while
slice k's input lanes, its response lanes and the slice itself are idle, opened again a cycle before a request
or fill is routed to it. By the table above that removes some 3.84 mW of branch buffers and 0.35 mW of the
boundary and lane registers, and leaves about 2.1 of 12.44 mW, 17%: the core branch's 0.96 mW, the trunk's
0.31 mW and the ring's registers stay. The core branch carries the requester port registers, which must
take a request in any cycle, so it can only stop below them. Both are RTL changes to the clock architecture,
which the review of such changes comes first for, and neither was made.
