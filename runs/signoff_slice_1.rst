Slice sign-off 1: first whole run on the routed slice
=====================================================

``signoff run signoff/gmtt_slice.toml -j 4`` on the layout of `slice_route_1 <slice_route_1.rst>`_ at
commit 0202aa5, in all four modes at SS, TT and FF. It took about 40 minutes, most of it in mutants (2,296 s)
and the DRC deck (2,018 s). The verdict::

    SIGNOFF FAIL gmtt_slice (not signed off): 23 passed; failed: gatesim, structure, slack, electrical,
    record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Placement, routing (no open, short or rule violation), DRC (no violation outside the classes that stock
blocks break), LVS, equivalence, crossings, the bench, coverage, mutants, clocks and IR drop passed. The
misses::

    FAIL  structure    fail unread_input: 12 unread inputs not listed under [[allow]]: fill_data[247],
                       fill_data[248], fill_data[249], fill_data[250], fill_data[251] and 7 more
    FAIL  slack        setup/mbist/SS  -0.14479 ns, mbist_en to u_ingress.stage2[126]$_SDFFE_PP0P_/D;
                       297 of 24345 endpoints miss
                       hold/mbist/FF   -0.000513 ns, mbist_en to mbist_seen$_SDFFE_PP0P_/D
    FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: mbist_en
    FAIL  gatesim      synth/test=workload: fails from seed1, seed2, ones: gmtt_fetch.sv:574: Assertion
                       failed in gmtt_tb.dut.u_fetch.descriptor_idle (and the other 23 runs alike)
    ERROR record       runs/signoff.csv has no row for gmtt_slice

The three mbist misses have one cause. The flow times the slice in func mode with ``mbist_en`` held at 0,
so no step repairs the paths from that port, and the port buffering skips an input under case analysis.
Leaving ``mbist_en`` free in the flow's SDC, as ``scan_en`` is, would give the port a buffer and its
paths repair. Every gate-level run fails in its first checked cycle, on an assertion of the top's RTL that
watches the slice netlist's responses. That is not yet diagnosed. The unread inputs are bits of the
fill data that the netlist reads nowhere. They are not yet traced to reserved bits of the host's
descriptor format, which would let them be listed under ``[[allow]]`` with that reason.

================================== ================== =================================
Figure                             Sign-off           Flow (slice_route_1)
================================== ================== =================================
Setup WNS, func SS (ps)            +40.1              +31.6
Hold WNS, func FF (ps)             +11.3              +11.7
Worst setup, any mode (ps)         -144.8 (mbist SS)  not timed (func only)
Port register skew, func SS (ps)   7.5 (at most 50)   --
Mean core_clk arrival, SS (ps)     222.2              222.4
Static IR drop, VDD / VSS          0.35% / 0.36%      --
Power, workload at TT              68.6 mW            --
Wire length                        630,024 um         --
================================== ================== =================================

Not checked by this run: antenna rules (the kit has none), and LVS of devices (the kit has no LVS deck, so
the sign-off traced metal to the cells' pins only).
