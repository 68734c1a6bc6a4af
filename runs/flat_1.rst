Flat timing 1: the whole hierarchy, and the core clock through it
=================================================================

``make flat-timing`` and ``make hier-clock`` read the routed netlists and the SS and FF parasitics that the
sign-off extracted for `signoff_slice_1 <signoff_slice_1.rst>`_ and `signoff_top_1 <signoff_top_1.rst>`_
(layouts of `slice_route_1 <slice_route_1.rst>`_ and `top_route_1 <top_route_1.rst>`_). Each slice copy
gets the slice SPEF by instance path. 1,935 of 647,699 drivers have no parasitics, all of them unused inputs
or unloaded outputs. The eight sessions took about eight minutes at two threads. Run with the scripts of
commit 3730a3b.

======== ====== ============= ============= ============ ============
Mode     Corner Setup WNS     Setup TNS     Hold WNS     Hold TNS
======== ====== ============= ============= ============ ============
func     SS     -159.0        -9,945        -0.9         -1.4
func     FF     +67.7         0             -16.1        -142.7
mbist    SS     -159.7        -10,188       -0.9         -1.4
mbist    FF     +67.7         0             -16.1        -142.7
shift    SS     -1,721.1      -5,918,160    -382.9       -3,388
shift    FF     -1,333.6      -3,321        -293.8       -8,189
capture  SS     -1,725.8      -24,214       -393.3       -3,507
capture  FF     -1,334.1      -19,045       -298.9       -8,415
======== ====== ============= ============= ============ ============

Figures are in ps. Every worst path lies in the top's own logic. In func and mbist they are the paths of
`top_route_1 <top_route_1.rst>`_, from ``cmd_valid`` and ``te0_req_valid`` into the root clock gates of
``u_inval`` and ``u_xbar``, 60 ps worse than in the flow because the flat SDC takes the mean arrival of
``core_clk`` over the slices' registers too. Hold at FF misses by up to 16.1 ps on the command completion
outputs (``u_inval.cmd_cpl_status[1]`` to ``cmd_cpl_status[1]``).

In shift and capture the misses come from the ``scan_clk`` tree. The tree builder put the phase divider's
flops at 54 ps and the test sequencer's flops (``u_test.run``, ``u_test.state``) at 730 ps
(``4_cts.log``: ``Latency 241.2 - 776.9 ps, skew 535.8 ps`` for scan_clk), because it balanced the divider
as the root of the four phase clocks. The sequencer's hold from the divider then misses by 383 ps, and
``core_rst_n`` into the divider misses setup by 1.7 ns::

    -1721.1  scan_ph0 scan_clk  core_rst_n -> u_test.divider_b$_SDFF_NP0_/D
    -382.9   scan_clk scan_clk  u_test.divider_a$_SDFF_PP0_/QN -> u_test.run[3]$_SDFFE_PP0P_/D

A tree for ``scan_clk`` built on its own, with the divider and the sequencer balanced against each other,
is the next step. The flow times func alone, so none of these test-mode paths were repaired.

The core clock through the hierarchy (func, SS, 5% derates, common path credited, 104,364 sinks with 48
SRAM clock pins)::

    Level           Sinks  Earliest ps    Latest ps      Mean ps
    top              9732        446.0        562.6        500.2
    u_slice4        11829        507.1        608.0        554.4
    HIER CLOCK FAIL: skew 152.1 ps (limit 100), insertion 608.0 ps (limit 595)

The top reaches the slice pins at 358 to 365 ps, against the 300 ps planned, and the slices add up to 250
ps. The top's own registers are clocked about 50 ps before the slices' registers on average, because the
slice view gives a clock tree path of 167 ps at SS, while the slice's own sinks lie 190 to 250 ps behind
its pin. Balancing the top's tree to the slice's measured latency, and a shorter route from the clock port
to the slice pins, are the fixes to try.
