Top sign-off 4: whole run on the fourth route
=============================================

``signoff run signoff/gmtt_top.toml -j 8 --record`` at commit 7151433, on the layout of `top_route_4
<top_route_4.rst>`_ (+1.5 ps at SS and 59,534 cells in the flow) and the slice of `signoff_slice_3 <signoff_slice_3.rst>`_. Nothing else ran beside it
but short jobs. The bench, coverage, mutants and gate-level runs used the bench of that commit.

It timed every mode at SS, TT and FF, and was stopped by hand after 3 hours 35 minutes, so that the work
could land. The constraint audits that follow the timing sessions check each port's budget one port at a
time, at about 31 ports a minute, and the shift session's audit had reached port 180 of 1,581 after 28
minutes. The run wrote no report.json and no row of ``runs/signoff.csv``, and these checks have no
verdict: clocks, sdc, exceptions and constrained (the audits), routing (7 of 9 tiles had reported),
levels and record. What had printed a verdict::

    PASS  lock, size, structure, design, equiv, coverage, bench, placement, mutants, crossings, rtl,
          lvs, drc, power, grid, macros, parasitics, corners

    OPEN  gatesim      23 of 24 items passed
          fail final/test=scan: fails from seed1, seed2, seed3, ones: %Error: gmtt_slice_inval.sv:217:
          Assertion failed in gmtt_tb.dut.u_u_slice1.u_inval: invalidation arrived while another is pending
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 2.5299 % (at most 1.8), 17.7 mV at u_slice7 (885.24, 65.7)
          fail drop/VSS: 3.2744 % (at most 1.8), 22.9 mV at u_slice5 (378.84, 66.084)
    FAIL  electrical   16 of 25 items passed
          fail slew/func/SS: 22 pins over; worst _64519_/B 0.5111 ns (at most 0.32), _60860_/A 0.4791 ns
          (the same in every mode at SS, and 3 pins at TT)
          fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_phase_out, te3_req_valid
    FAIL  slack        86 of 97 items passed
          fail pending/setup/capture/FF: nothing fails under the pending row gmtt_top:slack:setup/capture/FF
          fail setup/func/SS: -0.002711 ns, host_rd_rsp_data[244] to u_fetch.u_response.capture_line[244]
          fail setup/shift/SS: -0.12376 ns, core_rst_n to u_test.divider_start$_DFF_P_/D
          fail hold/shift/FF: -0.022433 ns, u_ring.configuration_request to
          u_ring.u_configuration_request_sync.stage[0]; 92 of 31411 endpoints miss
          (and the same in mbist and capture)

DRC ran on 694 of the die's 3,468 windows and passed, in 90 minutes; LVS traced every pin; crossings passed
14 of 14, and power passed with the slices counted at the 68.3 mW of their own run.

================ =========================================== ===========================================
Session          Worst setup (ps)                            Worst hold (ps)
================ =========================================== ===========================================
func SS          -2.7, ``host_rd_rsp_data[244]`` into        +31.9
                 ``u_fetch.u_response.capture_line[244]``
func TT, FF      +134.8, +184.3                              +19.0, +12.4
mbist SS         -2.7, as in func                            +31.9
mbist TT, FF     +134.8, +184.3                              +19.0, +12.4
shift SS         -123.8, ``core_rst_n`` into                 -3.7, ``u_ring.configuration_request`` into
                 ``u_test.divider_start``                    its synchronizer's first stage
shift TT, FF     +80.3, +193.0                               -14.0 (73 paths), -22.4 (92 paths)
capture SS       -124.5, as in shift                         -3.7, as in shift
capture TT, FF   +79.3, +192.2                               -14.0 (73 paths), -22.4 (92 paths)
================ =========================================== ===========================================

Against `signoff_top_2 <signoff_top_2.rst>`_:

- The request ports no longer miss. The worst func path is a host read response input at -2.7 ps, where
  the flow read +1.5 ps.
- The shift enable's paths meet with the bound that ``enable_window`` proves, and the 441 hold misses on
  scan hops between branches are gone with the chains ordered by branch.
- ``core_rst_n`` into ``u_test.divider_start`` misses by 124 ps in shift and capture at SS. The port is timed
  against phase 0, from the mean arrival of phase 0 at its registers, about 650 ps after ``scan_clk``, while
  the register samples it on ``scan_clk`` near the root. That register starts the divider that makes phase
  0, so the port's real reference in test mode is ``scan_clk``. In the slower order of signoff_top_3 the
  same path had +9.4 ps.
- 92 hold misses at FF, 73 at TT, lie on functional paths from the ring's configuration and request
  registers into the core branch's registers inside ``u_ring``. In func these are handshake crossings with no
  hold check, so the flow never mends them, but in shift and capture both ends run on phase 0 through
  different trees. In capture they are real, because a capture pulse loads D. They need hold repair against
  the test-mode clocks in the flow.
- The gate-level scan test now stops on another slice RTL assertion. The cause is unchanged: the top
  netlist's chains shift data into the slice RTL, whose assertions stay on while ``test_mode`` is 1.

The electrical misses are new to this run, since the run of signoff_top_2 was killed before its electrical
check. The slew misses sit on the inverted ``test_mode`` net (INVx2 ``_38515_`` into the stop gates' SE pins
and the gates that hold outputs in test mode), which the flow leaves alone, because its func mode holds
``test_mode`` constant. ``te3_req_valid`` drives an AND2x4 straight from placement on, so a repair in
placement took its port buffer out, and ``scan_phase_out`` is driven straight by ``u_test.u_phase_out``.

The IR drop is that of the second route to within 0.001 points. ``make ir-sum`` reads the run's
report.json, which this run did not write, so the summed figure stays that of signoff_top_2 (3.60% on VDD
and 4.54% on VSS).
