Slice route 2: register-group gates in the frozen outline
==========================================================

The slice's RTL gates its input queue entries, edge-2 slot, fill buffer entries and pending invalidation
register (commit c3405b7, `idle_power_2 <idle_power_2.rst>`_). In that record the floorplan still sized the
core from the netlist, and the 2,691 cells that the gates saved shrank the outline to 241.488 by 121.770 um,
which broke the outline frozen at RTL freeze. Commit 652416a takes the die as fixed at 243.216 by 122.580 um
and only reports the netlist's share of it, so the rows, the SRAM places and the pin channel are those of
release_1 again. ``make abstract-slice THREADS=8`` then built the slice from synthesis to its views.

============================== ========================= =========================
Figure                         Release_1                 Route 2 (652416a)
============================== ========================= =========================
Outline (um)                   243.216 by 122.580        243.216 by 122.580
Cells, synthesized             58,023                    55,332
Utilization at the floorplan   51.8%                     51.0%
Setup WNS at global route, SS  +19.1 ps                  +17.5 ps
Overflow, first global route   4,991                     13,334
Overflow after repair          3,231                     12,749
Markers, detailed route        0                         0
Setup WNS, SS, routed          +31.4 ps                  +31.4 ps
Hold WNS, FF, routed           +12.3 ps                  +13.2 ps
Insertion, SS                  241.5 ps                  240.5 ps
Earliest sink, SS              184.0 ps                  184.7 ps
Skew, SS                       43.3 ps                   44.0 ps
Cells, routed                  69,819                    67,282
Hold cells                     4,829                     4,912
Utilization, routed            54.7%                     54.1%
SLVT share                     8.2%                      7.9%
============================== ========================= =========================

The figures are the flow's own, from the stage logs of both builds. Insertion and skew are at SS
with the 5% derates and the common path credited.

The global route ends with four times the overflow of release_1, although the netlist is smaller. The new
gates' enables and clock nets were not studied as its cause in this run. Detailed routing cleared it to 0
markers, and the overflow stays listed in ``signoff/pending``.

The slice's sign-off on this layout is `signoff_slice_4 <signoff_slice_4.rst>`_.
