RTL repairs 1: shared-entry replays, the ring in test mode, the divider start, the sequencer's histories, the scan windows
=======================================================================================================================

Five faults at commit 5b7d17f, each with a test that failed there and passes on the repaired RTL. All runs
here are RTL simulations of the project's testbench unless a layout is named.

Shared-entry replays
--------------------

A replay carried only the line that its own fetch brought and read every other line from the caches. Three
strided keys on one context entry and one descriptor entry (0x7CF6D683, 0x6B786683 and 0x8D52A683, naming
descriptors 39, 103 and 167) then evicted each other's lines between the fills of one request and were never
answered. The ``misses`` run now ends with ten rounds of such keys from empty caches, with the host answering
in order at fixed latencies of 20 to 60 cycles (``+test=thrash`` runs them alone). Each request must be
answered within 2,000 cycles. On 5b7d17f nine of the ten rounds failed::

    15573.5 ns: ERROR: 3 keys on one context entry, host latency 20: 0 of 3 requests answered after 2000 cycles, 65 host reads
    17573.5 ns: misses: 3 requests still unanswered after 4000 cycles, 127 host reads
    38033.5 ns: ERROR: 6 keys on one context entry, host latency 30: 3 of 6 requests answered after 2000 cycles, 79 host reads

Three mends were built and measured:

=================================  ===============  ===============  =========  ==========  ===========
Mend                               3 keys, cycles   6 keys, cycles   Flops      Placed      Routed
                                   (latency 20-60)  (latency 20-60)  added      utiliz.     utiliz.
=================================  ===============  ===============  =========  ==========  ===========
One priority entry at a time,      880 to 1,612     1,239 to 2,442   14         52.9%       54.5%
only its replays write the caches                   (50, 60 late)
Kept lines in every tracker entry  387 to 623       396 to 628       2,880      57.6%       59.8%
Kept lines in two shared slots     387 to 623       495 to 811       728        54.1%       55.8%
=================================  ===============  ===============  =========  ==========  ===========

The priority entry serialized the keys, each after a whole cold miss of the one before, so the six-key rounds
at latencies 50 and 60 were answered after 2,131 and 2,442 cycles and failed the run. Keeping lines in every
entry answered every round in parallel, but its 2,880 flops took the slice over the floorplan check's 57%
(54% within 3 points), at placement and after routing. Two shared slots, each taken by one tracker entry and
handed out in turn to the entries that could not take one, keep the parallel progress of the slot owners at a
quarter of the flops, and were kept. Utilization is from the flow's own figures on layouts built from each
RTL (slice only).

The ring in test mode
---------------------

``ring_out_valid`` was driven from the ring's register with no test-mode term, and ``ring_in_valid`` reached
the ring ungated. The ``scan`` run now holds ``ring_in_valid`` at 1 while the chains shift, and enters test
mode nine times with a read frame for node 1 cut after each of bytes 1 to 9. On 5b7d17f::

    3914.8 ns: ERROR: ring_out_valid is 1 at the pin in test mode, 62.251 ns after test_mode rose
    7758.3 ns: ERROR: ring_out_valid is 1 at the pin in test mode, 0.001 ns after test_mode rose

The ring's valids are now closed by the same term as the other functional ports, and the run passes.

The divider start
-----------------

``divider_run`` was ``test_mode`` ANDed with the registered ``core_rst_n``, so a rise of ``test_mode`` between
the divider's clock and the sequencer's, about 650 ps later, started them one ``scan_clk`` edge apart. The
divider start bench (``make bench-divider-start``) simulates ``gmtt_test`` with the sequencer on a clock 0.65 ns
late and enters test mode at 50 points over the period. On 5b7d17f 13 points failed::

    test_mode 0.025 ns after scan_clk: first shift edges +19.50 +15.75 +22.00 +18.25 ns, 35 shift edges and capture at +19.50 ns on clk_slice[0], failed
    test_mode 0.675 ns after scan_clk: first shift edges +14.50 +15.75 +17.00 +18.25 ns, 36 shift edges and capture at +14.50 ns on clk_slice[0]
    13 of 50 entry times failed

``divider_start`` now registers ``core_rst_n`` AND ``test_mode``, so both entries start the divider and the
sequencer at one timed edge, and every point passes. The functional bound and the crossing entry of the start
register were dropped, since no path reaches it with ``test_mode`` at 0; the sign-off's ``sdc``,
``constrained`` and ``exceptions`` checks passed on the changed constraints.

The sequencer's histories
-------------------------

``capture_in_time`` and ``shift_in_time`` read ``scan_en`` 16 and 17 ``scan_clk`` edges back, and were disabled
only in the cycle judged, so samples taken before the divider started counted. The ``scan`` run now leaves a
session as the integration notes say and enters again two and three cycles later, and releases
``core_rst_n`` five cycles after the entry. On 5b7d17f::

    [11515000] %Error: gmtt_test.sv:475: Assertion failed in gmtt_tb.dut.u_test.g_watch[0].capture_in_time: branch 0 not captured eight scan_clk cycles after scan_en fell
    [14318000] %Error: gmtt_test.sv:480: Assertion failed in gmtt_tb.dut.u_test.g_watch[0].shift_in_time: branch 0 not shifting eight scan_clk cycles after scan_en rose

Each assertion that reads a history now waits until the divider has run for that many edges, and the run
passes.

The scan windows
----------------

The shift and capture port budgets count from a register near each phase's mean arrival, while the integration
notes gave the tester windows counted from ``scan_phase_out`` at its pin. The check ``make scan-windows``
measures each reference's offset from that pin in both modes at SS, TT and FF on the signed-off layouts, and
holds the stated windows to the budgets. It failed all six bounds on the windows as the notes gave them (table below),
and the notes now give windows that the checked budgets guarantee.

On the signed-off layout the pin's edge comes after most of each phase's registers, because the clock tree
drives the port's gate from a leaf of the phase 0 tree, so the offsets run from 172.2 ps before the pin to
112.6 ps after it (shift, phase 1, SS). A trial that instead timed the chain ports and ``scan_en`` from
forwarded copies of ``scan_phase_out`` at the pin, one for each phase, was run on the layout of
`top_route_10 <top_route_10.rst>`_. Its partial sign-off found ``scan_out[1]`` and ``scan_out[2]`` 5.8 ps and
3.9 ps short of hold in shift at FF, and its ``sdc`` check, which judges budgets counted from a forwarded clock,
did not finish, so the trial was not adopted.

=========================  ===========================  ==============================
Window, from the pin       Integration notes before     Now (bound that must be met)
=========================  ===========================  ==============================
``scan_in`` change         0 to 2.0 ns                  0.2 to 1.8 ns (112.6, 1,827.8 ps)
``scan_out`` strobe        3.0 ns to the next edge      3.2 to 4.8 ns (3,112.6, 4,827.8 ps)
``scan_en`` change         within 2.0 ns                0.2 to 1.8 ns (65.7, 1,827.8 ps)
=========================  ===========================  ==============================

