Top IR 1: checkerboard bumps and a denser top grid
==================================================

In `signoff_top_5 <signoff_top_5.rst>`_ the top missed its static IR limit of 1.8% (2.53% on VDD at
``u_slice7``, 3.27% on VSS at ``u_slice5``), and ``make ir-sum`` gave 3.60% and 4.54% against 3% at 1.25
times the workload's power. The bump map also broke the 50 um pitch, because VDD sites on the grid from
(25, 25) um and VSS sites on the grid from (50, 50) um stood 35.4 um apart. This record covers the
diagnosis on that run's ``ir/VDD.*.csv`` and ``ir/VSS.*.csv``, the grid that followed, and two layouts from
``make gds THREADS=4``: a first one at commit 51b15e0 and the final one at commit ddfe8aa. The netlist is
that of top_route_5, synthesized again to the same hash.

Where the drop was taken
------------------------

The sign-off's static analysis (OpenROAD's ``analyze_power_grid``, with the resistances, instance powers
and feed points of signoff_top_5's ``ir/VDD.tcl`` and ``ir/VSS.tcl``) was run again on that layout with
the feed moved down the stack: every M9 strap of the rail held at the supply, then every M8 strap, then
every M7 strap. The differences give the part of the worst drop taken in each segment:

=========================================== ========== ==========
Segment                                     VDD (mV)   VSS (mV)
=========================================== ========== ==========
Bumps into the M9 and M8 meshes             8.9        14.1
V8 and M8                                   0.6        0.6
V7 and M7                                   1.3        1.3
V6 and the M6 pins, to the slice's node     7.0        7.0
Whole drop, as signed off                   17.7       22.9
=========================================== ========== ==========

Inside a slice the top sees nothing. The slice's own run gives 0.35% and 0.36%
(`signoff_slice_3 <signoff_slice_3.rst>`_).

The last segment comes from the way the analysis treats a hardened block. It joins the block into one node
that is tied to the centre of each of its pin shapes, and a slice's pins are 28 M6 straps of each rail
that span its width. In ``ir/VDD.current.csv`` the current of ``u_slice4`` leaves the grid at the 28
points x = 125.64 um, the slice's centre line, at 2.0 to 6.8 mA each and 97.6 mA in all::

    M6,125.1120,24.6600,M7,125.1120,24.4150,4.756e-03
    M6,125.1120,24.6600,M6,125.6400,24.6600,5.427e-03

The V6 array next to that line passed 4.76 mA through its 6 cuts, and the 0.53 um of M6 pin from it to
the node carried 5.43 mA. So the measured drop is set by how the grid feeds a line of 122 um at each slice's
centre, and it grew from slice to slice with the distance from that line to the nearest VDD strap on M7
and to the nearest column of VDD bumps:

============ ============= ============= ============= =============
Slice        4             5             6             7
============ ============= ============= ============= =============
M7 strap     0.53 um       1.31 um       2.10 um       1.47 um
Bump column  0.6 um        3.8 um        7.0 um        10.2 um
VDD drop     11.3 mV       14.5 mV       16.3 mV       17.7 mV
============ ============= ============= ============= =============

The north row's slices, at the same x, measured within 0.2 mV of these.

With each pin strap cut into 56 pieces in a copy of the slice's abstract, so that the analysis draws the
slice's current along its straps, the same layout gave 2.46 mV on VDD and 2.76 mV on VSS. The abstract
was left as it is, and the grid below is sized to meet the limit as the sign-off measures it.

VSS was a quarter worse because all of its excess lay in the first segment (14.1 against 8.9 mV). VSS
had 120 bumps against 140, so each carried 6.75 mA against 5.79 mA, and none of them stood on the outer
rows at y = 25 and 325 um, above the far halves of the slices. Below M9 both rails measured alike.

The grid
--------

The bumps now stand on one 50 um grid from (25, 25) um, VDD and VSS alternating as a checkerboard, 70 of
each (``flow/gmtt_top/bumps.csv``). That halves the bumps of VDD, so each of them carries 11.6 mA, and the
grid had to take the rest:

========================== ================================ ===========================================
Item                       signoff_top_5                    Now
========================== ================================ ===========================================
Bumps                      140 VDD and 120 VSS, 35.4 um     70 and 70, 50 um apart
M8 and M9, per rail        2 um every 10 um                 2 um every 6.25 um, 1.125 um gaps
Pad under a bump           one strap of its rail            three VDD or two VSS straps
M7, per rail               0.544 um every 4.352 um          0.544 um every 2.176 um over the slices
V6 onto a slice pin        3 × 2 cuts                       3 × 7 cuts
========================== ================================ ===========================================

The steps were tried on floorplans with the analysis run by hand, which leaves out the top's own 20.7 mW
because its cells are not placed yet:

============================================================== ========== ==========
Floorplan                                                      VDD (mV)   VSS (mV)
============================================================== ========== ==========
Checkerboard and the new M8 and M9 meshes                      13.9       14.8
Same, with a pin shape over each of the slice's V5 vias         1.1        1.6
Also 3 × 7 V6 cuts                                             12.7       13.5
Also M7 every 2.176 um over the whole block (first layout)     9.6        11.0
M7 every 2.176 um over the slices alone (final layout)         8.5        11.5
============================================================== ========== ==========

The first layout met the limit, but its global route ended 42,515 tracks over the adjusted capacity,
against 4,563 for top_route_5, because the denser M7 over the spine pushed the top's vertical wires down
onto M3 and M5, where the first route pass overflowed by 12,431 and 10,090 tracks. In the final layout the
slices' own grids draw the dense M7 straps, snapped to the M7 tracks, and the spine and channels keep one
pair every 4.352 um. Its first route pass ended 24,277 tracks over, against 44,516.

Results
-------

``signoff run signoff/gmtt_top.toml --only power,ir -j 4`` on each layout (build/signoff/top_ir_1 and
build/signoff/top_ir_2), and ``make ir-sum`` with the slice of signoff_slice_3:

========================================= ================ ================ ================
Figure                                    signoff_top_5    First layout     Final layout
========================================= ================ ================ ================
Static drop VDD, top (%)                  2.53             1.37             1.21
Static drop VSS, top (%)                  3.27             1.58             1.65
At 1.25 x, slice and top, VDD (%)         3.60             2.15             1.95
At 1.25 x, slice and top, VSS (%)         4.54             2.42             2.51
Power at TT (mW)                          567.09           567.26           566.70
Global route over adjusted capacity       4,563            42,515           not read, below
Routed setup WNS, SS (ps)                 +12.1            +0.1             +0.7
Routed hold WNS, SS and FF (ps)           +10.1            +14.0            +13.5
SLVT share (%)                            14.4             20.7             13.1
Detailed route markers                    0                0                0
========================================= ================ ================ ================

The final run, with the ir items from its report.json and the last line of ``make ir-sum``::

    PASS  power        4 of 4 items passed, 364 s
    FAIL  ir           2 of 3 items passed, 1557 s
          fail pending/*: nothing fails under the pending row gmtt_top:ir: remove the row
    drop/VDD  pass  1.2093 % (at most 1.8), 8.46 mV at u_slice7 (885.24, 65.7)
    drop/VSS  pass  1.6471 % (at most 1.8), 11.5 mV at u_slice7 (885.24, 66.084)
    IR SUM PASS: worst rail VSS at 2.505% of the supply, slice and top at 1.25 times the workload's power
    (limit 3%)

The ir check fails only on its pending row, which must go, with the ir_sum row. On the final layout
``signoff run --only grid,macros,routing`` (build/signoff/top_ir_2_layout) passed 7, 7 and 6 items, with
no shorts or opens on the new straps and vias.

The final route's overflow hook reported 0, which is wrong. After the repair the incremental route
started from 2,834 tracks over and ended with 4 gcell edges short of tracks, and for that ending the
router prints no total for the hook to read. The detailed route then finished with no marker.

The floorplan check now holds the bump map to the pitch. ``make check-floorplan`` passes on the placed
top, and ``tests/test_check_floorplan.py`` fails the two broken copies::

    FAIL top: bump pitch 35.4 um between R0C0 (VDD) and R0C1 (VSS), at least 50
    FAIL top: sign-off feed points lie under the bumps of their own rail (1 elsewhere, ...)

Not run on the final layout: slack, electrical, clocks and every check outside power, ir, grid, macros,
routing and drc. The routed setup slack of +0.7 ps is the flow's own figure, and earlier sign-offs read the
request ports up to 19 ps worse than the flow did, so the next whole sign-off must time this layout. The
drop in shift with every chain toggling was not run.
