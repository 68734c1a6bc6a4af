Top route 10: one reference for every port budget, the scan enable's hold, host read inputs in the test modes
=============================================================================================================

Four builds of the top from synthesis to GDS, on the slice of `route_reserve_1 <route_reserve_1.rst>`_, all
with commit a4e53d4's constraints. The figures are the flow's own, in func mode, and the port slacks were timed
in sessions of one corner each on the flow's extracted wires (``6_final.spef``).

Why
---

`signoff_top_8 <signoff_top_8.rst>`_ failed three items:

- ``sdc``: the functional port budgets counted from a register of the core branch, which lay 4.0 ps off the
  sign-off's mean at FF once the top's register-group gates moved that mean.
- ``slack``, capture hold at SS: ``u_test.shift_enable`` into the scan enables of the crossbar's gated
  entries, 52.5 ps short, because the check ran against the launching edge.
- ``slack``, capture hold at FF: 13 host read inputs, 1.6 ps short. The flow repaired the ports' hold in func
  only; the flat run found the same inputs up to 19.3 ps short on its reference.

Changes
-------

- Constraints (a4e53d4): every clock's port budgets count from the sign-off's own mean reference in the top's
  runs, and from the same registers by name in the flat run. On the routed top of signoff_top_8 this moved
  the requester inputs' setup at SS by +5.6 ps and their hold at FF by +7.6 ps, so the narrower reference
  that had been chosen for them is no longer needed. The scan enable's hold is bounded at -2,500 ps from the
  window that ``enable_window`` proves, as its setup is bounded at 3,750 ps.
- Flow (c859dc4): the capture repair at the clock tree first mends the host read inputs alone, with a margin
  of its own, before the ports are left out for its 30 ps pass.

The builds
----------

The margin of the host read pass was tried four times. Port slacks in ps; hold is that of the host read
inputs in the test mode named, at FF.

====================================  ===========  ===========  ===========  ===========
Host read pass                        8 ps, hold   0 ps,        -12 ps,      -22 ps,
                                      cells        buffers      buffers      buffers
====================================  ===========  ===========  ===========  ===========
Hold cells after the capture repair   3,362        4,664        4,211        3,420
Overflow, first / after repair        0 / 39       10 / 24      34 / 52      5 / 6
Markers                               0            0            0            0
Setup WNS, SS (flow)                  +0.2         +7.7         +6.8         +0.5
Host read setup, SS                   +0.2         +7.7         +6.8         +0.5
Command input setup, SS               +35.7        +13.7        +25.7        +17.4
Host read hold, shift FF              -2.5         +16.3        +19.3        +3.9
Host read hold, capture FF            +19.3        +19.7        +14.4        +25.0
Hold WNS, FF (flow, func)             +13.5        +13.3        +13.4        +13.3
Cells, routed                         59,004       59,422       58,374       60,150
Insertion, SS (flow)                  663.3        667.2        649.7        657.4
====================================  ===========  ===========  ===========  ===========

The host read inputs bound setup in every build. Their path, in the 0 ps build at SS::

    host_rd_rsp_data[306] -> input15725 (BUFx3) -> hold20961 (HB3xp67) 77.8 -> hold20962 (HB3xp67) 81.0
        -> hold22530 (BUFx2) 34.6 -> hold22531 (BUFx4) 40.5 -> hold25165 (BUFx2) 30.2 -> hold25166 (BUFx2) 30.2
        -> u_fetch.u_response.capture_high[50]/D                                      slack +6.8 ps

The two hold cells come from the func repair after the clock tree, the first two buffers from the host read
pass, and the last two from the repair at global route. On the routed layout the same inputs hold by +34 ps
in func at FF, so the padding before extraction is more than either mode needs: the estimated clocks arrive
later than the extracted ones, by an amount that differs from build to build. With hold cells, whose delay
grows more from FF to SS than a buffer's, the pass took all 38 ps of setup.

Why the test modes bind: in capture at FF the core branch's registers arrive 540 to 550 ps after phase 0's
edge, against 400 to 410 ps after core_clk's in func. The test modes reach the branches through the divider,
the phase buffers and the group gates, and with 130 ps more insertion the 5% early and late derates take
some 13 ps more of the window. The ring's registers lie 37 ps before phase 0's mean in capture, which moves
that mean by about 4 ps.

Padding after extraction only
-----------------------------

A trial on branch h-idle2 (commit 224be3f, with the smaller clock buffers of `idle_power_3
<idle_power_3.rst>`_) left the host read inputs out of every hold repair before extraction, padded them in
func by the routed repair at +10 ps, and then in a session at FF alone in shift and in capture, on extracted
wires, to +8 ps. Timed in sessions of one corner:

============================================  ==============
After the func repair on the routed layout    ps
============================================  ==============
Host read setup, SS                           +7.7
Host read hold, capture FF                    -7.4
Host read hold before that repair, func FF    -86.8
============================================  ==============

So func's own hold at FF already takes the host read inputs to +7.7 ps of setup at SS, and capture then
needs some 15 ps more at FF. The capture session also resized a setup repair's buffer on
``host_rd_rsp_tag[1]`` into an HB1xp67 that drives 21.5 fF, 261 ps at SS, since setup at SS is not timed in
that session: setup came out at -161.1 ps. The trial was not adopted. The window of these inputs, hold at FF
against setup at SS, is narrow in every build because both ends count from a reference register with the
5% derates on some 400 ps (FF) and 600 ps (SS) of insertion on each side, and because a pad's delay grows
about threefold from FF to SS, against one and a half for the clock.

Kept
----

The 0 ps build, which left most setup, is the layout of `signoff_top_9 <signoff_top_9.rst>`_.
