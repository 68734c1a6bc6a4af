Top route 4: chain 0 with the ring's flops inside
================================================

``make gds abstract-slice THREADS=4`` at commit 7151433, built first in a folder of its own while
`signoff_top_3 <signoff_top_3.rst>`_ still ran, then rebuilt in place by ``make gds THREADS=8`` with the
same figures. The slice was unchanged to the byte. The one change from `top_route_3 <top_route_3.rst>`_ is
the order of the branches in each top chain: chain 0 now takes the core branch, the ring's, then the
branches of slices 0 and 4, so both of its ends are on the core clock. Each chain still crosses between
branches 3 times (chain 0) or once (chains 1 to 3). This is the layout of `signoff_top_4
<signoff_top_4.rst>`_ and `flat_3 <flat_3.rst>`_.

================================== =========== =========== =========== ===========
Figure                             Placement   Clock tree  Global      Routed,
                                                           route       extracted
================================== =========== =========== =========== ===========
Setup WNS, SS (ps)                 +80.0       +22.0       -7.4        +1.5
Setup TNS, SS (ps)                 0           0           -8.8        0
Hold WNS, worse of SS and FF (ps)  +20.3       +10.1       +10.0       +12.6
Overflow (tracks, 0.5 held back)   --          --          2,715       --
Markers                            --          --          --          0
Hold cells                         --          1,805       5,448       6,715
Cells                              51,953      54,620      58,263      59,534
Cell area (um2)                    7,832       8,166       8,396       8,467
Clock insertion, SS, max (ps)      --          646.3       687.4       638.0
SLVT share (%)                     10.4        10.2        9.5         9.3
================================== =========== =========== =========== ===========

The new order costs 671 more hold cells than top_route_3 and ends 1.3 ps better at SS. The worst paths
in the flow stay on the host read response inputs.
