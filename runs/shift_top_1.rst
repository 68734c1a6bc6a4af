Shift top 1: one scan pattern through the routed block from both reset alignments
===================================================================================

Until this run the top's shift simulation only flushed a pattern through the 36 chains, so it showed that
every chain is connected and that the divider and copy muxes clock it, but not that a capture works or that
a tester can find the phases. ``make shift-top`` now applies one whole pattern to the routed top with the
routed slice in all eight instances: a load, one capture through the capture sequencer and an unload,
started once from each reset alignment. It ran at commit 2d51f12 on the layouts of
`signoff_top_5 <signoff_top_5.rst>`_ and `signoff_slice_3 <signoff_slice_3.rst>`_ (the same DEF and GDS by
SHA-256), in zero delay, 74.9 us of simulated time and about 50 s of wall time for each alignment.

The tester follows the integration notes, section Scan test. Its rounds start at the rises of
``scan_phase_out``. It changes the ``scan_in`` bits of phase k 1.0 ns after that phase's edge and strobes
``scan_out`` 4.0 ns after it, and it changes ``scan_en`` 1.0 ns after a rise of ``scan_phase_out``. The load
is 7,482 edges of a 0011 pattern with a marker, so every flop toggles. ``scan_en`` falls in the round after
the last load edge and rises four rounds later, and the unload is 7,481 edges of a second pattern. Every
strobe of every round is compared with a shift-register model of the chain: the load stream, the captured
value of each flop as it comes out, and the second pattern behind it.

In alignment 0 ``core_rst_n`` is released at 20.4 ns while ``scan_clk`` is low, and phase 0 first rises on
``scan_clk`` edge 9. In alignment 1 it is released at 22.0 ns while ``scan_clk`` is high, and phase 0 first
rises on edge 10. So the two runs put phase 0 on odd and even edges of a tester that counts ``scan_clk``.

Capture prediction
------------------

The captured values are predicted from the netlist with the kit's Liberty functions, not with the simulator's
cell models. The script flattens the top and the eight slices (547,491 cell outputs, 104,881 scan flops) and
evaluates every D, SE and SI pin in four states from the loaded value of each flop. It traces each flop's
clock back through buffers and gates to its stop gate in ``u_test``, which the sequencer opens for one pulse,
and evaluates the enable of every clock gate on the way. The 38 flops that are on no chain (the reset
synchronizers, the first stage of the ring's four handshake synchronizers, the divider, the sequencer and
the copy muxes' synchronizers) and the read ports of the 48 SRAMs are printed by the testbench half a
nanosecond before the capture edge and used as they are::

    shift: alignment 0: phase 0 first rose on scan_clk edge 9, an odd one
    shift: alignment 0: capture predicted for 104881 flops under 10 stop gates: 19276 change, 0 held by a closed clock gate, 2048 not predicted
    PASS chain 0: alignment 0: 7417 flops; load 66 bits, 0 wrong; captured 7417 bits, 0 wrong; next 65 bits, 0 wrong
    PASS chain 5: alignment 0: 2956 flops; load 4527 bits, 0 wrong; captured 2811 bits, 0 wrong, 145 not predicted; next 4526 bits, 0 wrong
    SHIFT PASS top: 72 of 72 chain runs loaded, captured and unloaded (36 chains, alignments 0,1, tester phase-out), longest 7417 flops, simulation 99 s, total 124 s

================================ ============ ============
Figure, over all 36 chains       Alignment 0  Alignment 1
================================ ============ ============
Load bits compared, wrong        164,507, 0   164,507, 0
Captured bits compared, wrong    102,833, 0   102,833, 0
Captured bits not predicted      2,048        2,048
Second pattern bits, wrong       164,471, 0   164,471, 0
Flops that change at the capture 19,276       19,276
================================ ============ ============

The 2,048 flops that are not predicted are the 256 of ``u_desc.stage6_entry`` in each slice, on chains 1
and 2, which take the read data of the descriptor SRAM. The simulation reads all 256 of its bits as unknown at the capture, because the
64x256 model holds unknown words that nothing has written since the start, so neither side has a value to
compare.

Failing cases
-------------

``make test-shift-top`` runs the session with two planted faults and passes when each fails:

==================================================== =========================================================
Fault                                                Result
==================================================== =========================================================
A tester that ignores ``scan_phase_out`` and takes   Alignment 0 fails on all 36 chains (chain 0: 27 of 66
phase 0 to rise on every second ``scan_clk`` edge    load bits and 4,963 of 7,417 captured bits wrong).
from edge 40                                         Alignment 1, where its guess holds, passes.
The copy mux of phase 1 kept on its own phase        Chain 1 fails with 111 of 960 captured bits wrong, and
                                                     the other 35 chains pass. A flush alone passes.
==================================================== =========================================================

The second case shows why the capture must be checked. With the mux stuck, slices 1 and 5 and their lane
registers capture 1.25 ns after the rest, so the top's lane registers read logic that phase 0 has just
changed. The chains still shift, and only the comparison of the captured bits finds it.

Not checked
-----------

The run has no delays, so it shows the order of the edges and the tester's windows but not their margins,
which the sign-off's shift and capture timing covers. No clock gate was closed at the capture in this
pattern, so the path where a gated flop keeps its loaded value was predicted but not exercised. The slice's
own session (``make shift-slice``) still flushes its chains only.
