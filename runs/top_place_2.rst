Top placement 2: shift phase cells removed by repair
====================================================

With flow-only false paths from test_mode and the reset pins, the top placed with a WNS of -114.6 ps. The
early sign-off run on that layout then stopped reading the constraints in shift mode::

    error run: openroad exited with 1: Error: constraints/gmtt_top.sdc:44: empty ports/pins/nets argument.

Line 44 creates scan_ph0 on u_test.u_phase0/Y. Setup repair had removed the BUFx4 cells u_phase0 and
u_phase1 as buffers and resized the inverters u_phase2 and u_phase3. The floorplan now marks the RTL's clock
cells dont-touch (every ICG, and u_test's phase cells, mux joins and group gates) before any repair.
