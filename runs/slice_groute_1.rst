Slice global route 1: overflow at the SRAM pin channel
======================================================

``make groute-slice`` (``flow/gmtt_slice/route.tcl``) routes the tree of `slice_cts_1 <slice_cts_1.rst>`_
on the gcell grid on M2 to M6, with half of each layer kept for the detailed router (the stock 0.5).
Timing is then repaired on the routed estimates at SS and FF, and the changed nets are routed again.

The route does not converge. After three extra rounds the router stops with 32,372 tracks of overflow on
26,621 gcell edges, though no edge is short of raw tracks. Most of it is on the vertical layers::

    Layer   Overflow (tracks)
    M2      3,443
    M3      12,630
    M4      3,580
    M5      9,815
    M6      2,904

Most of the overflow lies in the channel between ``u_ctx`` and ``u_desc``, whose pin edges face each other
across it (x from 20 to 60 um, y from 40 to 80 um). A second band runs along y = 40 to 60 um across the
middle of the core. The tightest spot, at (52.4, 76.4) um, is the pin edge of ``u_desc``
(fakeram7_64x256), which brings about 520 pins out on M4. The router puts it at 101% of what detailed
routing can fill. A route with only 0.3 of each layer kept, made to see how deep the overflow is, still
left 1,747 tracks over on 1,680 edges, and its tightest spot (54.7, 74.1) was at 111%. The congestion is
therefore real at that pin edge, and it belongs to the floorplan and the placement, not to the router's
settings. The committed script keeps the stock 0.5. The router's lines are in
``tools/logs/gmtt_slice_groute.txt``.

A trial placement held the channel to 45% cell density during global placement (a blockage over x = 19.8
to 52.5 um and y = 34.5 to 118.0 um, removed before legalization), followed by this tree and route. It took
the overflow only from 32,372 to 30,433 tracks, moved the tightest spot to (125.4, 36.5) um, and cost 26 ps
of insertion (280.4 ps at SS) and 262 more hold buffers. At the 0.5 reserve the overflow is spread over the
whole core, so a local density limit is not the fix.

The routed estimates cost 30 ps of setup against the clock tree stage. Repair brought it back, and its
setup step is held to the cells of failing paths. Left free, it resized 7,506 cells of paths that met and
raised the SLVT share from 7.6 to 10.2% for 6 ps more slack.

========================== ============ ============ ============
Figure                     Clock tree   Routed       Repaired
========================== ============ ============ ============
Setup WNS, SS (ps)         +21.3        -8.5         +15.5
Setup TNS, SS (ps)         0            -22.9        0
Hold WNS, SS (ps)          +25.9        +28.5        +28.5
Setup WNS, FF (ps)         +296.7       +283.9       +283.9
Hold WNS, FF (ps)          +10.3        -0.6         +10.6
Hold TNS, FF (ps)          0            -0.6         0
Overflow (tracks)          --           32,372       32,209
Hold buffers               1,491        1,491        3,018
Cells                      65,693       65,693       67,220
Utilization                56.7%        56.7%        57.1%
========================== ============ ============ ============

The three failing setup paths after routing were two divider paths
(``u_divide.stage7_length[17]`` to ``u_divide.stage8_wrapped_start[53]``, 23 levels) and one into
``u_desc.u_sram.u_macro/wd_in[252]`` through the congested channel. The insertion at SS with derates grew
from 245.0 to 254.1 ps on the routed clock nets (mean 222.1 ps), still inside the 255 ps planned.

Hold repair to 10 ps at FF took 1,527 more buffers for 465 endpoints, because the only buffers allowed
are BUFx2 and BUFx4 (the fractional-drive delay cells are barred). With them the layout is at 57.1%,
and the floorplan check fails on utilization by 0.1 point::

    FAIL slice: utilization 57.1%, target 54.0% within 3.0 points

In a TT session on the routed estimates, the slowest clock edge is 38.1 ps at a register
(``u_divide.stage9_start[23]``) and 18.9 ps at an SRAM, inside the 60 ps that sign-off allows.

The repaired netlist (``5_groute.v``) was proved equal to the RTL, with scan_en held at 0 and the SRAMs
compared at their pins. Detailed routing was not started, since the route has overflow. Not checked: the
port registers' spread against the mean and every timing figure on extracted wires, which need a whole
sign-off run on a routed layout.
