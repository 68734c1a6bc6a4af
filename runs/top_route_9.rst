Top route 9: gated test sides, register-group gates and hold padded after extraction
===================================================================================

The top was rebuilt four times in this record, each time from synthesis on the slice of the time. The layout
that was kept is the last, at commit 5679110, on the slice of `route_reserve_1 <route_reserve_1.rst>`_.

Changes
-------

- The test side of every clock branch became a clock gate and the divider rests low (section Clock
  branches of the specification). On the slice of `slice_route_2 <slice_route_2.rst>`_ that layout met
  setup by +17.3 ps at SS and hold by +13.0 ps at FF.
- Its slice sign-off then failed every gate-level run from a random start state (`signoff_slice_4
  <signoff_slice_4.rst>`_), because the branches start only after the exit sequence. Commit 912fc06 closes
  the port handshakes with the reset synchronizers. The same layout flow then gave +3.3 ps of setup, on
  ``host_rd_rsp_data[335]`` into ``u_fetch.u_response.capture_high[79]``, with the insertion at SS up from
  591.1 to 628.3 ps, so the ports' margin moves by some 15 ps between builds of nearly the same netlist.
- The register-group gates of the top (commits 3c18f80 to 3b0d1e6) and the reserve by layer at global
  route (8d9bef5) took the top from 37,517 to 31,679 cells at the floorplan and its first global route from
  18,315 to 6 tracks of overflow. Setup came out at +0.2 ps, again on the host read response inputs.

Hold padding before extraction
------------------------------

The worst path of that build, timed at SS and at FF in sessions of one corner each::

    host_rd_rsp_data[56] -> input15937 (BUFx3) -> hold21361 (HB4xp67) -> hold21362 (HB4xp67)
        -> hold25534 (BUFx2) -> hold25535 (HB2xp67) -> u_fetch.u_response.capture_line[56]/D
    SS setup:  slack +0.2 ps, four hold cells 136.1 ps of 147 ps of data path
    FF hold:   slack +42.6 ps against a repair margin of +10 ps

The routed repair never removes a hold cell, and the cells had been put in at the clock tree and at global
route, where the estimated clocks arrive 30 to 60 ps later than the extracted ones (route_reserve_1). Those
stages padded every path to +10 ps of hold on the estimate. Commit 07f940a lets them pad only misses of more
than 20 ps, and leaves the +10 ps margin to the repair on extracted wires:

============================= =================== =================== ===================
Hold margin before extraction +10 ps              0 ps                -20 ps (kept)
============================= =================== =================== ===================
Hold cells at the clock tree  not kept            2,047               1,143
Setup WNS, SS                 +0.2 ps             +8.2 ps             +33.9 ps
Hold WNS, FF                  +13.5 ps            +13.5 ps            +12.6 ps
Hold cells, routed            11,527              12,685              11,103
Cells, routed                 57,923              59,081              57,499
Insertion, SS                 643.9 ps            636.9 ps            644.7 ps
============================= =================== =================== ===================

A repair round for any gain on the routed layout (``-all_gains`` in the hook) left the +0.2 ps as it was.

Port buffers
------------

Sign-off of that layout (`signoff_top_7 <signoff_top_7.rst>`_) found ``cmd_valid`` without a buffer. Commit
5679110 keeps every buffer on a port's net from later repair (1,541 kept, against 1,000 kept by name before),
and the top was rebuilt from placement. That is the layout below.

Kept layout
-----------

============================== =============================== ===============================
Figure                         top_route_8 (142d20f)           Route 9 (5679110)
============================== =============================== ===============================
Cells, synthesized             37,517                          31,679
Overflow, first / after repair 17,401 / 30,858                 12 / 20
Markers                        0                               0
Setup WNS, SS                  +15.8 ps                        +29.5 ps
Hold WNS, FF                   +12.6 ps                        +10.1 ps
Cells, routed                  67,179                          57,901
Hold cells                     9,162                           10,899
Cell area                      9,588 um2                       8,536 um2
SLVT share                     15.1%                           18.6%
Insertion, SS (flow)           607.2 ps                        655.2 ps
============================== =============================== ===============================

The figures are the flow's own, in func mode. Its sign-off is `signoff_top_8 <signoff_top_8.rst>`_.
