Top route 11: the repaired RTL on the slice of route 3
======================================================

The top's RTL closes the ring's valids in test mode and starts the phase divider and the capture sequencer
from one register, and its constraints drop the divider start's functional bound
(`rtl_repairs_1 <rtl_repairs_1.rst>`_). ``make final-top THREADS=8`` built the top from synthesis to GDS at
commit 41795d1 on the slice of `slice_route_3 <slice_route_3.rst>`_, with the flow unchanged since
`top_route_10 <top_route_10.rst>`_.

====================================  =============================  =============================
Figure                                Route 10 (rebuilt at 5b7d17f)  Route 11 (41795d1)
====================================  =============================  =============================
Cells, synthesized                    31,679                         31,269
Hold cells after the capture repair   4,664                          4,751
Overflow, first / after repair        10 / 24                        2 / 6
Markers                               0                              0
Setup WNS, SS                         +7.7 ps                        +17.3 ps
Hold WNS, FF                          +13.3 ps                       +11.0 ps
Insertion, SS                         667.2 ps                       626.2 ps
Cells, routed                         59,422                         56,965
Hold cells, routed                    12,467                         10,454
Standard cell area, routed            8,805 um2                      8,378 um2
SLVT share                            15.4%                          15.5%
====================================  =============================  =============================

The figures are the flow's own, in func mode. Route 10 was rebuilt from 5b7d17f on this machine and matched
its record, so the flow is repeatable here. The host read inputs still set the worst setup, +17.3 ps at
``host_rd_rsp_data[210]``. The ring's two AND gates and the start register's input change little in the top's
own logic, and the differences above come mostly from the new slice views, which move the top's placement
and its clock tree. A build of the same top RTL on the slice with kept lines in all eight tracker entries
missed setup by 24.5 ps at ``scan_out[10]``, since that slice's chain 2 left its port 46 ps later at SS; this
slice's views were not compared path by path with that one.

The top's sign-off on this layout is `signoff_top_10 <signoff_top_10.rst>`_.
