Slice route 3: kept lines in two shared slots
=============================================

The slice's miss tracker keeps the context and descriptor lines of up to two requests in shared slots
(`rtl_repairs_1 <rtl_repairs_1.rst>`_), 728 flops and the starving marks beside them. ``make final-slice
abstract-slice THREADS=8`` built the slice from synthesis to its views at commit 41795d1, in the outline frozen
at RTL freeze, with the flow unchanged since `route_reserve_1 <route_reserve_1.rst>`_.

============================== ============================ ============================
Figure                         Before (5b7d17f, rebuilt)    Route 3 (41795d1)
============================== ============================ ============================
Cells, synthesized             55,332                       57,460
Flops                          11,823                       12,567
Utilization at the floorplan   51.0%                        52.5%
Overflow, first global route   93                           69
Overflow after repair          63                           35
Setup WNS at global route, SS  +2.6 ps                      +23.1 ps
Markers, detailed route        0                            0
Setup WNS, SS, routed          +33.7 ps                     +34.9 ps
Hold WNS, FF, routed           +10.1 ps                     +12.7 ps
Insertion, SS                  238.7 ps                     245.8 ps
Earliest sink, SS              184.1 ps                     191.9 ps
Skew, SS                       44.1 ps                      43.3 ps
Cells, routed                  65,655                       70,155
Hold cells                     3,285                        5,592
Utilization, routed            53.8%                        55.8%
SLVT share                     8.1%                         8.6%
============================== ============================ ============================

The figures are the flow's own, from the stage logs. The earlier layout was rebuilt from 5b7d17f on this
machine and matched `signoff_slice_5 <signoff_slice_5.rst>`_'s cell count, so the flow is repeatable here.

The slots add 2,128 cells after synthesis, and the routed utilization stays 1.2 points under the floorplan
check's 57%. Hold cells rose by 2,307, which this run did not trace to their paths. The
global route still ends with overflow, 35 tracks, which detailed routing clears to 0 markers, and the item
stays listed in ``signoff/pending``.

The slice's sign-off on this layout is `signoff_slice_6 <signoff_slice_6.rst>`_.
