Slice detailed route 1: clean first route
=========================================

``make final-slice`` (``flow/gmtt_slice/final.tcl``) routes `slice_groute_2 <slice_groute_2.rst>`_ in
detail on M2 to M6 along its guides. Timing is then repaired on extracted wires, with the crosstalk
buffering left out, and the rows are filled. The run writes ``6_final.odb``, ``.def``, ``.v`` and
``.gds``, and the three timing views and the LEF abstract come from this layout. Eight threads were used.

The route converged in six iterations and about five seconds of wall time::

    [INFO DRT-0199]   Number of violations = 5111.
    [INFO DRT-0199]   Number of violations = 1031.
    [INFO DRT-0199]   Number of violations = 382.
    [INFO DRT-0199]   Number of violations = 121.
    [INFO DRT-0199]   Number of violations = 81.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO RCX-0910] Routed: setup slack 31.641, total 0.000, hold slack 11.655, pins at or over limits 0.

The repair on extracted wires found nothing to do. Setup came out 20 ps better than the global route's
estimate, as expected for ASAP7.

========================== ================= =================
Figure                     Global route      Routed, extracted
========================== ================= =================
Setup WNS, SS (ps)         +11.2             +31.6
Setup TNS, SS (ps)         0                 0
Hold WNS, SS (ps)          +31.1             +31.1
Hold WNS, FF (ps)          +11.5             +11.7
Clock insertion, SS (ps)   272.4             251.5
Clock skew, SS (ps)        --                40.7
Markers                    --                0
Cells (no fill)            67,914            67,914
Utilization                54.3%             54.3%
SLVT share                 9.5%              9.5%
========================== ================= =================

Insertion and skew are the flow's own figures at SS with the 5% derates and the common path credited.
The sign-off's own figures for this layout are in `signoff_slice_1 <signoff_slice_1.rst>`_.
