Top sign-off 3: stopped on a new crossing at chain 0's scan output
=================================================================

``signoff run signoff/gmtt_top.toml -j 8 --record`` at commit 64ccafd on the layout of `top_route_3
<top_route_3.rst>`_, after `signoff_slice_3 <signoff_slice_3.rst>`_. It was stopped by hand after 39
minutes, once the crossings check had failed on the new chain order and the first shift session had shown
that the shift enable's bound works. The layout was rebuilt with the order fixed (commit 7151433) and the
whole run started again as `signoff_top_4 <signoff_top_4.rst>`_.

What had finished::

    PASS  lock, size, structure, design, equiv, bench, coverage, mutants, rtl
    OPEN  gatesim      23 of 24 items passed
          fail final/test=scan: ... Assertion failed in gmtt_tb.dut.u_u_slice7.u_miss: fill for a fetch
          that is not outstanding
    FAIL  crossings    12 of 14 items passed
          fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring.status_copy[174] (ring_clk)
          to scan_out[0] (core_clk)
          fail unlisted/mbist: the same

The chains of d4e15f8 took the clock branches in the order of their roots' names, so chain 0 ended on the
ring's branch, and its scan output, which func and mbist time on ``core_clk``, became a crossing from
``ring_clk``. Chain 0 now takes the core branch first, the ring's second and the slices' last, as its
patterns list them, so both of its ends are on the core clock.

Shift at SS, from ``timing/shift/SS/sta.tsv``:

=========================== ================================= ==============================================
Figure                      signoff_top_2                     signoff_top_3
=========================== ================================= ==============================================
Worst setup (ps)            -540.0, ``u_test.shift_enable``   +9.4, ``core_rst_n`` to
                            to ``u_slice7/scan_en``           ``u_test.divider_start``
Worst hold (ps)             -9.3, 39 paths                    +5.9, ``u_ring.configuration_request`` to
                                                              its synchronizer
=========================== ================================= ==============================================

With the bound of 64ccafd the shift enable's paths were no longer among the eight worst, which ran from
+9.4 to +475.8 ps (the others into slice inputs from their boundary registers), and the hold misses between
branches were gone at SS. The other sessions had not finished, and the folder was emptied by the next run.
