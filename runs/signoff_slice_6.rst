Sign-off slice 6: kept lines in two slots
=========================================

The slice of `slice_route_3 <slice_route_3.rst>`_, whose RTL keeps the context and descriptor lines of up to
two requests (`rtl_repairs_1 <rtl_repairs_1.rst>`_). Two runs of ``signoff run signoff/gmtt_slice.toml`` were
made on the same layout and files:

- ``-j 6 --out build/signoff/gmtt_slice`` at commit 41795d1, 47 minutes, alone on the machine.
- ``-j 4 --record --out build/signoff/gmtt_slice_rec`` at commit 62fe31c, 64 minutes, beside a second run of
  the top and the project's own checks. Its folder then took the first run's place as
  build/signoff/gmtt_slice.

Verdicts
--------

The first run failed only ``record``, because its figures differ from those recorded for signoff_slice_5 by
more than the allowed spread, as a changed RTL must::

    fail synth_cells: 57460, recorded as 55332 (within 1.11e+03)
    fail timed_endpoints: 1.0393e+05, recorded as 97965 (within 1.96e+03)
    SIGNOFF FAIL gmtt_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The second run records the new figures in runs/signoff.csv:

::

    SIGNOFF PASS gmtt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of the two runs is the same.

Figures
-------

====================================== ================================ ================================
Figure                                 signoff_slice_5 (5679110)        signoff_slice_6
====================================== ================================ ================================
Setup WNS, every mode, SS              +40.4 ps                         +44.4 ps (func SS)
Hold WNS, every mode, FF               +9.8 ps                          +12.3 ps
Worst slew, func SS                    --                               272.6 ps (limit 320)
Clock slew at TT                       --                               26.3 ps (limit 60)
Static IR drop, VDD and VSS            0.35% and 0.36%                  0.35% and 0.36%
Power, workload at TT                  65.88 mW                         65.75 mW
Bench runs, RTL                        15 of 15                         15 of 15
Gate-level runs                        24 of 24                         24 of 24
Line and branch coverage               99.8% and 99.8%                  99.8% and 99.8%
Mutants, all and control               30 of 30, 19 of 20               30 of 30, 19 of 20
Cells, synthesized                     55,332                           57,460
Timed endpoints                        97,965                           103,930
====================================== ================================ ================================

The worst setup path runs from the divide's repeat base to the splitter's remaining count, as before, and the
worst hold path ends at a scan input of the descriptor stage. The control draw's one survivor, 96
(``stall_back`` stuck at 0 in ``u_xlate.step_applied``), is the survivor that tb/README.rst already argues.
