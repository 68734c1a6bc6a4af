Top placement 1: test pins left free
====================================

The first top placement left test_mode and scan_en free in the flow, so that the clock gates' test pins
were not held at 1. It missed setup by 610 ps, and every failing path started at test_mode::

     slack  depth  startpoint   endpoint
    -610.4     16  test_mode    g_slice[7].u_slice/scan_en
    -409.1     10  test_mode    scan_phase_out
    -290.5     17  test_mode    u_inval.cmd_cpl_tag[1]$_SDFFE_PP0P_/D

test_mode is static, and a free test_mode also opens the reset bypass from core_rst_n to every flop. A trial
session showed that the layout timer does time registers behind a clock gate whose test pin is held at 1,
so the fix was to hold test_mode at 0 in the flow as in the functional mode, and to leave only scan_en free.
