Hand-off 1: the views of both levels from the signed-off layouts
=================================================================

``make handoff THREADS=3`` at commit 8be2c40 wrote every hand-off view of both levels into
``build/handoff`` and checked them. It read the routed slice of `signoff_slice_3 <signoff_slice_3.rst>`_ and
the routed top of `top_route_5 <top_route_5.rst>`_, the layouts that `signoff_top_5 <signoff_top_5.rst>`_
judged (their DEF and GDS match that report's inputs by SHA-256). The top's routed stage was marked old
for make (``-o`` on ``6_final.inputs``, ``.odb``, ``.def``, ``.gds`` and ``.v``), because the build folder's
synthesis stamp named another ``gmtt_test.sv`` than the checkout's, and make would otherwise have rebuilt the
top before writing its views.

The whole target took 2 minutes 1 second on three threads, with 1.2 GB of peak memory:

============================================ ============ ======================================================
Step                                         Seconds      Output
============================================ ============ ======================================================
Slice views, one session for each corner     16, 15, 15   ``gmtt_slice.lef``, ``gmtt_slice_CORNER.lib`` and ``.spef``
Top views, one session for each corner       17, 17, 16   ``gmtt_top.lef``, ``gmtt_top_CORNER.lib`` and ``.spef``
Top constraints, func, mbist, shift, capture 3, 3, 6, 4   ``gmtt_top_MODE.sdc``
Copies of layouts and netlists, and checks   about 10     ``.gds`` and ``.v`` of both levels
============================================ ============ ======================================================

======================== ============== ======================== ==============
Slice view               Size           Top view                 Size
======================== ============== ======================== ==============
``gmtt_slice.gds``       127.3 MB       ``gmtt_top.gds``         279.1 MB
``gmtt_slice.v``         8.7 MB         ``gmtt_top.v``           7.2 MB
``gmtt_slice.lef``       90.6 kB        ``gmtt_top.lef``         30.2 MB
``gmtt_slice_*.lib``     1.5 MB each    ``gmtt_top_*.lib``       3.9 to 4.0 MB
``gmtt_slice_*.spef``    98.6 MB each   ``gmtt_top_*.spef``      167.3 MB each
                                        ``gmtt_top_*.sdc``       0.71 to 2.6 MB
Folder                   416 MB         Folder                   797 MB
======================== ============== ======================== ==============

Both levels passed the check::

    lef: 243.216 x 122.58 um, 575 pins
    lib SS: library gmtt_slice_SS, nominal 0.63 V, 573 pins, 12 of them without arcs as listed
    HANDOFF PASS gmtt_slice: 9 views
    netlist: 8 instances of gmtt_slice
    lef: 1010.88 x 333.18 um, 1583 pins
    sdc shift: clocks scan_clk, scan_ph0, scan_ph1, scan_ph2, scan_ph3, scan_phase_out; case analysis on 3 ports
    lib SS: library gmtt_top_SS, nominal 0.63 V, 1581 pins, 67 of them without arcs as listed
    HANDOFF PASS gmtt_top: 13 views

The run before it failed the check on the top's Liberty at every corner::

    FAIL lib SS: 1 ports without an arc: scan_phase_out

``scan_phase_out`` is phase 0 ANDed with ``test_mode``, so the functional views, in which ``test_mode`` is 0,
hold it at 0 and give it no arc. The check now names it as held through logic. The other 66 ports without
an arc are the 37 unread inputs and 27 constant outputs that the top's sign-off configuration lists, and
``test_mode`` and ``scan_en``, which the func constraints hold.

Slice views with and without wires
----------------------------------

The hand-off views of the slice are written with its extracted wires, which the timer takes only through
a SPEF file. The views in ``build/gmtt_slice``, which ``make abstract-slice`` writes and which the top was
built and signed off against, have no wires (the session warns that the design is placed and its wires
have no parasitics). The same session at SS, before and after reading the SPEF back:

======================================== ============== ==============
Figure at SS                             Without wires  With wires
======================================== ============== ==============
Worst setup slack in the session (ps)    +90.3          +31.4
``rsp_valid`` from ``clk``, rise (ps)    282.7          447.4
Clock tree, max path, rise (ps)          154.1          220.3
Clock tree, min path, rise (ps)          132.5          185.4
======================================== ============== ==============

The slice thus reaches its registers about 66 ps later than the views tell the top. That is close to the gap
that `flat_4 <flat_4.rst>`_ measured between the slices' sinks (mean 624 to 641 ps) and the top's own (580 ps),
and a likely cause of the skew that ``make hier-clock`` finds over its limit. The flow's views are left as
they were, because new ones change the top's stamps and rebuild the top from synthesis. ``make
abstract-slice`` wrote the same bytes as before, and the top's views here read the slice's hand-off views.

Not checked
-----------

The check reads the files. It does not time the views against the sign-off. The kit has one set of
extraction rules, so the three SPEF files of a level hold the same values, as in the sign-off. The mode
constraints are resolved at SS on this layout, so their reference pins are those of the SS arrivals.
