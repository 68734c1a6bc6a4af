Top route 5: decap fill, kept port buffers and capture-mode hold
===============================================================

``make gds abstract-slice THREADS=8`` at commit e877a4d. The slice was rebuilt from placement, because the
flow's common scripts changed, and came out the same to the byte (DEF, LEF and the three timing views by
SHA-256). This is the layout of `signoff_top_5 <signoff_top_5.rst>`_. The changes from `top_route_4
<top_route_4.rst>`_ answer the failures of `signoff_top_4 <signoff_top_4.rst>`_:

* The rows are filled with the widest decaps first. Two-site fillers alone had taken 2.13 million
  instances, a 295 MB DEF and a 689 MB database. Now the layout holds 314,866 instances, a 138 MB DEF and a
  267 MB database, and the sign-off's own database fell from 553 to 151 MB.
* Placement repair runs with ``test_mode`` free and the wires estimated afterwards, so the inverted
  ``test_mode`` net into the stop gates gets a buffer beside them. ``scan_phase_out`` gets its own buffer
  by ``insert_buffer``, and the 1,006 port buffers are kept from later repair.
* A stage after the tree repairs hold in capture, with the fast corner loaded alone, ports and scan inputs
  held out, and a margin of 20 ps. It found the ring's handshake paths into the core branch 15.5 ps short
  and added 474 hold cells. A first trial with both corners loaded and no paths held out buffered 2,018
  endpoints, and the command inputs then missed func setup by 33 ps at global route.

================================== =========== =========== =========== ===========
Figure                             Placement   Clock tree  Global      Routed,
                                                           route       extracted
================================== =========== =========== =========== ===========
Setup WNS, SS (ps)                 +57.9       +25.5       -15.5       +12.1
Hold WNS, worse of SS and FF (ps)  +9.1        +10.0       +9.8        +10.1
Capture hold WNS, FF (ps)          --          +20.1       --          --
Overflow (tracks, 0.5 held back)   --          --          4,563       --
Markers                            --          --          --          0
Hold cells                         --          2,294       5,536       5,593
Cells                              52,377      54,294      59,874      59,933
Cell area (um2)                    7,824       8,156       8,936       8,940
Clock insertion, SS, max (ps)      --          657.3       707.8       638.6
SLVT share (%)                     11.7        12.8        14.5        14.4
================================== =========== =========== =========== ===========

The capture column is that of the separate stage, before legalization. Against top_route_4 the layout has
399 more cells, 473 um2 more cell area and a SLVT share of 14.4% against 9.3%, because the kept port
buffers leave repair to size the cells behind them. Routing is still clean on the first pass. A slack and
electrical run of the sign-off on the layout before the last commit (wires estimated before ``test_mode``
was freed) passed every slack item, setup +30.8 ps and hold +4.1 ps, and every port buffer, and still
found 18 pins of the inverted ``test_mode`` net over the slew limit, which the last commit mends.
