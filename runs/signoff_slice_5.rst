Sign-off slice 5: the slice of route reserve 1
===============================================

``signoff run signoff/gmtt_slice.toml -j 6 --record --out build/signoff/gmtt_slice`` at commit 5679110, on the
slice of `route_reserve_1 <route_reserve_1.rst>`_ (reserve by layer at global route), with the top's RTL of
the same commit in the gate-level and bench runs. Two earlier starts beside the top's sign-off were killed
by the kernel for memory, and this one ran beside the top's power runs in 38 minutes.

::

    SIGNOFF PASS gmtt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

====================================== =================================== ===================================
Figure                                 signoff_slice_4 (route 2, 8d9bef5)  signoff_slice_5 (route 3, 5679110)
====================================== =================================== ===================================
Setup WNS, every mode, SS              +37.9 ps                            +40.4 ps
Hold WNS, every mode, FF               +13.0 ps                            +9.8 ps
Gate-level runs                        24 of 24                            24 of 24
Mutants, all and control               29 of 30, 19 of 20                  30 of 30, 19 of 20
Lines and branches                     99.8%, 99.8%                        99.8%, 99.8%
Static IR, VDD and VSS                 not read                            0.35% and 0.36% (limit 0.6%)
Power, workload at TT                  65.90 mW                            65.88 mW (48.67 mW in the SRAMs)
Cell area                              9,859 um2                           9,764 um2
====================================== =================================== ===================================

Mutant 20, which survived in signoff_slice_4 because its proof did not end in time, was proved equivalent in
this run. The only survivor is control mutant 95, argued in tb/README.rst.

Power and shift power of this slice over the bench's windows, from ``make idle-slice`` and ``make
shift-power-slice`` on the same layout: 37.544 mW over the idle window and 58.14 mW over the shift window,
each with the SRAMs' power included.
