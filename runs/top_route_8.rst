Top route 8: requester pins spread, test_mode moved south, one port reference for the scan phases
==================================================================================================

The top's sign-off in `release_1 <release_1.rst>`_ failed on setup (-4.6 ps at SS on seven host read
inputs) and on one slew (328.4 ps against 320 ps at ``rebuffer1126/A``). Its own checks missed flat timing
on test-mode port paths, found ``test_mode`` on the north edge, and broke the rule of no overflow before
detailed routing. This run fixes the first four at their cause and tried two fixes of the overflow. The
slice is unchanged (its DEF and views are those of release_1 by SHA-256).

Causes
------

The slew miss is on the wire of ``te2_req_offset[44]``. The pin placer put the 812 requester pins into the
80 um of the north edge above the crossbar (x = 478 to 558 um). Over the north row the slices' M7 supply
straps take half of M7, and a wire must keep its spacing from them, so about 5 free tracks remain per micron,
some 400 in that window. The wire of ``te2_req_offset[44]`` therefore ran 54 um east along the edge on M4
and M6, down M7 at x = 608.7 um and 54 um back west in the spine, about 240 um in all against 133 um straight
down.

``test_mode`` stood among the requester pins because the pin script and the floorplan check took every name
that begins with ``te`` for a requester port.

The flat run's hold misses on ``scan_in[1]`` (-19.5 ps, shift FF) and the host read inputs (-15.9 ps,
capture FF) came from the port reference of the scan phases. It was the mean arrival over every register of
the phase, which in the flat run holds the slices' registers too, so the flat run and the top's own run took
different references.

The overflow at the crossbar is set by the global route's reserve. The wires that cross the spine take 65%
of the raw M4 and M6 tracks (specification, section Die and spine), and the route keeps half of every layer
for the detailed router.

Fixes
-----

* ``flow/gmtt_top/pins.tcl`` places the pins as before, then spreads the requester pins evenly over 320 um
  about their mean, in the pin placer's order, on M7 tracks clear of the straps (1,644 tracks for 812 pins,
  x = 352.1 to 672.1 um). Requester ports are matched as ``te<r>_``, so ``test_mode`` goes to the south edge,
  and ``scripts/check_floorplan.py`` matches them alike (its new failing case moves ``test_mode`` north).
* ``constraints/gmtt_top.sdc`` takes each scan phase's port reference with the slices' registers left out,
  as ``core_clk`` already did, so the top's run and the flat run use one reference.
* ``flow/gmtt_top/final.tcl`` aims the repair on extracted wires at 15 ps of setup and 10% of slew, since
  sign-off read the host read inputs 5.4 ps later than the flow (top_route_7 met with 0.1 ps at an aim of
  10 ps).

The overflow figure of the global route read 0 whenever the route log held neither the congestion table's
total, whose pattern broke on the narrow columns of small figures, nor the summary line, which an
incremental route that ends near zero does not print. The stage now stops instead, the table's pattern takes
any spacing, and the incremental route prints its table. Trial B's first figure read 0 where the table said
9 tracks, which is how it was found.

Results
-------

Trial A has the fixes above and is kept (commit 142d20f builds it, DEF identical by SHA-256). Trial B also
kept a quarter of M4 to M7 at global route, and trial C moved the clock nets to M5 to M7 on top of B. Sign-off
rows are ``signoff run signoff/gmtt_top.toml --only slack,electrical`` on each layout. Flat rows are ``make
flat-timing`` and ``make hier-clock`` on that run's netlist and parasitics, with the slice's from release_1.
Trial C's clock rows used the flow's own extraction, which gave B 170.2 ps of skew against 164.9 ps with
the sign-off's.

=================================== ============= ============= ============= =============
Figure                              release_1     A (kept)      B             C
=================================== ============= ============= ============= =============
Overflow, first global route        38,484        17,401        9             5
Overflow after repair               36,898        30,858        9             5
Setup WNS at global route, SS       -230.2 ps     -59.9 ps      -53.5 ps      -15.3 ps
Flow's final setup WNS, SS          +0.8 ps       +15.8 ps      +12.2 ps      +16.0 ps
Flow's final hold WNS, FF           +10.2 ps      +12.6 ps      +12.6 ps      +10.1 ps
Markers after detailed route        0             0             0             0
Cells                               61,757        67,179        64,203        60,652
Hold cells                          7,757         9,162         9,926         7,054
Cell area                           8,745 um2     9,588 um2     8,882 um2     8,911 um2
SLVT share                          12.4%         15.1%         13.5%         17.1%
Sign-off setup, func SS             -4.6 ps       +1.8 ps       +0.6 ps       not run
Sign-off hold, every mode           +6.2 ps       +10.1 ps      +7.0 ps       not run
Sign-off worst slew, SS             328.4 ps      257.8 ps      264.5 ps      not run
Flat timing, worst setup            -1.6 ps       +6.5 ps       +4.2 ps       not run
Flat timing, worst hold             -19.5 ps      +8.9 ps       +3.2 ps       not run
Core clock skew, hierarchy          122.9 ps      115.6 ps      164.9 ps      169.7 ps
Core clock insertion, hierarchy     617.8 ps      603.8 ps      653.4 ps      662.1 ps
Latest entry into a slice, SS late  384.1 ps      365.9 ps      420.1 ps      428.9 ps
=================================== ============= ============= ============= =============

The quarter reserve cleared the overflow, and the layout met every sign-off limit that was run, but the clock
branch nets lost their M6 routes to the signals that now fitted there. In B the branch net
``clknet_2_0_0__11411_`` toward slice 0 ran 141 um with 97 um on M6 in A, and 164 um with 29 um on M2, 32 um
on M4 and 49 um on M6 in B, which put 50 ps more on one buffer stage and made slice 0 57 ps late. Moving the
clock nets to M5 to M7 (C) gave slice 1 the same fault, 71 ps late, so the layer range is not the cause. The
clock trunk must be routed, or its tracks kept, ahead of the signals before the reserve can come down. A is
kept, with the overflow listed (``top_groute_overflow``).

The setup and slew aims added hold cells: the repair on extracted wires added 670 of them in A, against 30
in release_1, after it sped up paths toward the aim. A's sign-off setup slack is thin: the flow reads the host
read inputs about 14 ps better than the sign-off, and the aim of 15 ps leaves 1.8 ps.

Not checked
-----------

Trial C got no sign-off run, and its clock figures rest on the flow's extraction. The whole sign-off of A is
in the targets table of the README.
