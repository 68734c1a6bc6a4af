Top route 2: port registers off the unit gates, dense bump meshes
=================================================================

``make final-top THREADS=8`` from synthesis, with the views of the slice from `signoff_slice_2
<signoff_slice_2.rst>`_, after three RTL changes that the first sign-off called for (commits db0fd7a, e32d17a
and f0f7115), the constraint changes of c52481c and the denser M8 and M9 meshes of c7eccee. It took 17
minutes.

The miss of `top_route_1 <top_route_1.rst>`_ came from the ports' valid bits reaching the root clock gates of
``u_xbar`` and ``u_inval`` in the same cycle. Their port registers now run on the free core branch, and the
gates open from registered state. The routed top met setup in the flow with that change alone (+3.0 ps at SS,
an intermediate build of db0fd7a). The later builds of the same day added the scan_clk changes below:

- ``core_rst_n`` is registered on ``scan_clk`` before it starts the divider (``u_test.divider_start``).
  That register's input is not timed in func and mbist, because its one reader is ANDed with
  ``test_mode``. Before that exception, the flow's hold repair stopped on it at -166.2 ps and left 6 port
  paths at FF short by up to 18.9 ps.
- The capture sequencer keeps its own copy of the divider's first stage.
- One build tried to take the tree builder's padding out of the sequencer's branch (42 buffers) and to mend
  hold in shift as a second pass. The shift pass, in a session with both corners loaded, put 2,691 hold
  buffers on paths that func shares and left func setup at -455.2 ps at SS, so both steps were dropped.

================================== =========== =========== ===========
Figure                             Clock tree  Global      Routed,
                                               route       extracted
================================== =========== =========== ===========
Setup WNS, SS (ps)                 +21.6       -0.9        +0.5
Setup TNS, SS (ps)                 0           -1          0
Hold WNS, FF (ps)                  +10.0       +9.9        +10.1
Overflow (tracks, 0.5 held back)   --          13,104      --
Markers                            --          --          0
Hold cells                         3,778       10,379      10,421
Cells                              56,444      63,045      63,091
Clock insertion, SS, max (ps)      659.6       725.5       659.7
Register spread, SS (ps)           278.5       --          277.1
================================== =========== =========== ===========

The spread of the top's own tree is unchanged from the first route: the tree builder balances the gated
unit branches against the free ones coarsely, and the earliest registers sit at 392 ps against a mean of
584 ps. That still drives the hold cell count and the skew through the hierarchy.
