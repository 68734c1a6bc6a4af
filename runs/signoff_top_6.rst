Sign-off top 6: the layout of top route 8
==========================================

``signoff run signoff/gmtt_top.toml -j 6 --record --out build/signoff/gmtt_top`` at commit 142d20f, on the
layout that ``make final-top`` built there (trial A of `top_route_8 <top_route_8.rst>`_, DEF identical by
SHA-256). The slice was not built again: its DEF, GDS, netlist and views are those of `release_1
<release_1.rst>`_ by SHA-256, so its sign-off stands from that run, and its report was copied into the build
folder for the ``levels`` check and the project's own checks. A first start at -j 8, beside a trial layout
and other sign-off runs, lost the ``rtl`` check's reader to the machine's memory (killed at 12.5 GB) and was
stopped. The run took 145 minutes, the deck's 694 windows ending last at 8,682 s.

Verdict
-------

::

    SIGNOFF FAIL gmtt_top (not signed off): 28 passed; failed: sdc; not applicable: frozen, antenna,
    rebuilt, faults, record

    FAIL  sdc          38 of 40 items passed
          fail input_delay/shift: scan_in[10], scan_in[11], scan_in[1] and 6 more: [-0.01089, 1.989] ns
          against the mean clock arrival at SS (min at most 0, max at least 2)
          fail output_delay/shift: scan_out[10], scan_out[11], scan_out[1] and 6 more: [0.01089, 2.011] ns
          against the mean clock arrival at SS (min at most 0, max at least 2)

The three checks that failed in release_1 pass: setup (``slack``, 96 of 96 items), the slew
(``electrical``, 25 of 25) and ``record``, which this run wrote anew. The new failure comes from the port
reference of the scan phases that top_route_8 introduced. The SDC takes as reference the top register
nearest the mean arrival of the phase, the slices' registers left out. The registers of phase 1 are those of
branches 1 and 5, two groups on two trees, and none lies near their common mean, so the register chosen
arrives 10.9 ps before it. The sign-off holds every budget against the mean itself, and nine ports of phase
1 (``scan_in[1]``, ``scan_out[1]`` and the chains of slices 1 and 5) miss the 2.0 ns of their budget by
10.9 ps. The other phases' references lie within the check's tolerance. The reference must be the mean
itself, with an offset on the chosen register, or the flat run must take the top's own mean. The row
``gmtt_top:sdc`` in signoff/pending holds it.

Figures
-------

=================================== ================================ ================================
Figure                              release_1                        signoff_top_6
=================================== ================================ ================================
Setup WNS, func and mbist, SS       -4.6 ps (7 endpoints)            +1.8 ps (``host_rd_req_ready``)
Setup WNS, shift and capture, SS    +191.7 ps                        +218.1 ps
Hold WNS, every mode                +6.2 ps (FF)                     +10.1 ps (shift and capture FF)
Worst slew, SS                      328.4 ps (1 pin over)            257.8 ps
Static IR drop, VDD and VSS         1.21% and 1.65%                  1.21% and 1.65%
Power, workload at TT               567.09 mW                        567.91 mW
Cell area                           8,583 um2                        9,426 um2
Line and branch coverage            99.9%, 99.9%                     99.9%, 99.9%
Mutants caught, all and control     28 of 30, 18 of 20               28 of 30, 18 of 20 (29, 30, 94, 96)
Gate-level runs                     24 of 24                         24 of 24
=================================== ================================ ================================

Project's own checks
--------------------

Each ran after the sign-off, or beside it where it needs only the layout, on the same build folder. The
slice's rows (``idle-slice``, ``shift-power-slice``, ``shift-slice``) are those of release_1, since the
slice is the same.

================================== ======================================== =========================================
Check                              release_1                                signoff_top_6
================================== ======================================== =========================================
``make check-final``               pass                                     pass
``make flat-timing``               FAIL: setup -1.6 ps, hold -19.5 ps       PASS: setup +6.5 ps (func SS), hold +8.9
                                                                            ps (shift FF)
``make hier-clock``                FAIL: 122.9 ps skew, 617.8 ps insertion  FAIL: 115.6 ps skew, 603.8 ps insertion
``make ir-sum``                    PASS: 1.95% and 2.51%                    PASS: 1.95% and 2.51%
``make idle-top``, ``idle-power``  FAIL: block 24.8%, top's own 77.3%       FAIL: block 24.8%, top's own 76.0%
                                                                            (16.36 of 21.54 mW)
``make shift-power-top``           top 1.03% and 1.40%                      top 1.03% and 1.40%
``make ir-sum-shift``              PASS: 1.66% and 2.13%                    PASS: 1.66% and 2.13%
``make shift-charge``              430.2 pC against 1,369.5 pC              446.8 pC against 1,388.7 pC (3.11 times)
``make shift-top``                 72 of 72                                 72 of 72
``make xcheck``                    3 of 3                                   3 of 3
``make handoff``                   HANDOFF PASS, both levels                HANDOFF PASS, both levels
================================== ======================================== =========================================

Nothing else was run on this layout. The bench runs with the invalidation checker (``make bench``) and the
clock switch runs were not run again, because the RTL and bench did not change since release_1.
