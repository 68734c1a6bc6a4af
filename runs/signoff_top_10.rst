Sign-off top 10: the repaired RTL on the slice with kept lines
==============================================================

``signoff run signoff/gmtt_top.toml -j 10 --record --out build/signoff/gmtt_top`` at commit 6ebb983, on the
layout of `top_route_11 <top_route_11.rst>`_, with the report of the slice's first run of `signoff_slice_6
<signoff_slice_6.rst>`_ in place. It ran from 02:22 to 03:59, 97 minutes, beside the slice's idle power run
and the scan window sessions.

Verdict
-------

::

    SIGNOFF FAIL gmtt_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

    FAIL  levels       0 of 1 items passed
          fail gmtt_slice: build/signoff/gmtt_slice/report.json says FAIL
    PASS  slack        96 of 96 items passed
    PASS  sdc          40 of 40 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD: 1.1643 % (at most 1.8), 8.15 mV at u_slice7 (885.24, 65.7)
          drop/VSS: 1.5859 % (at most 1.8), 11.1 mV at u_slice7 (885.24, 66.084)
    PASS  mutants      2 of 2 items passed
          all: 27 of 30 caught; control: 16 of 20 caught
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed

Every check that judges the top passed. ``levels`` failed because the slice's report in place was that of
signoff_slice_6's first run, which failed only ``record`` since its figures had changed with the RTL. The
slice's second run, with ``--record``, was still to come. ``record`` wrote this run's 20 figures to
runs/signoff.csv.

A second run of the top (``-j 8 --out build/signoff/gmtt_top_rec``, commit 62fe31c) was started beside the
slice's second run so that ``levels`` would read the slice's passing report. With both sign-offs and the
project's own checks on the machine, the kernel ended the ``rtl`` check's reader for want of memory
(``read_slang: yosys exited with -9``), so that run could not pass and was stopped. The top's sign-off with the
slice's passing report in place is still to be run.

Figures
-------

====================================== ================================ ================================
Figure                                 signoff_top_9 (3b7c03b)          signoff_top_10 (6ebb983)
====================================== ================================ ================================
Setup WNS, func and mbist, SS          +13.0 ps                         +14.1 ps
Setup WNS, shift and capture, SS       +301.0 ps                        +351.8 ps
Hold WNS, every mode, FF               +11.4 ps (capture)               +12.5 ps
Worst slew, SS                         287.4 ps                         243.5 ps (limit 320)
Clock slew at TT                       27.3 ps                          28.0 ps (limit 60)
Power, workload at TT                  539.5 mW                         538.1 mW
Static IR drop, VDD and VSS            1.17% and 1.59%                  1.16% and 1.59%
Bench runs, RTL                        17 of 17                         17 of 17
Gate-level runs                        24 of 24                         24 of 24
Line and branch coverage               99.9% and 99.9%                  99.9% and 99.9%
Mutants, all and control               27 of 30, 18 of 20               27 of 30, 16 of 20
Cells, synthesized                     31,679                           31,269
====================================== ================================ ================================

The worst setup path is a host read input, ``host_rd_rsp_tag[0]`` into ``u_fetch.u_response``, as in every
build. In shift and capture the worst setup is now the divider start register into the divider's flop D,
+351.8 ps at SS, a path that the start register made a timed one. The worst hold at FF is a scan input of the
fetch engine's response capture.

The control draw's survivors are 94 (the slice's ``step_applied``, equivalent) and 99, 103 and 107, in the order
in which the slice's kept slots go to starving tracker entries. No run keeps more entries starving than
there are slots for long enough for that order to decide, and a test that does is still to be written
(tb/README.rst, section Mutants).
