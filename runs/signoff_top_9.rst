Sign-off top 9: one port reference, the scan enable's hold bound and the host read inputs in the test modes
============================================================================================================

``signoff run signoff/gmtt_top.toml -j 10 --record --out build/signoff/gmtt_top`` at commit 3b7c03b, on the
layout kept in `top_route_10 <top_route_10.rst>`_, with the slice's report of `signoff_slice_5
<signoff_slice_5.rst>`_ in place (the slice's files are those of commit 5679110). It ran alone, apart from
single-corner timing sessions and layout trials in other build folders, from 11:11 to 12:42, 91 minutes, the
deck's windows ending last.

Verdict
-------

::

    SIGNOFF PASS gmtt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    PASS  slack        96 of 96 items passed
    PASS  sdc          40 of 40 items passed
    PASS  levels       1 of 1 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD: 1.1667 % (at most 1.8), 8.17 mV at u_slice7 (885.24, 65.7)
          drop/VSS: 1.5893 % (at most 1.8), 11.1 mV at u_slice7 (885.24, 66.084)
    PASS  electrical   25 of 25 items passed
          slew/func/SS: 0 pins over; worst _42721_/A 0.2874 ns (at most 0.32)
    PASS  mutants      2 of 2 items passed
          note: survivor 21, 29, 30 (all), 94, 108 (control), as in signoff_top_8
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed

``record`` wrote the run's 20 main figures to runs/signoff.csv. The constraints hold 20 exceptions, one
more than in signoff_top_8: the scan enable's hold bound, which covers the SE pins of every scan flop and takes
the excepted endpoints from 29,293 to 50,069.

What closed the three failures of `signoff_top_8 <signoff_top_8.rst>`_
---------------------------------------------------------------------

- ``slack``, capture hold at SS and TT on the scan enable: bounded at -2,500 ps by the window of the
  ``enable_window`` assertion (commit a4e53d4). The worst capture hold is now +11.4 ps at FF.
- ``slack``, capture hold at FF on the host read inputs: the capture repair at the clock tree mends these
  inputs first, with plain buffers and no margin (commit c859dc4).
- ``sdc``, the functional reference 4.0 ps off the mean: every clock takes the sign-off's own reference in
  the top's runs (commit a4e53d4).
- ``levels`` ran with the slice's report in place, and so did ``power`` and ``ir``, which count each slice
  at the 65.88 mW of its own run.

Figures
-------

====================================== ================================ ================================
Figure                                 signoff_top_8 (5679110)          signoff_top_9 (3b7c03b)
====================================== ================================ ================================
Setup WNS, func and mbist, SS          +30.7 ps                         +13.0 ps
Setup WNS, shift and capture, SS       +302.7 ps                        +301.0 ps
Hold WNS, func and mbist, FF           +8.6 ps                          +13.2 ps
Hold WNS, shift, FF                    +1.1 ps                          +11.9 ps
Hold WNS, capture                      -52.5 ps (SS)                    +11.4 ps (FF)
Worst slew, SS                         296.2 ps                         287.4 ps (limit 320)
Clock slew at TT                       --                               27.3 ps (limit 60)
Cells, synthesized                     31,679                           31,679
Cells, placed                          57,901                           59,422
Cell area                              8,373 um2                        8,643 um2
Power, workload at TT                  539.5 mW (top_power)             539.5 mW
Top's own cells, workload at TT        12.44 mW                         12.47 mW
Static IR, VDD and VSS                 1.17%, 1.59% (top_power)         1.17%, 1.59%
Line and branch coverage               99.9%, 99.9%                     99.9%, 99.9%
Mutants caught, all and control        27 of 30, 18 of 20               27 of 30, 18 of 20
Gate-level runs                        24 of 24                         24 of 24
====================================== ================================ ================================

Functional setup is bound by the host read inputs, as in every build of top_route_10: the hold that they
need at FF in func and in the test modes leaves +13.0 ps at SS here.

The project's own checks on this layout
---------------------------------------

Run one after another on the build folder of this sign-off at commit 3b7c03b; the slice's idle, shift power
and shift runs are those of 5679110, whose slice is unchanged.

==================================  ==========================================================================
Check                               Result
==================================  ==========================================================================
``make check-final``                pass, every floorplan, channel, bump and chain target
``make flat-timing``                FLAT PASS: worst setup +11.4 ps (func SS), worst hold +2.3 ps (capture FF,
                                    ``cmd_data[26]`` into ``u_inval.operand[26]``)
``make hier-clock``                 FAIL: skew 151.5 ps (limit 100), insertion 672.5 ps (limit 595)
``make idle-top``, ``idle-power``   FAIL: the top's own cells 6.261 of 12.47 mW, 50.2%; slice 4.5% and block
                                    8.3% pass
``make ir-sum``                     PASS: 1.893% VDD, 2.432% VSS at 1.25 times the workload's power
``make shift-power-top``            power 488.55 mW in shift; IR 1.03% VDD and 1.40% VSS
``make ir-sum-shift``               PASS: 1.658% VDD, 2.134% VSS
``make shift-charge``               434.70 pC a quarter staggered against 1,364.82 pC on one edge, 3.14 times
``make shift-top``                  SHIFT PASS: 72 of 72 chain runs
``make xcheck``                     XCHECK PASS: 3 of 3 runs
``make handoff``                    HANDOFF PASS for both levels; doc/integration.rst takes its latencies
==================================  ==========================================================================

The flat run's references are now the top's own registers nearest each clock's mean, the slices' registers
left out by name, as in the top's runs; its report says so.
