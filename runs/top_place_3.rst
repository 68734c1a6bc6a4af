Top placement 3: functional mode in the flow
============================================

With test_mode held at 0 in the flow, the scan clocks defined in every mode for u_test's own flops, the
clock cells kept, and the pins placed after the chains are stitched, the top placed with a WNS of
-121.3 ps and a TNS of -1.8 ns. The die is 986.7 x 327.2 um for slices of 237.2 x 119.6 um, with 10 um
channels and an 80 um spine. The top holds 35,579 cells from synthesis and 48,923 after placement. The
worst paths fall in two groups::

     slack  depth  startpoint                          endpoint
    -121.3      9  u_fetch.fill_slice[2]$_DFFE_PP_/QN  u_slice3/fill_slice[2]
    -114.8     12  cmd_data[61]                        u_inval.state[0]$_SDFF_PP0_/D
    -111.9      9  u_fetch.fill_valid$_SDFF_PP0_/QN    u_slice3/fill_valid

- The fill broadcast runs from one register in the fetch engine at the west end to slices 3 and 7 at the
  east end, about 900 um, in one cycle. It needs a register stage on each slice's branch near the slice.
- The command port decodes cmd_data before its first register, which leaves 450 ps for 12 levels.

An earlier run of this RTL also showed core_rst_n reaching the synchronous resets through the test-mode
bypass of gmtt_reset_sync (-100.8 ps at u_inval.inv_kind). That path is false with test_mode at 0, but
synthesis builds the bypass into the reset logic, so the timer cannot tell. An explicit bypass cell in the
RTL, kept by the flow, would remove it for good.

In the first pin placement the scan inputs sat far from their chains' first flops, and scan_in[0] missed
setup into u_xbar.rsp_addr[255]/SI by 143 ps. Placing the pins after stitching removed that path.

The early sign-off run passes sdc and exceptions in all four modes. It fails constrained in shift and
capture::

    fail clock/shift: 20 register clock pins have no clock: u_test.g_branch[0].u_branch_mux.u_sync0.stage[0]$_DFF_P_/CLK ...
    fail input_delay/shift: 2 inputs have no set_input_delay: core_clk, ring_clk

These are the core-side synchronizers of the branch, core and ring clock muxes, whose clock is stopped in
the test modes, as the ring-side ones are in func. The constraints now give core_clk and ring_clk a delay
in the test modes; the synchronizers need a static mux cell in the RTL for these branches, whose select
is test_mode.
