Top route 6: slice views with wires, port reference on the core branch
======================================================================

``make abstract-slice gds THREADS=8``, first at commit 032109c and then at commit e31f069, the layout that `release_1
<release_1.rst>`_ rebuilt to the same figures. Three changes reached the first layout after `top_route_5
<top_route_5.rst>`_:

* Every branch of ``u_test`` selects its functional clock with a clock gate on ``core_clk`` or
  ``ring_clk`` (commit 57b1779, review row R4-7).
* The slice's timing views are written from a read-back SPEF (commit 9b0a494). The views of top_route_5
  carried no wire delays, so the top was balanced and timed against a slice that was faster than built: at
  SS ``rsp_valid`` came 282.7 ps after the clock against 447.4 ps, and the view's clock latency was 154 ps
  against 220 ps (`handoff_1 <handoff_1.rst>`_).
* The functional port budgets count from the register nearest the mean of the core branch (commit b4c052f,
  032109c). With the mean over every register, the reference landed on slice branch 1's response buffer,
  whose latency at FF fell short of the port registers'. Hold repair then put five hold cells into
  ``te2_req_offset[38]``, and a slack run of the sign-off on the layout with the new views alone missed setup
  by 24.0 ps at SS there (24 of 23,966 endpoints).

The slice came out of its own rebuild the same to the byte (DEF by SHA-256).

================================== =========== =========== =========== ===========
Figure                             Placement   Clock tree  Global      Routed,
                                                           route       extracted
================================== =========== =========== =========== ===========
Setup WNS, SS (ps)                 +69.3       -8.3        -38.7       +0.5
Hold WNS, worse of SS and FF (ps)  +9.2        +10.1       +10.1       +10.0
Capture hold WNS, FF (ps)          --          +20.1       --          --
Overflow (tracks)                  --          --          22,263      --
Markers                            --          --          --          0
Hold cells                         --          2,278       7,380       7,487
Cells                              53,029      56,264      61,366      61,473
Cell area (um2)                    7,885       8,287       8,660       8,666
Clock insertion, SS, max (ps)      --          620.4       671.4       622.2
SLVT share (%)                     12.5        13.4        12.3        12.2
================================== =========== =========== =========== ===========

The final layout adds the checkerboard bumps and the grid of `top_ir_1 <top_ir_1.rst>`_ and a capture
hold margin of 30 ps (commit da5a6f6), after a slack run on the first layout missed hold by 3.1 ps at FF in
shift and capture on 24 paths inside ``u_ring`` (``configuration_hold[9]`` to ``desc_base[9]``):

================================== =========== =========== =========== ===========
Final layout (e31f069)             Placement   Clock tree  Global      Routed,
                                                           route       extracted
================================== =========== =========== =========== ===========
Setup WNS, SS (ps)                 --          -20.8       -230.2      +0.8
Hold WNS, worse of SS and FF (ps)  +9.2        +10.2       +10.3       +10.2
Capture hold WNS, FF (ps)          --          +30.0       --          --
Overflow (tracks)                  --          --          36,898      --
Markers                            --          --          --          0
Hold cells                         --          2,255       7,727       7,757
Cells                              53,014      56,254      61,726      61,757
Cell area (um2)                    7,882       8,316       8,743       8,745
Clock insertion, SS, max (ps)      --          615.8       683.1       620.9
SLVT share (%)                     12.8        13.8        12.4        12.4
================================== =========== =========== =========== ===========

The denser M7 over the slices raised the global route's overflow again, as top_ir_1 found, and the
setup figure at global route reads the congested estimate; the detailed route ended with no marker.

The routed column now comes from the extraction read back from SPEF (commit 56ae867). The layout with the
new views and the old reference had 10,155 hold cells, 67,041 cells and 30,996 tracks of overflow; the
reference on the core branch took 2,668 hold cells out.

Hold cells
----------

Each chain of hold cells was followed to the pin that it feeds:

============================================== =======
Load of the chain                              Cells
============================================== =======
D pins of top registers                        3,686
SI pins of top registers (shift paths)         1,757
Logic ahead of a register                      about 2,000
============================================== =======

By unit, 2,772 stand ahead of ``u_fetch`` registers, 1,293 ahead of ``u_xbar``, 445 ahead of ``u_ring``
and 276 ahead of ``u_inval``; the heads of the chains are mostly registers of the same units and the
boundary registers of the slice branches. At FF the lane, response and boundary registers on the slice
branches are clocked up to 135 ps before the core branch's registers (a path from
``g_boundary[1].inv_done_q`` at 349.8 ps into ``u_inval.done_seen[1]`` at 485.4 ps, FF, on the placement of
top_clock_2's trial B), because the branches were balanced at SS and scale differently. That class comes
from the unbalanced branches, not from a constraint. The class from a constraint that was too tight, the
port reference on a slice branch, is the one removed here. The scan paths need their hold cells, since
neighbours on a chain can sit on different leaves.

Global route
------------

The overflow lies at the crossbar in the spine's centre: of the 19,496 tracks of overflow in the congestion
report, 14,950 fall in x = 450 to 600 um and y = 140 to 200 um, mostly on M4 and M6 (11,467 and 5,395 tracks
of the first route). A trial placement with ``-routability_driven`` gave the same placement and the same
overflow, because the placer ended at an overflow of 0.098 before its routability step starts. The detailed
route ends with no markers, but the flow's rule of no overflow before the detailed route is not met.

The synthesis note SV-258
-------------------------

Synthesis warns that ``divider_a`` clocks blocks that read registers changing at the same edge of
``scan_clk``. The blocks are the select synchronizers of the phase-copy muxes, clocked by their phases, which
read ``capture_select``, a register of ``scan_clk``. Where a phase rises at the same ``scan_clk`` edge at which
``capture_select`` moves, the simulator takes the new value, while in the cells the phase edge comes after
``divider_a``'s clock-to-output and the timer holds the old value (hold is checked and met on that path). So
the cells see the select one phase edge later than the simulator, at most two ``scan_clk`` cycles. The
synchronizer's output then settles by edge k + 4.5 in the worst case, and the sequencer opens the stop gates
at edge k + 5 at the earliest, so the capture sequence is the same in both. The scan enable is the other
reader on those edges, and the stop gates are closed whenever it changes (the ``enable_window`` assertion).
This was settled by reading the RTL and the capture sequence; no simulation with delays was run.
