Top route 3: chains by branch, setup margin
==========================================

``make gds abstract-slice THREADS=8`` from synthesis at commit 64ccafd, in a fresh build folder. The slice
was rebuilt with the new stitching procedure and came out the same to the byte as the one of
`signoff_slice_2 <signoff_slice_2.rst>`_ (6_final.def, the LEF and the three Liberty views compared by
SHA-256), since its one clock root gives it the old order. The top took about nine minutes.

Two changes came from `signoff_top_2 <signoff_top_2.rst>`_:

- The top's chains visit their clock branches one after another, with two HB4xp67 at each crossing
  (commit d4e15f8). Chain 0 crosses three times, chains 1 to 3 once each. Stitched by place, chain 0 had
  crossed between the core, ring and slice branches at every few flops, and 441 of those hops missed hold
  in shift at FF.
- Setup is repaired to a margin of 20 ps (commit 016b175), because sign-off read the request-port paths
  19 ps worse than the flow.

The SDC change of 64ccafd (the shift enable's bound) is read only in shift and capture, which the flow does
not time.

================================== =========== =========== =========== ===========
Figure                             Placement   Clock tree  Global      Routed,
                                                           route       extracted
================================== =========== =========== =========== ===========
Setup WNS, SS (ps)                 +77.6       +10.2       +7.3        +0.2
Setup TNS, SS (ps)                 0           0           0           0
Hold WNS, worse of SS and FF (ps)  +20.4       +10.1       +8.6        +12.4
Overflow (tracks, 0.5 held back)   --          --          4,118       --
Markers                            --          --          --          0
Hold cells                         --          1,751       4,749       6,044
Cells                              52,246      54,373      57,371      58,672
Clock insertion, SS, max (ps)      --          647.5       685.7       661.6
SLVT share (%)                     11.3        --          10.0        9.7
================================== =========== =========== =========== ===========

Against `top_route_2 <top_route_2.rst>`_ the global route needs 4,749 hold cells instead of 10,379, and
the routed top has 58,672 cells instead of 63,091. Most of the old hold cells sat on scan hops between
the core branch and the slices' branches, which are one clock in func and were mended there.

The margin of 20 ps was not reached. The router's setup repair after global routing changes only the
cells of failing paths, and the repair on extracted wires mends hold alone, so the routed top ends at
+0.2 ps at SS, as before. Its worst paths now run from the host read response pins
(``host_rd_rsp_data``) into ``u_fetch.u_response``'s capture registers, at +0.2 to +1.5 ps.
