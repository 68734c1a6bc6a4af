Sign-off top 8: the top of route 9 with every port buffer kept
===============================================================

``signoff run signoff/gmtt_top.toml -j 10 --record --out build/signoff/gmtt_top`` at commit 5679110, on the
layout of `top_route_9 <top_route_9.rst>`_. It ran alone for its first half hour and took 84 minutes, the
deck's 694 windows ending last. The slice's own sign-off of the new slice had been started beside it with a
raised OOM score and was killed by the kernel before it finished, so no report of the slice stood in the
build folder while this run read it.

Verdict
-------

::

    SIGNOFF FAIL gmtt_top (not signed off): 26 passed; failed: slack, sdc, levels

    FAIL  slack        93 of 96 items passed
          fail hold/capture/SS: -0.052508 ns, u_test.shift_enable$_SDFFE_PP0P_/QN to
          u_xbar.g_buffer[1].g_entry[3].entry_q[10]$_SDFF_PP0_/SE; 7 of 34432 endpoints miss
          fail hold/capture/TT: -0.018316 ns, the same path; 2 endpoints miss
          fail hold/capture/FF: -0.00164 ns, host_rd_rsp_data[89] to
          u_fetch.u_response.capture_line[89]$_DFF_P_/D; 13 endpoints miss
    FAIL  sdc          36 of 40 items passed
          fail input_delay/func: cmd_data[0] ... and 544 more: [0.004028, 0.554] ns against the mean clock
          arrival at FF (min at most 0, max at least 0.55); ... (and output_delay/func, the same in mbist)
    FAIL  levels       0 of 1 items passed
          fail gmtt_slice: no run of its own has judged this GDS

Every other check passed: electrical 25 of 25 (``cmd_valid`` behind its buffer), crossings 15 of 15, gatesim
24 of 24, equiv, rtl, drc on 694 windows, lvs, clocks (port skew at most 34.7 ps at SS against 50 ps),
constrained and exceptions, and the scan phase budgets of ``sdc`` in shift and capture, which failed in
`signoff_top_6 <signoff_top_6.rst>`_.

Causes
------

- **Scan enable hold in capture.** The register-group gates put the response buffer entries of slice 1's
  branch behind one more clock gate, and in capture the scan enable from ``u_test.shift_enable`` reaches
  their SE pins 52.5 ps inside the hold window of phase 0 at SS. The SDC bounds this path's setup by the
  window that the RTL's ``enable_window`` assertion proves (no branch edge within one ``scan_clk`` cycle of
  the change), but gives its hold no bound, and the flow repairs hold in func only, where ``scan_en_int`` is
  held at 0. The assertion would also bound the hold side.
- **Host read inputs in capture at FF.** The flow now pads hold before extraction only for misses over 20 ps
  (top_route_9), and its routed repair pads to +10 ps in func only, where the port reference is the core
  branch's. In capture the reference is phase 0's mean, and 13 inputs miss by up to 1.6 ps.
- **Port reference in func and mbist.** The functional budgets take as reference the register nearest the
  mean of the core branch, the slices' branches left out. With the new gates on the core branch that
  register lies 4.0 ps off the sign-off's mean at FF, so every functional budget misses its window by
  4.0 ps. The scan phases take the sign-off's mean in the top's own runs since commit 35482b1, and the
  functional reference needs the same, with the flat run again leaving the slices' registers out by name.
- **levels** failed only because the slice's report was missing when it ran. The power check likewise
  counted each slice at 0 mW, so this run's power (12.44 mW, the top's own cells alone) and its static IR
  (0.31% and 0.32%) leave the slices out and are not the top's figures. Both are taken again in the runs
  listed below.

Figures
-------

====================================== ================================ ================================
Figure                                 signoff_top_6 (142d20f)          signoff_top_8 (5679110)
====================================== ================================ ================================
Setup WNS, func and mbist, SS          +1.8 ps                          +30.7 ps
Setup WNS, shift and capture, SS       +218.1 ps                        +302.7 ps
Hold WNS, func and mbist, FF           +12.4 ps                         +8.6 ps
Hold WNS, shift, FF                    +10.1 ps                         +1.1 ps
Hold WNS, capture                      +10.1 ps                         -52.5 ps (SS)
Worst slew, SS                         257.8 ps                         296.2 ps (limit 320)
Cells, synthesized                     37,517                           31,679
Cell area                              9,426 um2                        8,373 um2
Top's own cells, workload at TT        21.54 mW                         12.44 mW
Line and branch coverage               99.9%, 99.9%                     99.9%, 99.9%
Mutants caught, all and control        28 of 30, 18 of 20               27 of 30, 18 of 20
Gate-level runs                        24 of 24                         24 of 24
====================================== ================================ ================================

The survivors are 21, 29, 30, 94 and 108, argued in tb/README.rst.

Power and IR
------------

Once the slice's sign-off had passed (`signoff_slice_5 <signoff_slice_5.rst>`_), the three checks that read
its report ran again on the same layout, ``signoff run signoff/gmtt_top.toml --only power,ir,levels -j 8
--out build/signoff/top_power`` (a partial run, not a sign-off)::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD 1.167 %, drop/VSS 1.589 % (at most 1.8), at u_slice7
    PASS  levels       1 of 1 items passed

Power is 539.5 mW at TT, 527.1 mW of it in the eight slices.

Project's own checks
--------------------

Each ran on this layout and the slice of signoff_slice_5, at commit 5679110 or later commits that touch
neither the layout nor the constraints.

=================================== ======= ==========================================================
Check                               Result  Figure
=================================== ======= ==========================================================
``check-final``                     pass    slice 53.8% and 8.1% SLVT, channels 10 um, chains complete
``flat-timing``                     fail    func and mbist met (+32.8 ps, +8.1 ps); hold -17.4 ps
                                            (shift FF) and -52.4 ps (capture SS)
``hier-clock``                      fail    skew 140.8 ps, insertion 660.5 ps
``ir-sum``                          pass    1.89% VDD, 2.43% VSS (with top_power)
``shift-power-slice``, ``-top``     done    58.14 mW, 488.12 mW
``ir-sum-shift``                    pass    1.66% VDD, 2.13% VSS
``shift-charge``                    done    432.8 pC staggered against 1,361.8 pC on one edge
``idle-slice``, ``idle-top``        done    37.54 mW and 533.35 mW over the idle window
``idle-power``                      fail    slice 4.5%, block 8.3%, top's own cells 50.5%
``shift-slice``, ``shift-top``      pass    4 of 4 chains; 72 of 72 chain runs
``xcheck``                          pass    3 of 3 runs
=================================== ======= ==========================================================

The hand-off views were not written again for this layout.
