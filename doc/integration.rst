Integration notes
=================

Gainsboro-MTT is delivered as one hard block, ``gmtt_top``, of 986.7 × 327.2
um as placed in run top_place_3, which contains eight placed instances of the
hardened slice ``gmtt_slice`` of 237.2 × 119.6 um. These notes tell you what the block needs from the chip and
how to test it. The sign-off status of each level, and every figure that is
not yet met, is listed in the README.


Hand-off views
--------------

The Makefile builds every view from a clean checkout of the repository.

=================== ============================================================
View                Content
=================== ============================================================
GDS                 Merged layout of the top, with the slices and SRAMs
LEF                 Abstract of the top, and of the slice for the top's own flow
Liberty             Timing model of the top at SS (0.63 V, 100 C), TT and FF
Netlist             Gate-level Verilog of the top and the slice, with scan
SPEF                Extracted parasitics of each level at each corner
SDC                 Constraints for each mode: func, mbist, shift and capture
=================== ============================================================

The SRAM models of the kit are typical only. Timing that rests on them carries
a 10% derate and is an estimate.


Clocks and resets
-----------------

============== ============ ================================================================
Port           Provide      Notes
============== ============ ================================================================
``core_clk``   1.0 GHz      Enters at the centre of the south edge. Runs in func and mbist.
``ring_clk``   100 MHz      Asynchronous to the core clock.
``scan_clk``   400 MHz      50% duty cycle. Runs in shift and capture only.
``core_rst_n`` low ≥ 8      Asserted asynchronously, released through a synchronizer. The
               ``core_clk`` clock must run while it is low.
               cycles
``ring_rst_n`` low ≥ 4      As ``core_rst_n``. Send no frame until four ``ring_clk``
               ``ring_clk`` cycles after it rises.
               cycles
============== ============ ================================================================

The three clocks are asynchronous to each other. After ``core_rst_n`` rises,
the block clears its SRAMs and raises ``te<r>_req_ready`` and ``cmd_ready`` at
the 262nd core edge. The reset run of the bench accepted the first request at
the 263rd edge after the release. The host must drop every outstanding read
when ``core_rst_n`` is asserted. In test mode both reset synchronizers are
bypassed, so the reset pins act directly on the flops, but ``core_rst_n``
also holds the shift phase divider and must stay high for the whole test
session.

Every input port expects a driver as strong as a ``BUFx4_ASAP7_75t_R``, and
every output drives up to 10 fF. The port budgets are given in the
specification, section Timing budgets.


Scan test
---------

Set ``test_mode`` to 1 with ``core_rst_n`` high and keep both there for the
whole session. Drive ``scan_clk`` at 400 MHz, and keep ``core_clk`` and
``ring_clk`` low or running, never held high. The block divides ``scan_clk``
into four 200 MHz phases 1.25 ns apart, and each chain shifts on the rising
edge of its own phase. The divider starts when ``test_mode`` rises with
``core_rst_n`` high, or when ``core_rst_n`` is released with ``scan_clk``
running and ``test_mode`` at 1, and shifting can start 6 to 8 ``scan_clk``
cycles later. The release need not be timed to ``scan_clk``, because no phase
runs before it. The divider starts on the first ``scan_clk`` edge that samples
it, and ``scan_phase_out`` shows which edge that was.

``scan_phase_out`` is phase 0 at the divider. It keeps toggling while the
chains' clocks are stopped, so it tells you which ``scan_clk`` edge belongs to
which phase. Phase k rises k × 1.25 ns after each rising edge of
``scan_phase_out``, which is k half-periods of ``scan_clk`` later. Chains 0,
4 to 7 and 20 to 23 are on phase 0, chains 1, 8 to 11 and 24 to 27 on phase
1, chains 2, 12 to 15 and 28 to 31 on phase 2, and chains 3, 16 to 19 and 32
to 35 on phase 3.

For a chain on phase k:

* Change ``scan_in`` between 0 and 2.0 ns after a rising edge of phase k, so
  that it is stable for the next one.
* Strobe ``scan_out`` from 3.0 ns after a rising edge of phase k until the
  next one. It does not change before the edge.

``scan_en`` is sampled on the rising edges of ``scan_clk`` without a
synchronizer, so change it only within the input budget of 40% of the phase
period after a rising edge of ``scan_phase_out``. After each change you must
wait 8 ``scan_clk`` cycles (20 ns) before the next change. Change it at the
same point after a rising edge of ``scan_phase_out`` every time, so that the
sequence below falls on the same edges in every pattern. One pattern is
applied as follows:

#. Shift the pattern in with ``scan_en`` at 1, one ``scan_phase_out`` period
   for each bit of the longest chain.
#. Lower ``scan_en`` and wait 8 ``scan_clk`` cycles. The block stops all
   phases, switches to capture and gives exactly one capture pulse on every
   chain together, on a rising edge of phase 0, 6 or 7 ``scan_clk`` edges
   after the first edge that samples ``scan_en`` low. The phases then stay
   stopped.
#. Hold every ``scan_in`` at the first bit of the next pattern, raise
   ``scan_en`` and wait 8 ``scan_clk`` cycles. The block switches back to
   shift and restarts the phases, phase 0 first, at most 7.9 ``scan_clk``
   cycles after the change.
#. Shift the result out while the next pattern shifts in. Until the first
   shift edge of its phase, each ``scan_out`` shows the captured value of
   the last flop of its chain.

The specification, section Capture sequencing, gives the edge of every step.
The shift simulation (``make shift-top``) drives and strobes each chain
against its own phase in the routed netlist, in zero delay, so it confirms
the order of the steps at the ports but not their timing.

The slice chains hold 2,955 or 2,956 flops each (runs slice_place_3 and slice_route_1). The top's
chains hold 7,417, 960, 960 and 960 flops (run top_place_4), because every
top flop outside the slices' lane and response registers is on phase 0. A
pattern therefore takes about 7,417 × 5 ns = 37 us. The reset synchronizers,
the phase divider, the capture sequencer and the select synchronizers of the
phase-copy muxes are not on the chains.


Memory BIST
-----------

MBIST runs in func clocking, with ``test_mode`` at 0, ``core_clk`` and
``ring_clk`` running and the block out of reset. Stop the requests and let
them drain, then:

#. Raise ``mbist_en``, synchronously to ``core_clk``, because each slice's
   branch samples it with a single register. Every slice runs March C- on its
   six SRAMs in parallel, and no request is accepted.
#. Wait for ``mbist_done``, planned at about 2,570 ``core_clk`` cycles and
   not yet measured.
#. Read ``mbist_fail``. The ring register ``MBIST_FAIL`` names each memory
   that failed.
#. Lower ``mbist_en``. Each slice clears its SRAMs in 256 cycles, and
   ``STATUS.ready`` rises again.

``mbist_done`` and ``mbist_fail`` hold their values until ``mbist_en`` falls,
and fall within 20 cycles after it. Requests that the crossbar had already
sent to a slice wait there until the clear ends.


Power
-----

The block takes its supply from bumps on a 50 um pitch over the whole block,
which feed the M8 and M9 meshes. The bumps stand on one grid from (25, 25) um,
20 × 7 sites on 1,010.880 × 333.180 um, and VDD and VSS alternate in both
directions as a checkerboard with VDD at (25, 25) um. ``flow/gmtt_top/bumps.csv``
lists each site with its rail. A VDD site has three 2 um VDD straps of M9 under
a pad of 16 um and a VSS site two VSS straps, and the sign-off feeds each bump
along those straps. The chip's bumps must land on these sites with pads of at
least that size and connect only to the straps of their own rail. Below them
the block has M7 straps, and each slice connects through its M6 straps. The
block uses no layer above M9, and the chip may route over it only on layers
that the block leaves free.

The block's static IR limit is 3% per rail at 1.25 times the power of the
sustained all-hit workload, which includes no drop outside the block. The
SRAMs draw an estimated 288 mW at full access. The workload's total power is
planned to be measured by the workload run and stated in the README.


Not signed off yet
------------------

The README lists the sign-off status of the slice and the top in each mode,
every figure that is still open and its best value, and the run that gave
it.
