Sign-off top 11: the slice's passing report in place
====================================================

``signoff run signoff/gmtt_top.toml -j 10 --record --out build/signoff/gmtt_top`` on the files of commit 70fefd8, on the
layout of `top_route_11 <top_route_11.rst>`_, unchanged since `signoff_top_10 <signoff_top_10.rst>`_. The
report of `signoff_slice_7 <signoff_slice_7.rst>`_, which passes, was in place for ``levels``, and the bench
held the kept-slot rounds. It ran from 08:19 to 09:55, 96 minutes, alone on the machine.

Verdict
-------

::

    SIGNOFF PASS gmtt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    PASS  levels       1 of 1 items passed
          gmtt_slice: build/signoff/gmtt_slice/report.json says PASS
    PASS  slack        96 of 96 items passed, 2008 s
    PASS  ir           2 of 2 items passed, 2551 s
          drop/VDD: 1.1643 % (at most 1.8), 8.15 mV at u_slice7 (885.24, 65.7)
          drop/VSS: 1.5859 % (at most 1.8), 11.1 mV at u_slice7 (885.24, 66.084)
    PASS  mutants      2 of 2 items passed, 1381 s
          all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
          control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    PASS  gatesim      24 of 24 items passed, 888 s
    PASS  drc          3 of 3 items passed, 5152 s

``record`` wrote the same 20 figures that signoff_top_10 had recorded, so runs/signoff.csv did not change.

Figures
-------

====================================== ================================ ================================
Figure                                 signoff_top_10 (6ebb983)         signoff_top_11 (70fefd8)
====================================== ================================ ================================
Setup WNS, func and mbist, SS          +14.1 ps                         +14.1 ps
Setup WNS, shift and capture, SS       +351.8 ps                        +351.8 ps
Hold WNS, every mode, FF               +12.5 ps                         +12.5 ps
Worst slew, SS                         243.5 ps                         243.5 ps (limit 320)
Clock slew at TT                       28.0 ps                          28.0 ps (limit 60)
Power, workload at TT                  538.1 mW                         538.1 mW
Static IR drop, VDD and VSS            1.16% and 1.59%                  1.16% and 1.59%
Bench runs, RTL                        17 of 17                         17 of 17
Gate-level runs                        24 of 24                         24 of 24
Line and branch coverage               99.9% and 99.9%                  99.9% and 99.9%
Mutants, all and control               27 of 30, 16 of 20               27 of 30, 19 of 20
Cells, synthesized                     31,269                           31,269
====================================== ================================ ================================

The layout, the constraints and the RTL are those of signoff_top_10, so the timing, power and layout figures
repeat. The worst setup path is still the host read input ``host_rd_rsp_tag[0]`` into ``u_fetch.u_response``,
and the worst hold at FF a scan input of the fetch engine's response capture.

The control draw's mutants 99, 103 and 107, in the order in which the slice's kept slots go to starving tracker
entries, survived signoff_top_10 and are now caught by the ``misses`` run, in its kept-slot rounds. The one
survivor of that draw is 94 (the slice's ``step_applied``), which tb/README.rst argues to be equivalent. The
general draw's survivors are 21, 29 and 30, as before.
