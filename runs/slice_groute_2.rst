Slice global route 2: pin channels sized by their pins
======================================================

`slice_groute_1 <slice_groute_1.rst>`_ overflowed by 32,209 tracks, most of it on M3 and M5 in the
channel between ``u_ctx`` and ``u_desc``. This run changes five things, each aimed at that channel:

- The free width of the core is shared among the three pin channels by the signal pins that face each
  one (786, 276 and 276), so the first channel is 68.26 um wide and the other two 23.92 um. Equal
  channels had given the 786 pins the same width as 276.
- The M5 straps take the M6 pitch of 4.32 um. At 2.16 um they and their via stacks took about a fifth of
  M3 and M5.
- Hold repair may use the two-pin delay cells HB1xp67 to HB4xp67, which the fractional-drive bar had
  excluded, so a hold fix takes one cell where it took two or three BUFx2.
- Placement density is 0.50 rather than 0.62, and the second global placement is routability-driven, so
  the placer no longer packs the channel in front of ``u_desc``.
- The core is sized at 51.5% for the netlist, because the tree and hold repair add about three points,
  and the routed slice must come out at 54%.

The router still counts overflow, because half of each layer is held back for detailed routing. It reports
no gcell above what detailed routing can fill::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M3              546123        340692           62.38%             0 /  5 / 7193
    M5              473698        236212           49.87%             0 /  4 / 6096
    Total          2090730       1100236           52.62%             9 /  9 / 16090
    [INFO GRT-9011] Tightest area (65.0, 77.5) (67.3, 79.8) um: 97% of what detailed routing can fill;
    0.0% of the die is above 100%.

The tightest spot is still in the first channel, but now below 100%. This run therefore went on to
detailed routing (`slice_route_1 <slice_route_1.rst>`_), which finished with no markers.

========================== ================= =================
Figure                     slice_groute_1    slice_groute_2
========================== ================= =================
Setup WNS, SS (ps)         +15.5             +11.2
Hold WNS, FF (ps)          +10.6             +11.5
Overflow after repair      32,209            10,630
Tightest gcell             101%              97%
Clock insertion, SS (ps)   254.1             272.4
Hold cells                 3,018             3,115
Cells                      67,220            67,914
Utilization                57.1%             54.3%
========================== ================= =================

Most hold cells pad scan shift paths. In the routed netlist of this flow 1,594 delay cells drive a scan
flop's SI pin and 1,019 drive another delay cell. The flow leaves ``scan_en`` free, so shift paths get hold
repair at the functional clock's tree, where neighbouring flops on different leaves differ by up to 50 ps.
Stitching the chains by clock leaf rather than by place would save most of them. That is not tried yet.
