Top route 1: first clock tree, route and GDS of the top
=======================================================

``make final-top`` takes the placed top through ``flow/gmtt_top/cts.tcl``, ``route.tcl`` and ``final.tcl``
with the views of the routed slice (`slice_route_1 <slice_route_1.rst>`_), eight threads, in about ten
minutes. The tree builder counts each slice's clock pin with the view's ``max_clock_tree_path`` (167 ps at
SS), so the top's lane and response registers on a slice's branch are clocked later than the slice pin. The
route is clean and the GDS holds the slice's layout eight times.

================================== =========== =========== ===========
Figure                             Clock tree  Global      Routed,
                                               route       extracted
================================== =========== =========== ===========
Setup WNS, SS (ps)                 -158.6      -153.4      -99.0
Setup TNS, SS (ps)                 -5066       -8133       -869
Hold WNS, FF (ps)                  +10.4       +10.4       +14.1
Overflow (tracks, 0.5 held back)   --          9,196       --
Markers                            --          --          0
Hold cells                         3,369       9,689       11,851
Cells                              55,750      62,070      64,238
================================== =========== =========== ===========

The global route's tightest gcell, at (458.3, 207.5) um in the spine under the requester pins, was at 100%
of what detailed routing can fill. The detailed route converged from 17,376 markers to none.

Setup misses at SS, from ``reports/6_final.worst.rpt``::

     slack  depth  startpoint                   endpoint
     -99.0      8  cmd_valid                    u_test.u_inval_gate.u_cell/ENA
     -59.2     10  cmd_valid                    u_inval.command_tag[2]$_SDFFE_PP0P_/D
     -46.9      8  te0_req_valid                u_test.u_xbar_gate.u_cell/ENA
     -19.6     14  u_core_reset_sync.stage[2]   u_xbar.g_arbiter[5].lane_q[57]$_SDFFE_PP0P_/D

The SDC references port delays to the mean arrival of ``core_clk``, 535 ps here, because the top's registers
are clocked after the slices' trees. A unit's root clock gate sits at the head of its tree and is clocked
at about 304 ps. The enable path from a port to that gate therefore loses about 230 ps against a register's
path. ``u_inval``'s and ``u_xbar``'s clock enables are the OR of their ports' valid bits with their own
state (``gmtt_inval.sv`` ``active``, ``gmtt_xbar.sv`` ``active``), so the command and request ports reach
the gate's enable through eight levels in the same cycle. Registering those enables, or opening the gate a
cycle early from a registered copy of the ports, would remove the miss. That is an RTL change, and it is
left to the next pass.

Hold repair took 11,851 delay cells. Of those, 6,967 drive another delay cell, 2,049 a scan flop's D pin and
about 1,900 a scan flop's SI pin. The top's own tree spreads its registers from 364 to 548 ps at SS
(CTS-0901), so shift paths and paths between branches need long chains. A tree balanced more tightly, and
chains stitched by clock branch, would save most of them. Neither is tried yet.
