Idle power 1: standard cells with no requests at both levels
============================================================

The specification limits the standard-cell power with clocks running and no requests to 15% of that at
full load. The sign-off has no such limit, so ``make idle-power`` compares its power figures itself.

The workload run of the testbench ends with an idle stretch of 1,000 core cycles, which it marks with the
figures ``idle_start_ns`` and ``idle_end_ns`` (6045.5 to 7045.5 ns). It starts 100 cycles after the last
response of the sustained workload. Both resets were released by 68.5 ns, so the SRAM clear had ended
5,700 cycles before. In the stretch the activity shows no toggle on any request, command, host read or
ring input, while ``core_clk`` and ``ring_clk`` run at 1 ns and 10 ns. The testbench was not changed. ``signoff/gmtt_slice_idle.toml`` and
``signoff/gmtt_top_idle.toml`` include each level's configuration and set ``power.from_ns`` and
``power.to_ns`` to these two figures. Each ran with the configurations of commit 55f7e13 as::

    signoff run signoff/gmtt_slice_idle.toml --only power -j 4 --out /var/cache/gmtt/idle_slice
    signoff run signoff/gmtt_top_idle.toml --only power -j 4 --out /var/cache/gmtt/idle_top

on the slice of `signoff_slice_3 <signoff_slice_3.rst>`_ (same DEF, GDS and netlist by SHA-256) and the
top of the fifth route (commit e877a4d). Both passed the power check, with every pin annotated::

    PASS  power        3 of 3 items passed, 798 s
            note: activity is counted from 6045.5 to 7045.5 ns of the run's 7045.5
    figures: power_mw=40.25
    PASS  power        4 of 4 items passed, 307 s
            note: activity is counted from 6045.5 to 7045.5 ns of the run's 7045.5
            note: each gmtt_slice counts with the 68.3 mW of its own run
    figures: power_mw=562.2

Full load for the slice is the power check of signoff_slice_3, over the whole workload run. The top's own
sign-off report was not there yet, because the whole top sign-off was still running, so the same power
check ran alone with ``signoff run signoff/gmtt_top.toml --only power -j 4 --out
/var/cache/gmtt/idle_top_load``. The standard cells are the power minus the macro power. The top counts
each slice at the 68.3 mW of its own run, so its macro power is the same 546.37 mW in every top run, and
the block figure adds the top's own cells to eight slices::

    make idle-power IDLE_SLICE_REPORT=/var/cache/gmtt/idle_slice IDLE_TOP_REPORT=/var/cache/gmtt/idle_top \
        LOAD_TOP_REPORT=/var/cache/gmtt/idle_top_load

    standard cells             idle mW     full mW  limit mW      idle  verdict
    gmtt_slice                   3.476       19.57     2.936     17.8%  FAIL
    gmtt_top, own cells          15.83       20.72     3.108     76.4%  FAIL
    block, top + 8 slices        43.64       177.3      26.6     24.6%  FAIL
    IDLE POWER FAIL: slice, top, block over 15% of full load

The whole run's average also holds the configuration, the cache warm-up, the drain and the idle stretch
itself, so it is below the power of sustained hits. As a cross-check, each level ran once more with the
window set to the workload's measured stretch (``from_ns = "workload_start_ns"``, ``to_ns =
"workload_end_ns"``, 3528.5 to 5528.5 ns, at 4,000 translations per 1,000 cycles). Those two
configurations were not committed.

====================== =========== ================= ======= ===================== =======
Standard cells         Idle (mW)   Whole run (mW)    Idle    Sustained hits (mW)   Idle
====================== =========== ================= ======= ===================== =======
gmtt_slice             3.48        19.57             17.8%   29.39                 11.8%
gmtt_top, own cells    15.83       20.72             76.4%   22.99                 68.9%
Block                  43.64       177.3             24.6%   258.1                 16.9%
====================== =========== ================= ======= ===================== =======

The block misses the limit against either figure. Before this run the target had no figure.

Where the idle power goes
-------------------------

In the top, 7.41 mW of the 15.83 mW is in the 888 clock tree buffers and 5.22 mW in ``u_xbar``, of which
3.02 mW are the 2,472 flops of the response buffers (``g_buffer``) and 1.07 mW those of the lane
registers (``g_arbiter``). Both sit on the slices' branches ``clk_slice[k]``, whose gates in ``u_test``
are stop gates that pass the clock whenever ``test_mode`` is 0, so those branches and the tree down to the
slice pins never stop. The gates of ``u_xbar``, ``u_fetch`` and ``u_inval`` do close: their gated
outputs do not toggle in the window.

In the slice, 1.34 mW is in ``u_ingress``, 1.30 mW in the clock tree and 0.63 mW in ``u_miss``.
``u_ingress``, ``u_inval``, ``u_miss`` and ``u_egress`` run on ``clk`` ahead of the root gate, and only
the pipeline behind ``clk_gated`` stops. Leakage of the standard cells is 0.13 mW.

Reaching 15% needs gates that close on the slice branches at the top and on the input queue and miss
tracker in the slice. That is a change of RTL and clock tree, and was not made here.

Not checked
-----------

- The idle and full-load figures are at TT in func, as the power check gives them, and rest on typical-only
  SRAM models, so they are estimates. The standard-cell figures do not depend on the SRAMs' own power.
- The top's full-load figure came first from a run of the power check alone. The whole top sign-off,
  `signoff_top_5 <signoff_top_5.rst>`_, later gave the same 567.09 mW, and ``make idle-power`` with its
  defaults, on that report and copies of the two idle reports in ``build/idle``, printed the same table.
- That run holds no bench figures, so the script compared the top's idle window with the bench's only
  through the configuration. The slice's was compared with the figures of signoff_slice_3.
- The idle stretch is 1,000 cycles of one workload run. No other idle state (after MBIST, after a ring
  reset, with the ring configuring) was measured.
