Top sign-off 2: second whole run, killed before power and IR
=============================================================

``signoff run signoff/gmtt_top.toml -j 8 --record`` at commit 0df1799 (the ``[[allow]]`` list and bumps) on
the layout of `top_route_2 <top_route_2.rst>`_, built with the flow of c7eccee. After 172
minutes the kernel's out-of-memory killer ended it (26.8 GB resident), when a parasitics run of the slice and
a CI run in a clean clone had been started beside it. It wrote no report.json and no row of
``runs/signoff.csv``. These checks had finished and printed their verdicts::

    PASS  lock, size, design, equiv, bench, coverage, mutants, rtl, lvs, grid, placement, macros
    FAIL  structure    only the two pending rows, under which nothing fails any more
    OPEN  gatesim      23 of 24 items passed
          fail final/test=scan: fails from seed1, seed2, seed3, ones: %Error: gmtt_slice_miss.sv:487:
          Assertion failed in gmtt_tb.dut.u_u_slice6.u_miss: fill for a fetch that is not outstanding
    FAIL  crossings    12 of 13 items passed
          fail reset/core_rst_n: core_rst_n to u_test.divider_start: stage 1 of 2 (u_test.divider_start)
          must feed one flip-flop of its own clock and nothing else, and feeds nothing
    FAIL  drc          only the pending row; the deck ran on 694 of 3,468 windows, and 975,365 markers
                       lie in the 16 rules that stock blocks break too

DRC passed on the sampled windows at about seven windows a minute with eight cores. Eleven of the twelve
timing sessions finished and wrote their reports; capture at FF, power, IR, routing and the timing groups
that read all sessions did not run. The figures below are read from ``timing/MODE/CORNER/sta.tsv``.

================= =================================== =============================================
Session           Worst setup (ps)                    Worst hold (ps)
================= =================================== =============================================
func, mbist SS    -18.5, 8 paths, te3_req_offset[18]  +23.4
                  to u_xbar.port_entry[686]
func, mbist TT    +141.5                              +15.4
func, mbist FF    +192.4                              +9.3
shift SS          -540.0, 183 paths, shift_enable     -9.3, 39 paths
                  to u_slice7/scan_en
shift TT          -28.9                               -11.9, 168 paths
shift FF          +237.3                              -20.1, 441 paths, u_ring.u_node0.write to
                                                      u_ring.pt_root[1] SI
capture SS, TT    -1,193.6 and -1,059.8, scan_out[9]  as in shift
                  from u_slice1/scan_out[1]
================= =================================== =============================================

Against `signoff_top_1 <signoff_top_1.rst>`_ the unit gate misses (-121.0 ps), the divider's reset input
(-1,667.2 ps) and the divider-to-sequencer hold (-382.8 ps) are gone. What remains:

- The request-port paths into ``u_xbar.port_entry`` miss by 18.5 ps at SS, where the flow had +0.5 ps.
- ``u_test.shift_enable`` reaches the slices' ``scan_en`` through a chain of ten or more BUFx3 to BUFx8
  repair buffers with slews up to 347 ps, 1.2 ns in all, against a quarter-period window. The enable is set
  several ``scan_clk`` edges before the phases restart, which the RTL's ``enable_window`` assertion checks, so
  a two-cycle bound with that assertion as its proof, or a proper buffer tree, is the fix. Neither is made.
- Hold misses of up to 20.1 ps in shift sit on scan hops between the ring's branch and the core branches of
  phase group 0. The flow repairs hold in func only, where those branches are different clocks. A shift-mode
  hold pass in the flow was tried and dropped (`top_route_2 <top_route_2.rst>`_).
- Capture timed the slices' scan ports against their shift phases. Commit a77963c times every port against
  phase 0 in capture. It is not rerun.
- The crossings miss is cured by the ``[[crossing]]`` entry of commit e48e4d4. ``signoff run ... --only
  crossings`` then passed 14 of 14.
- The new mutant survivor 24 (``u_test.divider_start`` stuck at 1) lives because no bench run starts the test
  clocks by releasing ``core_rst_n``; the runs raise ``test_mode`` with the reset high.

Power, IR drop, routing and capture at FF were left without a verdict by this run. A separate
``signoff run signoff/gmtt_top.toml -j 2 --only power,ir`` on the same layout took 32 minutes::

    PASS  power        4 of 4 items passed, 667 s
    OPEN  ir           0 of 2 items passed, 1943 s
          fail drop/VDD: 2.5301 % (at most 1.8), 17.7 mV at u_slice7 (885.24, 65.7)
          fail drop/VSS: 3.2734 % (at most 1.8), 22.9 mV at u_slice5 (378.84, 66.084)

The power is 567.7 mW. The denser meshes and the feed along each bump's strap took the drop from 7.26% and
5.15% down to 2.53% and 3.27%. ``make ir-sum`` on that run and signoff_slice_2 gives 3.60% on VDD and 4.54%
on VSS at 1.25 times the workload's power, against 3%. The worst points lie at the supply pins of slices in
the lower row (u_slice7 and u_slice5), about 66 um from the die's bottom edge.
