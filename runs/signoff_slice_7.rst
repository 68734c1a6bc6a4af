Sign-off slice 7: kept-slot rounds in the bench
===============================================

The slice of `slice_route_3 <slice_route_3.rst>`_, unchanged since `signoff_slice_6 <signoff_slice_6.rst>`_,
signed off again because the bench gained the kept-slot rounds (tb/README.rst, section Shared-entry rounds).
They hold tracker entries starving for the two kept slots while both owners wait on held reads, in every
slice, and bound the context and descriptor reads of each request. The run was
``signoff run signoff/gmtt_slice.toml -j 6 --record --out build/signoff/gmtt_slice`` at commit 6eacb34,
51 minutes, alone on the machine.

::

    PASS  bench        15 of 15 items passed, 1674 s
    PASS  gatesim      24 of 24 items passed, 2502 s
    PASS  mutants      2 of 2 items passed, 2710 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gmtt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every recorded figure equals that of signoff_slice_6, so runs/signoff.csv did not change. The bench's figures
come from the ``workload`` run, which the new rounds do not touch.

====================================== ================================ ================================
Figure                                 signoff_slice_6 (62fe31c)        signoff_slice_7 (6eacb34)
====================================== ================================ ================================
Setup WNS, every mode, SS              +44.4 ps (func SS)               +44.4 ps (func SS)
Hold WNS, every mode, FF               +12.3 ps                         +12.3 ps
Static IR drop, VDD and VSS            0.35% and 0.36%                  0.35% and 0.36%
Power, workload at TT                  65.75 mW                         65.75 mW
Bench runs, RTL                        15 of 15                         15 of 15
Gate-level runs                        24 of 24                         24 of 24
Line and branch coverage               99.8% and 99.8%                  99.8% and 99.8%
Mutants, all and control               30 of 30, 19 of 20               30 of 30, 19 of 20
====================================== ================================ ================================

The slice's draw holds none of the kept-slot order faults, so its mutant figures do not move. The control
draw's one survivor is still 96 (``stall_back`` stuck at 0 in ``u_xlate.step_applied``), which tb/README.rst
argues to be equivalent.
