Top sign-off 5: first whole run to its end
==========================================

``signoff run signoff/gmtt_top.toml -j 8 --record`` at commit 71af1b8, on the layout of `top_route_5
<top_route_5.rst>`_ and the slice of `signoff_slice_3 <signoff_slice_3.rst>`_. It ran every check in all
four modes at SS, TT and FF and ended after 96 minutes (5,774 s), and wrote the top's first 20 figures to
``runs/signoff.csv``. The verdict::

    SIGNOFF OPEN gmtt_top (not signed off): 26 passed; open: gatesim, ir, levels; not applicable: frozen,
    antenna, rebuilt, faults, record

The runs of signoff_top_3 and signoff_top_4 had to be stopped after 3.5 hours. The sign-off lets its large
steps run side by side only while its estimate of their memory fits the machine, and it estimates that
memory from the size of the layout's database. With 2.1 million two-site fillers, that database was 553 MB,
so every step ran alone. With decap fill it is 151 MB and up to six timing sessions ran at once. The
constraint audits of func, mbist and shift ran side by side from 08:11 and took 31 to 42 minutes, capture's
followed in 32 minutes, and the deck ran its 694 windows from 07:49 to 09:11 beside them.

What is open::

    OPEN  gatesim      23 of 24 items passed
          fail final/test=scan: fails from seed1, seed2, seed3, ones: %Error: gmtt_slice_inval.sv:219:
          Assertion failed in gmtt_tb.dut.u_u_slice6.u_inval: second inv_sync before inv_done
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 2.5299 % (at most 1.8), 17.7 mV at u_slice7 (885.24, 65.7)
          fail drop/VSS: 3.2746 % (at most 1.8), 22.9 mV at u_slice5 (378.84, 66.084)
    OPEN  levels       0 of 1 items passed
          fail gmtt_slice: build/signoff/gmtt_slice/report.json says OPEN [open: listed at the block's level]

Every other check passed, among them the ones that had no verdict before::

    PASS  slack        96 of 96 items passed
    PASS  electrical   25 of 25 items passed
    PASS  clocks       35 of 35 items passed
    PASS  sdc          40 of 40 items passed
    PASS  exceptions   3 of 3 items passed
          note: not proved here, and so in need of the project's proof or assertion: the multicycle paths,
          or false paths inside one clock, at constraints/gmtt_top.sdc:254
    PASS  constrained  33 of 33 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 694 of the die's 3468 windows; --seed draws others
    PASS  mutants      2 of 2 items passed

The false path at line 254 is the shift mode's exception for D pins across phase groups, whose reason
stands in the SDC above it. The gate-level scan test fails as before, now on another assertion of the slice
RTL (see below).

======================================== ================ ================
Figure                                   signoff_top_4    signoff_top_5
======================================== ================ ================
Setup, func and mbist, SS (ps)           -2.7             +22.4
Setup, shift and capture, SS (ps)        -124.5           +303.2
Hold, worst of all modes (ps)            -22.4            +4.3 (capture FF)
Pins over the slew limit, SS             22               0
Ports without a buffer                   2                0
Static drop VDD / VSS (%)                2.53 / 3.27      2.53 / 3.27
Power at TT (mW)                         --               567.09
======================================== ================ ================

The scan test: in the gate-level run of the top, the top netlist's chains shift data into the slice RTL's
inputs, and the slice RTL's assertions judge it while ``test_mode`` is 1. Switching the assertions off in
test mode from the bench was tried outside this run. The simulator applies ``$assertoff`` to every
instance whatever scope it is given, so the top RTL's enable_window assertion, which proves the shift
enable's bound in the SDC, would then no longer run in any scan test. That change was not taken, and the
item stays open in ``signoff/pending``.
