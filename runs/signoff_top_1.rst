Top sign-off 1: first whole run on the routed top, stopped in DRC
=================================================================

``signoff run signoff/gmtt_top.toml -j 4 --record`` on the layout of `top_route_1 <top_route_1.rst>`_ at
commit 89bf890, in all four modes at SS, TT and FF. The power sources were the 140 VDD and 120 VSS bumps of
the 50 um array. The slices entered as the routed LEF, GDS and SS, TT and FF views of
`slice_route_1 <slice_route_1.rst>`_. The run was stopped after 100 minutes, before it ended, because the DRC
deck had checked only 288 of the die's 694 windows, at about four windows a minute. No report.json and no row
of ``runs/signoff.csv`` were written. The groups that finished::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 53 s
    FAIL  structure    4 of 6 items passed, 55 s
            fail constant_output: 27 constant outputs not listed under [[allow]] what = "constant_output":
                 host_rd_req_addr[0], host_rd_req_addr[1], host_rd_req_addr[2], host_rd_req_addr[3],
                 host_rd_req_addr[43] and 22 more
            fail unread_input: 37 unread inputs not listed under [[allow]] what = "unread_input": cmd_data[36],
                 cmd_data[37], cmd_data[38], cmd_data[39], cmd_data[40] and 32 more
    PASS  design       14 of 14 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  bench        17 of 17 items passed, 507 s
    FAIL  gatesim      0 of 24 items passed, 529 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: gmtt_slice_egress.sv:121: Assertion
                 failed in gmtt_tb.dut.u_u_slice0.u_egress: response credits beyond the limit
    PASS  coverage     6 of 6 items passed, 893 s
    PASS  rtl          6 of 6 items passed, 1558 s
    PASS  lvs          7 of 7 items passed, 1633 s
    PASS  grid         7 of 7 items passed, 1835 s
    PASS  mutants      2 of 2 items passed, 2013 s
    FAIL  crossings    8 of 12 items passed, 2651 s
            fail unlisted/func: 103 crossings with no [[crossing]] entry: u_ring.configuration_ack (core_clk)
                 to u_ring.u_configuration_ack_sync.stage[0] (ring_clk), ...
    PASS  macros       7 of 7 items passed, 2660 s

Seven of the twelve timing sessions had finished. Their worst slacks, from each session's ``sta.tsv``:

======== ====== ============ ============
Mode     Corner Setup (ps)   Hold (ps)
======== ====== ============ ============
func     SS     -121.0       +39.4
func     TT     +20.3        +22.8
mbist    SS     -121.0       +39.4
mbist    TT     +20.3        +22.8
mbist    FF     +92.7        +14.0
shift    SS     -1,667.2     -382.8
shift    TT     -1,429.0     -320.6
======== ====== ============ ============

func at FF, shift at FF and capture at SS, TT and FF did not finish. Flat timing covers every mode and corner
of the same layouts (`flat_1 <flat_1.rst>`_). The func and shift misses are the ones that flat timing
explains there, about 40 ps milder because the top's SDC here takes the mean clock arrival over the top's
registers alone.

The crossings failed because the ring's handshake and hold registers had been renamed in the RTL
(``configuration_request``, ``configuration_ack``, ``configuration_hold``), so two entries matched nothing.
The stop enables from ``u_test.run`` into the root clock gates also had no entry. Both are corrected in
``signoff/gmtt_top.toml``. A second run of the crossings, power and IR groups alone then passed the
crossings (13 of 14 items, the last one asking to remove the pending row) and power (568.3 mW, each slice
counted at the 68.58 mW of its own run), and stopped in IR::

    ERROR ir           drop/VDD: power.sources: ['M9', 25.0, 25.0] lies on no wire of VDD
                       drop/VSS: power.sources: ['M9', 50.0, 50.0] lies on no wire of VSS

The M8 and M9 straps lie on x and y = 49.2 + 50k um for VDD and 24.2 + 50k um for VSS, not on the grid
from (25, 25) that ``scripts/bumps.py`` had assumed. The script now reads each net's strap crossings from the
DEF and puts a bump on each (120 VDD and 140 VSS points). With those points the IR group fails::

    FAIL  ir    drop/VDD: 7.2563 % (at most 1.8), 50.8 mV at u_slice4 (125.64, 65.7)
                drop/VSS: 5.1477 % (at most 1.8), 36 mV at u_slice7 (885.24, 66.084)

``make ir-sum`` adds the slice's drop and scales both to 1.25 times the workload's power: 9.51% on VDD and
6.88% on VSS against 3%. The worst points lie inside slices, under the M9 mesh, so the feed from the mesh
down to the slices' M6 pins is the first thing to examine.

Not run on this layout: DRC past window 288, parasitics, slack, corners, clocks, electrical, sdc,
constrained, exceptions, placement, routing and record. The next whole run should leave out drc with
``--only`` until the rest passes, and run DRC alone with a longer patience.
