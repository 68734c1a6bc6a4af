Flat timing 2: the whole hierarchy after the second route
=========================================================

``make flat-timing hier-clock`` with ``FLAT_SLICE_DIR`` and ``FLAT_TOP_DIR`` pointed at copies of the
sign-off's netlists and parasitics: the top's from `signoff_top_2 <signoff_top_2.rst>`_ and the slice's from
``signoff run signoff/gmtt_slice.toml --only parasitics`` on the layout of `signoff_slice_2
<signoff_slice_2.rst>`_. 2,206 of 661,781 drivers have no parasitics. The eight sessions and the clock report
took five minutes at eight threads, with the SDC of commit a77963c. Func at SS was run again with the SDC of
ec584a0, which widens one bound (below).

======== ====== ============= ============= ============ ============
Mode     Corner Setup WNS     Setup TNS     Hold WNS     Hold TNS
======== ====== ============= ============= ============ ============
func     SS     -77.5         -24,869       +8.3         0
func     FF     +28.5         0             -10.0        -25.1
mbist    SS     -328.7        -25,198       +8.3         0
mbist    FF     +28.5         0             -10.0        -25.1
shift    SS     -545.7        -15,533,300   -8.3         -106.5
shift    FF     +222.7        0             -19.3        -3,094.7
capture  SS     +22.6         0             -8.3         -106.5
capture  FF     +251.2        0             -19.3        -3,105.0
======== ====== ============= ============= ============ ============

Figures are in ps. Func at SS is the ec584a0 run; with a77963c it read -328.7 ps, as mbist at SS still
does, on ``core_rst_n`` into ``u_test.divider_start``. That register's one-period bound counted from the
registers' mean clock arrival, so commit ec584a0 gives it two periods, since its value is unused in these
modes. Mbist at SS was not run again.

The remaining func misses are the request ports into ``u_xbar``'s queues, 77.5 ps at SS against 18.5 ps in
the sign-off of the top alone, because the flat SDC takes the mean arrival of ``core_clk`` over the slices'
registers too (639.1 ps, against the top's own 585.3 ps). Hold at FF misses by 10.0 ps on the command
completion outputs. Shift at SS misses on ``u_test.shift_enable`` into the slices' scan enables, as in the
sign-off, and hold on scan hops between the ring's branch and the core branches. Capture meets setup now
that the divider starts from its own register.

The core clock through the hierarchy, at SS with the derates::

    Level           Sinks  Earliest ps    Latest ps      Mean ps
    top              9732        524.6        659.8        585.3
    u_slice2        11829        615.7        737.4        672.7
    u_slice7        11829        577.6        693.5        631.7
    HIER CLOCK FAIL: skew 197.7 ps (limit 100), insertion 737.4 ps (limit 595)

Both figures are worse than in `flat_1 <flat_1.rst>`_ (152.1 ps and 608.0 ps). The top now reaches the
slices' clock pins at 400 to 504 ps, against 358 to 365 ps before, and its own registers spread over 135 ps.
The top's tree is balanced to the view's latency, and the tree builder still balances the gated unit
branches coarsely, so a tree with the slice pins as early leaves is the next step.
