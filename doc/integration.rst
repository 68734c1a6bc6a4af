Integration notes
=================

Gainsboro-MTT is delivered as one hard block, ``gmtt_top``, of 1,010.880 ×
333.180 um. It contains eight instances of the hardened slice ``gmtt_slice``
of 243.216 × 122.580 um, in two mirrored rows of four about a central spine,
and 48 SRAMs inside the slices. The block runs on three asynchronous clocks
and needs nothing from the chip but its ports, its supply bumps and a place
in the chip's configuration ring. These notes give what you need to place,
time, power and test it. The block is not signed off yet, and the release
notes list every open item with its figure.


Hand-off views
--------------

``make handoff`` writes every view from the routed databases of both levels
into ``build/handoff/gmtt_top`` and ``build/handoff/gmtt_slice``, and then
checks them (``make check-handoff``): every file is there and not empty, the
LEF has a pin and the Liberty a pin with timing arcs for every port of the
netlist, each mode's constraints create its clocks, and the GDS holds the
level's structures.

========================================= ==================================================
File                                      Content
========================================= ==================================================
``gmtt_top.gds``                          Layout of the block, the slices' layouts merged in
``gmtt_top.v``                            Final netlist, without taps, decaps and fillers
``gmtt_top.lef``                          Abstract: outline, pins, and every used layer
                                          blocked
``gmtt_top_SS.lib``, ``_TT``, ``_FF``     Timing views at SS (0.63 V, 100 C), TT and FF
``gmtt_top_SS.spef``, ``_TT``, ``_FF``    Extracted parasitics of the top's own nets
``gmtt_top_MODE.sdc``                     Constraints of func, mbist, shift and capture
``gmtt_slice.*``                          The same views of the slice, without constraints
========================================= ==================================================

Each timing view is written in a session of its own at one corner, from the
functional constraints without the ports' driving cell, and with the
extracted wires. The top's views read the slice's hand-off views, which
``make abstract-slice`` writes the same way for the top's own flow. The
mode constraints are the project's SDC as the sign-off reads it, resolved on
the routed layout at SS, so they name the clock pin that each port budget
counts from. The kit has one set of extraction rules, so the three SPEF files
hold the same values.

The SRAMs are the kit's abstract macros. The GDS leaves them empty, and the
timing views of the kit are typical only, so every figure that rests on them
carries a 10% derate and is an estimate.


Pins
----

Every functional port has a register on the block side, placed at its pin.
Each port budget is the external delay that the block allows, for inputs and
outputs alike, and counts from the mean arrival of its clock at the block's
registers. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs load 10
fF. The pin sides below are those of the routed layout of run top_route_8.

======= ==================================================== ===== ============= =====================
Edge    Ports                                                Pins  Clock         Budget in func, mbist
======= ==================================================== ===== ============= =====================
North   ``te<r>_req_*``, ``te<r>_rsp_*``, r = 0 to 3         812   ``core_clk``  400 ps
West    ``host_rd_*``, ``cmd_*``                             668   ``core_clk``  550 ps
South   ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``        19    ``ring_clk``  5 ns
South   ``scan_in``, ``scan_out``, ``scan_en``,              77    ``core_clk``  400 ps
        ``scan_phase_out``, ``mbist_*``
South   ``core_rst_n``, at x = 525.3 um                      1     ``core_clk``  400 ps
South   ``test_mode``, at x = 505.4 um                       1     static        400 ps
South   ``core_clk`` at x = 517.9 um, ``ring_clk``,          3     clocks
        ``scan_clk``
======= ==================================================== ===== ============= =====================

North and south pins are on M7, west pins on M4 and M6. The requester pins
are spread evenly from x = 356.1 to 672.1 um, so that their M7 wires run
straight down between the north row's supply straps.

In shift and capture every port has 40% of the 5 ns phase period, 2.0 ns.
In shift ``scan_in[c]`` and ``scan_out[c]`` are timed against the phase of
chain c, which is given under Scan test. Every other port, and in capture
every port, is timed against phase 0.

The timing views carry the block's clock latency from its pins to the
registers, slices included, so time the block in the chip with these views
and propagated clocks. The latency over all registers of the views, for a
rising edge with no transition time at the pin, is below. The views are
those of ``make handoff`` at commit 8a34050, on the layout of run
signoff_top_10 (HANDOFF PASS), and the figures are the first entries of their
``min_clock_tree_path`` and ``max_clock_tree_path`` tables.

============ ================= ================= =================
Clock        SS, min to max    TT, min to max    FF, min to max
============ ================= ================= =================
``core_clk`` 479 to 558 ps     371 to 436 ps     311 to 372 ps
``ring_clk`` 231 to 251 ps     177 to 191 ps     148 to 163 ps
============ ================= ================= =================


Clocks
------

================ ========== ===================================================
Port             Provide    Notes
================ ========== ===================================================
``core_clk``     1.0 GHz    func and mbist. Low or running in test mode, never
                            held high.
``ring_clk``     100 MHz    func and mbist. Low or running in test mode, never
                            held high.
``scan_clk``     400 MHz    shift and capture, with a 50% duty cycle.
================ ========== ===================================================

The three clocks are asynchronous to each other, and you need not align
them. Data crosses between the core and ring clocks only through handshakes
inside the block. The block divides ``scan_clk`` on both edges into four
200 MHz phases, ``scan_ph0`` to ``scan_ph3``, exactly 1.25 ns apart at every
corner. ``scan_phase_out`` is phase 0 at the divider, forwarded to the
tester, and is 0 while ``test_mode`` is 0.


Reset and SRAM clear
--------------------

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously and released through a three-stage synchronizer in the
block, so you can release them on any edge. Hold ``core_rst_n`` low for at
least 8 ``core_clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk``
cycles, with the clock running.

The SRAMs keep their contents through a reset. After every core reset, and
after every MBIST run, each slice walks the addresses of its six SRAMs from 0
to 255 in 256 cycles and writes zeros with good parity, so every entry is
invalid afterwards. The 64x256 descriptor memory takes the first 64 of those
cycles. The requester and command ports stay not ready during the walk.

================================================ ====================
Event                                            ``core_clk`` edges
                                                 after the release
================================================ ====================
Synchronizer output rises                        3
Slice reset released                             4
SRAM clear ends in every slice                   260
``te<r>_req_ready`` and ``cmd_ready`` rise       262
First request accepted (reset run of the bench)  263
================================================ ====================

The requester ports also wait for ``CONTROL.enable`` from the ring, which
returns to 0 after a ring reset. The host must drop every read that is
outstanding when ``core_rst_n`` is asserted, because the block forgets its
tags. After ``ring_rst_n`` rises you must wait four ``ring_clk`` cycles
before the first byte on ``ring_in``. The Interface document, section Timing
of ready after reset, gives the ports' behaviour in each of these cycles.


Configuration ring
------------------

The block holds two nodes of the chip's configuration ring, numbered 0 and
1 in its RTL, so no other node of the ring may use these numbers. Connect
``ring_in_valid`` and ``ring_in_data`` to the previous node of the ring and
``ring_out_valid`` and ``ring_out_data`` to the next. A frame is 11 bytes,
one a ``ring_clk`` cycle. The block passes every frame on two ring cycles
after it enters, and a frame for another node passes unchanged. The frame
format and the registers are given in the Interface document, section
Configuration ring.

After a ring reset you must write ``PT_ROOT``, ``CTX_BASE`` and ``DESC_BASE``,
then set ``CONTROL.enable``. After a core reset alone the ring delivers the
configuration again by itself. Change the bases only with ``CONTROL.enable`` at 0 and
no request outstanding. ``STATUS`` and ``MBIST_FAIL`` on node 1 report the
SRAM clear and the MBIST results.


Power and bumps
---------------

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

The limit is 3% static drop per rail at 1.25 times the power of the
sustained all-hit workload, inside the block alone. It is shared as 0.6%
inside a slice and 1.8% at the top, and holds again in shift with every chain
toggling. The SRAMs' power is the specification's estimate. Figures of runs
signoff_slice_7 and signoff_top_11, with the workload at TT:

=================================== ================ ================
Figure                              VDD              VSS
=================================== ================ ================
Slice, worst static drop            0.35%            0.36%
Top, worst static drop              1.16%            1.59%
Summed, at 1.25 times the power     1.89%            2.43%
=================================== ================ ================

The slice's worst spot is at its descriptor SRAM, the top's at ``u_slice7``,
near (885, 66) um. The workload draws 538.1 mW in the block, 65.75 mW in each
slice. In shift with every chain toggling the block draws 495.4 mW and the
drop is 0.30% in the slice and 1.05% (VDD) and 1.43% (VSS) at the top, 1.68%
and 2.16% summed at 1.25 times that power (``make shift-power-top`` and
``make ir-sum-shift`` on the layouts of slice_route_3 and top_route_11).


Scan test
---------

Set ``test_mode`` to 1 with ``core_rst_n`` high and keep both there for the
whole session. Drive ``scan_clk`` at 400 MHz, and keep ``core_clk`` and
``ring_clk`` low or running. The divider starts when ``test_mode`` rises with
``core_rst_n`` high, or when ``core_rst_n`` is released with ``scan_clk``
running and ``test_mode`` at 1, and shifting can start 7 to 8 ``scan_clk``
cycles later. Neither change needs to be timed to ``scan_clk``, because both
pins are registered on ``scan_clk`` and no phase runs before that register
starts the divider and the capture sequencer together. ``scan_phase_out`` shows which ``scan_clk`` edge the divider
started on, and it keeps toggling while the chains' clocks are stopped.
Hold ``scan_en`` at 1 when the divider starts (when ``test_mode`` rises, or
when ``core_rst_n`` is released in test mode), because the sequencer starts
in shift and begins a capture at the first edge that samples ``scan_en`` low.
``ring_out_valid`` stays at 0 for the whole session, and ``ring_in_valid`` is
ignored.

There are 36 chains: chains 0 to 3 of the top and chain c of slice s on
``scan_in[4 + 4s + c]`` and ``scan_out[4 + 4s + c]``. Phase k rises k × 1.25
ns after each rising edge of ``scan_phase_out``.

======= ======================= ========================================
Phase   Chains                  Flops in each chain
======= ======================= ========================================
0       0, 4 to 7, 20 to 23     top chain 0: 7,417; slice chains: 3,141
                                or 3,142
1       1, 8 to 11, 24 to 27    top chain 1: 960; slice chains as above
2       2, 12 to 15, 28 to 31   top chain 2: 960; slice chains as above
3       3, 16 to 19, 32 to 35   top chain 3: 960; slice chains as above
======= ======================= ========================================

The chain lengths come from runs top_place_4 and slice_route_3. Top chain 0
is the longest, because every top flop outside the slices' lane and response
registers is on phase 0, so a pattern takes about 7,417 × 5 ns = 37 us. The
reset synchronizers, the phase divider, the capture sequencer and the select
synchronizers of the phase-copy muxes are not on the chains.

For a chain on phase k:

* Change ``scan_in`` between 0.2 and 1.8 ns after a rising edge of phase k,
  so that it is stable for the next one.
* Strobe ``scan_out`` between 3.2 and 4.8 ns after a rising edge of phase k.

Here phase k is counted from ``scan_phase_out`` as it arrives at its pin. The
constraints time these ports from a register near the mean clock arrival of
each phase, 40% of the phase period on each side, and that register's clock
lies between 172 ps before and 113 ps after the pin's edge over every phase,
both test modes and SS, TT and FF on the signed-off layout. The windows above
keep the budgets at every corner, and ``make scan-windows`` checks them
against the offsets measured on the sign-off's netlists and parasitics
(run signoff_top_11).

Capture
~~~~~~~

``scan_en`` is sampled on rising edges of ``scan_clk`` without a
synchronizer. Change it only between 0.2 and 1.8 ns after a rising edge of
``scan_phase_out``, at the same point in every pattern, and wait 8
``scan_clk`` cycles (20 ns) after each change before the next. The window
keeps the 40% budget that the flow times ``scan_en`` against in the test
modes, where the sign-off holds it at one value in each mode. The sequencer
does not see changes made before the divider starts. It starts as after a
rise of ``scan_en``, so count the first wait from the first rise of
``scan_phase_out``. One pattern is applied as follows:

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
The shift simulation (``make shift-top``) applies one pattern in this way to
the routed netlists, with every round timed from ``scan_phase_out``. It
starts the divider once with ``core_rst_n`` released while ``scan_clk`` is
low and once while it is high, which puts phase 0 on odd and on even
``scan_clk`` edges. In both runs every chain loaded, captured once and
unloaded without a wrong bit (run shift_top_1). A tester that counts
``scan_clk`` edges instead of following ``scan_phase_out`` failed every chain
in the alignment that it did not expect. The simulation has no delays, so it
confirms the order of the steps at the ports but not their timing.

Leaving test mode
~~~~~~~~~~~~~~~~~

Lower ``test_mode`` with ``core_clk`` running, preferably with ``scan_clk``
stopped. No branch pulse is cut. With ``scan_clk`` running, ``test_mode``
reaches the divider and the test-side gates without a synchronizer, so a
fall close to a ``scan_clk`` edge can leave a flop or a gate's latch
metastable and shorten one phase pulse. The core and slice branches
follow ``core_clk`` from its sixth rising edge after the fall, and the ring
branch follows ``ring_clk`` within five of its edges. Lower both resets with
``test_mode``, and keep ``core_rst_n`` low for at least 14 ``core_clk``
cycles and ``ring_rst_n`` for at least 9 ``ring_clk`` cycles after the fall,
so that each reset still has its minimum length (specification, section
Minimum lengths) once its branches run. If ``scan_clk`` was stopped, run it for
at least one cycle with ``test_mode`` low before the next entry, because the
divider is cleared only on its edges, and a phase that it left high would
otherwise reach its branch as soon as ``test_mode`` rises. ``core_clk`` must
run during the ring reset too, because the ring branch opens only after the
core-clock stages have closed its test side.

The slice chains hold 3,141 or 3,142 flops each (run slice_route_3). The top's
chains hold 7,417, 960, 960 and 960 flops (run top_place_4), because every
top flop outside the slices' lane and response registers is on phase 0. A
pattern therefore takes about 7,417 × 5 ns = 37 us. The reset synchronizers,
the phase divider, the capture sequencer, the select synchronizers of the
phase-copy muxes and the stages that sequence the exit from test mode are not
on the chains.


Memory BIST
~~~~~~~~~~~

MBIST runs on the functional clocks, with ``test_mode`` at 0, ``core_clk``
and ``ring_clk`` running and the block out of reset. After a core reset,
wait until ``STATUS.ready`` is set (262 ``core_clk`` edges after the release),
because the slices clear their SRAMs through the same ports first. The
outcome of an MBIST started during that clear is not specified and not
tested. Stop the requests and let them drain, then:

#. Raise ``mbist_en``, synchronously to ``core_clk``, because each slice's
   branch samples it with a single register. Every slice runs March C- on its
   six SRAMs in parallel, and no request is accepted.
#. Wait for ``mbist_done``. It rises 2,565 ``core_clk`` cycles after
   ``mbist_en`` rises, because March C- makes 10 operations on each of 256
   words and the registers between the pins and the slices add 5. The slices
   test their memories in parallel, so this is the time for all 48 SRAMs.
#. Read ``mbist_fail``. It is 0 when every memory passed and 1 when any
   failed, and the ring register ``MBIST_FAIL`` names each memory that
   failed.
#. Lower ``mbist_en``. Each slice clears its SRAMs in 256 cycles, and
   ``STATUS.ready`` rises again.

``mbist_done`` and ``mbist_fail`` hold their values until ``mbist_en`` falls,
and fall within 20 cycles after it.

The bench's mbist run applies five passes: a clean one, stuck cells in half
of the memories, in the other half, in all 48, and a clean one again. Each
pass took 2,565 cycles on the RTL (``make bench`` at commit dcf3949) and on
the synthesized and final netlists of both levels, from three random starts
and from all ones (gate-level runs of signoff_slice_3 and signoff_top_5, and
again of release_1). In
every pass ``mbist_done`` read 1 and stayed 1 until ``mbist_en`` fell,
``mbist_fail`` read 0 after the clean passes and 1 after the others, and
``MBIST_FAIL`` named exactly the memories that held a stuck cell.
