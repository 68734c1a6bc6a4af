Route reserve 1: global route overflow at both levels
=====================================================

Both levels kept half of every layer at global route, and both ended it with overflow that detailed routing
then cleared to 0 markers: the slice of `slice_route_2 <slice_route_2.rst>`_ with 13,334 tracks at the first
route and 12,749 after repair, the top with 18,315 and 28,238. The flow's rule is to clear overflow before
detailed routing. These trials read the congestion by layer and region at global route, each from the same
clock tree, with four threads a run.

Where the overflow was
----------------------

In the slice, 10,072 of the tracks were vertical, on M3 (5,806) and M5 (5,095), in the 68 um pin channel
between the context SRAM and the descriptor SRAM (x 20 to 100 um, y 30 to 90 um), which faces 788 SRAM pins
and is densely placed. The power straps take little capacity there.

At the top, most of it was horizontal, on M4 (11,351), M6 (7,399) and M2 (5,861), across the crossbar (x 440
to 600 um, y 140 to 210 um), where the spine's buses run. The rest was a column of one or two tracks on M7
over the west end of slice 2, where two requester wires share one gap between the slices' straps and the gap
keeps one track once half is reserved.

Trials
------

Figures at global route after repair, hold cells at that stage.

============================================ ============== ========== ======= ============
Slice trial                                  Overflow       Setup WNS  Hold    Hold cells
                                             first / after  SS (ps)    (ps)
============================================ ============== ========== ======= ============
Half of every layer                          13,334 / 12,749 +17.5     +10.6   3,303
M5 and M6 at 0.25                            2,247 / 529    +15.3      +10.3   3,288
M5 at 0.15                                   1,548 / 328    +15.7      +10.4   3,282
M5 and M6 at 0.25, M3 at 0.40                197 / 105      +18.4      +10.8   3,283
M5 and M6 at 0.25, M3 at 0.35 (kept)         93 / 63        +17.5      +10.6   3,285
============================================ ============== ========== ======= ============

The kept slice (commit f0ff4d0) routed with 0 markers and +33.7 ps of setup at SS, +10.1 ps of hold at FF,
238.7 ps of insertion and 65,655 cells, 3,285 of them hold cells (4,912 in slice_route_2, whose routed hold
slack before repair was 9.8 ps, just under the 10 ps margin, so the repair added 1,609 cells).

============================================ ============== ========== ============ ================
Top trial, rebuilt on the new slice views    Overflow       Setup WNS  Final setup  Slice clock pins,
                                             first / after  at groute  / FF hold    SS late, final
============================================ ============== ========== ============ ================
Half of every layer                          19,513 / 30,784 -59.7 ps  +19.7 / +12.4 347 to 384 ps
M4, M6 and M7 at 0.25 (kept, 8d9bef5)        3 / 45         -47.3 ps   +19.6 / +12.3 348 to 390 ps
Same, tree built on M4 to M7, routed on M6   3 / 73         -86.7 ps   +15.1 / +10.3 345 to 370 ps
and M7
Same, every stage's clock on M6 and M7       30 / 78        -32.2 ps   +2.0 / +12.8  329 to 353 ps
============================================ ============== ========== ============ ================

The clock router's layer setting covers only nets that reach no register or block pin, so in every trial but
the last the trunk toward slice 1 ran 15 um on M2 and 31 um on M4. Moving every clock stage to M6 and M7
narrowed the slices' clock pins from 42 to 24 ps, but the placer reads the clock layers too, and the host
read request inputs came out with 2.0 ps of setup, so it was not kept. Building the tree on M4 to M7 and
routing it on M6 and M7 let the global route's repair add 14,520 buffers to the fill paths into slices 3 and
7. A repair of the clock tree after the first global route left the core clock as it was.

Left over
---------

63 tracks remain at the south-west corner of the slice's descriptor SRAM and 45 along the top's crossbar,
with no gcell edge over by more than two tracks. The top's final layout with the register-group gates is
`top_route_9 <top_route_9.rst>`_.
