Sign-off slice 4: gate-level runs from random start states after the gated exit from test mode
==============================================================================================

``signoff run signoff/gmtt_slice.toml -j 12 --record`` on the slice of `slice_route_2
<slice_route_2.rst>`_, at commit 652416a, which holds the slice's register-group gates and the top's gated
test sides. The slice's gate-level runs simulate the slice's netlist inside the top's RTL, so the top's
change is part of them. The run took 25 minutes.

Verdict
-------

::

    SIGNOFF FAIL gmtt_slice (not signed off): 27 passed; failed: gatesim

    FAIL  gatesim      0 of 24 items passed
          fail synth/test=workload: fails from seed2, seed3: BENCH FAIL, after: 1.8 ns: ERROR: engine 0 port
          active during core reset (ready 1, response valid 0)

Every check but ``gatesim`` passed: setup +37.9 ps at SS, hold +13.0 ps at FF, ``equiv`` and ``rtl`` on the
routed netlist, mutants 29 of 30 and 19 of 20 (survivors 20 and 95), 99.8% of lines and branches.

Cause and fix
-------------

Seeds 2 and 3 start every register from a random value. Since the exit from test mode was sequenced on
``core_clk``, the branch clocks start only once the leave stages of ``u_test`` have counted their edges, up to
six ``core_clk`` edges after power-up when they start in the state that test mode leaves. Until then the
ready and valid registers, which are reset synchronously, keep their random values, while the bench holds
every port to be inactive from the first edge of the reset. The RTL bench from a random start state
showed the same on the ring side (``ring_out_valid high during ring reset``, workload, seed 3).

Commit 912fc06 ANDs the requester, command and host handshake outputs with ``core_reset_n`` and
``ring_out_valid`` with ``ring_reset_n``. Both synchronizers assert without a clock. The RTL bench then
passed 12 of 12, and the workload, reset, random, scan and ring runs passed from random start states with
seeds 2 to 7. The specification's reset lengths after power-up and test mode were derived again (section
Minimum lengths).

Run again
---------

The same sign-off on the same slice layout at commit 8d9bef5, with the fix in the top's RTL, at -j 8 in 30
minutes::

    SIGNOFF PASS gmtt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

====================================== ===================
Figure                                 Slice route 2
====================================== ===================
Setup WNS, every mode, SS              +37.9 ps
Hold WNS, every mode, FF               +13.0 ps
Gate-level runs                        24 of 24
Mutants, all and control               29 of 30, 19 of 20
Lines and branches                     99.8%, 99.8%
Power, workload at TT                  65.90 mW (48.67 mW in the SRAMs)
Cell area                              9,859 um2
====================================== ===================

That layout was then replaced by the slice of `route_reserve_1 <route_reserve_1.rst>`_, whose sign-off is
`signoff_slice_5 <signoff_slice_5.rst>`_.
