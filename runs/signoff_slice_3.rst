Slice sign-off 3: whole run on the rebuilt slice
================================================

``signoff run signoff/gmtt_slice.toml -j 8 --record`` at commit 64ccafd, on the slice of `top_route_3
<top_route_3.rst>`_, which a fresh build folder had rebuilt from synthesis to the same bytes as the slice of
`signoff_slice_2 <signoff_slice_2.rst>`_. The top's sign-off needs this run in the build folder for its
``levels`` check. It took 29 minutes, in all four modes at SS, TT and FF, and wrote the same 19 figures to
``runs/signoff.csv`` as the run before. The verdict::

    SIGNOFF OPEN gmtt_slice (not signed off): 26 passed; open: gatesim; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Every other check passed, the mutants included::

    PASS  slack        72 of 72 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 65 of the die's 325 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
          note: survivor 25 (all): rtl/slice/gmtt_slice_miss.sv:406: u_ctx.rst_n stuck at 0 ...
          note: survivor 95 (control): rtl/slice/gmtt_slice_xlate.sv:157: stall_back stuck at 0 ...
          note: survivor 100 (control): rtl/slice/gmtt_slice_mbist.sv:44: 'element <= 3'd4' stuck at 1 ...
    OPEN  gatesim      23 of 24 items passed
          fail final/test=scan: fails from seed1, seed2, seed3, ones: %Error: gmtt_fetch.sv:497: Assertion
          failed in gmtt_tb.dut.u_fetch.g_credit[1].credit_bounded: more fill credits than the slice has

The scan test fails as in `signoff_slice_2 <signoff_slice_2.rst>`_: the slice netlist's chains shift data
into the top RTL's credit inputs, whose assertions stay on while ``test_mode`` is 1. The figures are those of
that run: setup +37.7 ps (func SS), hold +12.0 ps (FF), 68.30 mW, 69,819 cells and 54.7% utilization.
