Design review
=============

Each row names the test or run that covers the fix. Rows DR-1 to DR-13 come
from the review of the first design and rows R2-1 to R2-6 from the review of
the revised design. Rows R3-1 to R3-5 are the architecture changes made after
the first synthesis and placement, each with the case that forced it. Rows
R4-1 to R4-9 come from the review of the routed and signed-off design, and
rows R5-1 to R5-12 from the review of the plan for a clock trunk and clock
gating, held before either was built. Rows R6-1 to R6-7 come from the review
of the glitch-free exit from test mode, given only the requirements and the
specification's sections on clocks and resets. Bench
runs are named by their ``+test`` value, flow runs by their record in the runs
table, and ``make model`` runs the Murphi models. A cover that has not run
yet is marked as such.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A direct key at IOVA 0x4000_0F00 with length 0x200 was translated
       once, so its last 0x100 bytes went to the frame after the mapped one.
     - high
     - The splitter cuts at every 4 KiB IOVA boundary as well as at entry
       ends, up to four pieces a pass, and an uncovered request ends with
       PARTIAL.
     - bench run strided (that request, 2 MiB crossings, 64 KiB requests in
       partial passes)
   * - DR-2
     - A strided request whose second piece missed replayed whole, so the
       engine got seven responses and two with ``last``. With all pieces in
       one set under other traffic, fills evicted its own lines and it never
       finished.
     - high
     - The request resumes after the bytes already answered and drops later
       pieces, pieces are answered in byte order, and a replay carries its
       filled line.
     - bench run strided (misses on piece 1 and on pieces 1 and 3, four
       pieces in one set under another engine's traffic)
   * - DR-3
     - A tracker entry reserved at admission was held from edge 2 to edge 14,
       so 13 entries were busy at one request a cycle and M = 8 capped a
       slice at 0.62 a cycle.
     - high
     - An entry is taken only at a miss. A miss that finds the tracker full
       goes to the return queue, and new requests go on while that queue is
       empty.
     - bench runs workload (4,000 translations per 1,000 cycles at M = 8)
       and misses (M − 1 held misses with hits streaming, a tracker filled
       past its depth)
   * - DR-4
     - Four 1,024-byte entries, offset 3,584 and length 1,024 put piece 1
       2,560 bytes off, because it reused the first piece's entry offset.
     - high
     - Piece k uses entry (j + k) mod n, one more repetition for each wrap,
       and the offset within the entry only on the first piece.
     - bench run strided (that case, wraps and offsets near the pattern's
       end)
   * - DR-5
     - A page table entry that was not present left the translation invalid,
       and the request walked again without end. An invalidation waiting on
       it never completed.
     - high
     - Every fill carries a status. A fault fill installs nothing and is
       answered as a fault for every waiting request.
     - bench run faults (every walk fault, answered while an invalidation
       waits)
   * - DR-6
     - A miss on key K was marked stale by an invalidation of K, a second
       request waited on it, and every refetch was discarded, so neither the
       request nor the completion ever finished.
     - high
     - The stale mark is on the outstanding fetch. One fill is discarded and
       its waiters fetch again.
     - ``make model`` (the faulty variant fails as expected), bench run inval
       (the model's counterexample at the ports)
   * - DR-7
     - Accesses at +0x0000 and +0x5000 of one 2 MiB page filled sets 0x00 and
       0x05, and the invalidation reached only set 0x00.
     - high
     - Page commands carry the size. For 2 MiB, IOVA[20:12] is masked in the
       pending compare and stale marking, and every translation entry is
       cleared.
     - bench run inval (that case)
   * - DR-8
     - After a core reset the first request hit its old context, about one
       word in 32 looked valid at power-up, and a host read from before the
       reset could complete a walk after it.
     - high
     - Each slice clears its SRAMs after every core reset and MBIST with its
       credits at zero. The host read port resets with the core. Nothing is
       sent on the ring until four ring cycles after its reset.
     - bench runs reset (the first request after a core reset fetches its
       context) and mbist (the first access after MBIST misses), and the
       four-state reset check (``make xcheck``: no unknown control output of
       the top or a slice after reset, on the RTL and on both levels' final
       netlists)
   * - DR-9
     - A delay-line stagger was a quarter period only at SS. The buffer delay
       of 78, 54 and 41 ps at SS, TT and FF turned 1.25 ns steps into 0.87 ns
       and 0.65 ns.
     - medium
     - A 400 MHz ``scan_clk`` is divided on both edges into four phases 1.25
       ns apart at every corner, with a glitch-free mux on phases 1 to 3.
     - bench run scan (``scan_phase_out`` period at the ports), and the shift
       simulation of the routed netlists (``make shift-top``: 36 of 36 chains
       loaded, captured once through the copy muxes and unloaded, from both
       reset alignments, runs/shift_top_1). Shift timing at SS, TT
       and FF ran in signoff_top_5 and met in shift and capture at every
       corner (setup +303.2 ps at SS, hold +4.3 ps at FF in capture). The
       divider's start register is bounded as an asynchronous release, and the
       ring's handshake paths into the core branch get hold cells from a
       capture-mode repair at FF (runs/top_route_5).
   * - DR-10
     - The clock budgets left out the derates. 330 + 230 ps of insertion
       became 588 ps, and the skew grew by about 38 ps.
     - medium
     - 300 ps top and 255 ps slice with about 30 ps of derate. Skew balanced
       to 25 + 25 ps with about 45 ps of derate. Boundary registers on the
       slice's branch.
     - ``make hier-clock`` on the routed layouts of signoff_slice_3 and
       signoff_top_5 (runs/flat_4): 172.7 ps of skew and 703.9 ps of
       insertion at SS, both over the limits (signoff/pending). The tree
       builder pads the root of the top's tree to line up its branches
       (runs/top_clock_1).
   * - DR-11
     - A data buffer for each of 64 host read tags needed 32,768 flops
       against a top of 17,000 cells.
     - medium
     - ``host_rd_rsp_ready`` added, 16 reads outstanding with their walk
       state only, and fills streamed against two fill credits a slice.
     - first synthesis (the whole top has 9,195 registers)
   * - DR-12
     - Room in the egress queue for every response in flight needed about 25
       entries a slice.
     - medium
     - An 8-entry egress queue raises the registered stall when 7 or more
       entries are in use.
     - bench runs strided and random, with the RTL's egress overflow check
       in every run. No run measures the response rate under the stall.
   * - DR-13
     - About 1,900 wires cross the spine's centre and nearly fill M4 and M6
       of an 80 um spine.
     - low
     - The spine starts at 80 um with part of the wires on M2, and its height
       is set from the congestion map.
     - top_route_1: the global route's tightest gcell, in the spine under the
       requester pins, is at 100% of what detailed routing can fill, and the
       detailed route is clean on the 80 um spine.
   * - R2-1
     - The phase clocks kept running while the capture muxes switched, so
       the capture patterns were destroyed.
     - high
     - The test control stops all four phases before the internal scan
       enable changes, switches the muxes, gives one aligned capture pulse
       and restarts the phases on return to shift, within 8 ``scan_clk``
       cycles.
     - bench run scan, with the test control's assertions (every branch
       stopped while the internal scan enable changes, exactly one aligned
       capture pulse, equal shift pulses per group, each sequence within 8
       ``scan_clk`` cycles), which fail on copies with the stop gates removed
       or the enable moved. The shift simulation of the routed top carries a
       marked pattern through all 36 chains (``make shift-top``).
   * - R2-2
     - A replay that resumed at piece k skipped and repeated bytes after its
       descriptor had changed, because the piece boundaries had moved.
     - high
     - The tracker stores the bytes already answered. The replay splits again
       from offset + answered with the remaining length, and the piece count
       only limits the pass to four pieces.
     - bench run strided (two 100-byte entries become 50-byte entries before
       the replay)
   * - R2-3
     - A miss that found the tracker full had nowhere to go while the ingress
       was held.
     - high
     - A return queue keeps a place for every request admitted to the
       pipeline. Replays and invalidation steps take the ingress before it.
     - bench run misses (a tracker filled past its depth)
   * - R2-4
     - A pattern size other than the sum of the entry lengths could map an
       offset outside its entry, and a size of 0 had no reciprocal.
     - high
     - The fetch engine answers such a descriptor, and one with a used entry
       of length 0, with a DESC_INVALID fault fill.
     - bench run faults (pattern size 0 and unequal to the sum, a zero entry
       length)
   * - R2-5
     - The top's lane registers run on their slice's phase in shift, but the
       top's chains assumed phase 0.
     - medium
     - Lane and response registers follow their slice's phase, and top chain
       c holds only flops of phase c.
     - top_place_4 (every chain in one phase group, checked by the floorplan
       check), and the shift simulation of the routed top, in which each
       chain is driven and strobed against its own phase (``make shift-top``).
   * - R2-6
     - The tester could not tell which ``scan_clk`` edge shifts the chains.
     - medium
     - The output ``scan_phase_out`` carries phase 0, and the scan ports of
       each phase group are specified against it.
     - bench run scan (``scan_phase_out`` rises every 5 ns, is high for 2.5
       ns and moves only at rising edges of ``scan_clk``)
   * - R3-1
     - The first synthesis gave 57,738 cells for a slice at M = 8 against
       26,000 planned, with 8,285 um\ :sup:`2` of cells. In the planned 190 ×
       95 um outline the slice would be 83% utilized.
     - high
     - The outline is sized from the netlist at 54%, 235.0 × 117.5 um of
       core and 237.2 × 119.6 um with margins, and the die grows to 986.7 ×
       327.2 um. No function was cut.
     - first synthesis, slice_place_3, top_place_3
   * - R3-2
     - The fill bus ran from one register in the fetch engine at the west end
       to slices 3 and 7 at the east end, about 900 um in one cycle, and
       missed setup by 121.3 ps.
     - high
     - Each half of the block takes the fill and invalidation buses from a
       copy register beside its slices. Every fill reaches its slice one
       cycle later, and the invalidation still reaches the pending
       registers at edge t + 3.
     - top_place_3 (the failing paths), top_place_4 (no longer among the
       failing paths), bench runs inval and misses
   * - R3-3
     - With the branch, core and ring clock muxes built from synchronized
       muxes, 20 synchronizer flops had no clock in shift and capture, and
       the early sign-off run failed.
     - medium
     - ``test_mode`` is static, so each branch selects its clock with a plain
       gate pair of kit cells. The synchronized mux is kept only for the
       three phase copies, which switch while the stop gates are closed.
     - top_place_3 (the failure), top_place_4 (no unclocked or
       unconstrained endpoint), bench run scan
   * - R3-4
     - The tracker at its planned depth of 16 made the slice 63,656 cells,
       about 740 cells an entry, and every entry fans out into every hit's
       invalidation compare.
     - medium
     - M = 8, the depth in the range of 8 to 24 that comes nearest the
       planned size. Hits pass up to eight misses.
     - first synthesis, bench runs misses and faults (M misses held at once
       while a hit passes)
   * - R3-5
     - ``cmd_valid`` and ``cmd_data`` passed 13 levels of decode before their
       first register and missed setup by 95.2 ps against the 450 ps that
       the port budget leaves.
     - medium
     - The command port is registered before the decode. With the broadcast
       copy, the invalidation now takes the whole window to the pending
       registers at edge t + 3, so a request accepted in the same cycle as
       the command may see either state.
     - top_place_4 (the failure), bench run inval. No placement of the
       registered port has run yet.
   * - R4-1
     - VDD bumps on the 50 um grid from (25, 25) um and VSS bumps from (50,
       50) um stood 35.4 um apart, denser than a 50 um bump pitch, and gave
       each rail twice the bumps of a 50 um array.
     - high
     - Every site on one 50 um grid, the rails alternating, and the M8 and
       M9 meshes rebuilt to it.
     - top_ir_1 (bumps 50 um apart); ``make check-floorplan`` and its failing cases (a bump map at 35.4 um fails)
   * - R4-2
     - Static IR at the top was 2.53% on VDD and 3.27% on VSS against 1.8%,
       and the summed drop 3.60% and 4.54% against 3% (signoff_top_5).
     - high
     - The grid is derived for the figure, layer by layer, in the
       specification's section Power.
     - top_ir_1 and release_1 (1.21% and 1.65% at the top, 1.95% and 2.51% summed); in shift, ``make ir-sum-shift`` on release_1's shift runs: top 1.03% and 1.40%, summed 1.66% and 2.13%
   * - R4-3
     - The core clock reached the hierarchy's sinks with 172.7 ps of skew
       and 703.9 ps of insertion against 100 and 595 ps (flat_4).
     - high
     - The slice's timing views are written from a read-back SPEF, so the
       top balances its registers against the slice as built (154 against
       220 ps of clock latency at SS). Two trunks of the project's own were
       tried and not kept (top_clock_2).
     - ``make hier-clock``: 151.5 ps and 672.5 ps on signoff_top_9 (140.8 and 660.5 ps on signoff_top_8), where the top's gated response buffer entries are the latest sinks (115.6 and 603.8 ps on top_route_8, 122.9 and 617.8 ps in release_1), against 172.7 and 703.9 ps (flat_4); open, with the three trials of top_clock_2
   * - R4-4
     - With no requests the block drew 24.6% of its full-load standard-cell
       power against 15% (idle_power_1).
     - medium
     - Register groups are gated in the RTL at both levels through
       ``gmtt_clock_gate``, with the enable that drove the hold
       multiplexers and the scan enable as test enable. No branch is
       stopped (rows R5-1 to R5-4).
     - ``make idle-power`` at 3b7c03b: slice 4.5% and block 8.3%, under 15%; the top's own cells 50.2% (6.26 of 12.47 mW), open: 5.24 mW of it is the clock buffers of the branches, and smaller buffers left 38.5% on a trial layout (idle_power_3, not adopted) (idle_power_1: block 24.6%)
   * - R4-5
     - The gate-level scan test failed at both levels, because the other
       level's RTL assertions judged the data that the chains shifted into
       it while ``test_mode`` was 1.
     - high
     - The functional assertions rest while ``test_mode`` is 1 and until the
       next reset; the test controller's own assertions stay on in every
       mode. tb/README.rst lists both sets.
     - gatesim_scan_1; ``make test-planted-faults`` (an upset that parity cannot see stops the run on the divider's assertion); gatesim 24 of 24 at both levels in release_1
   * - R4-6
     - Flat timing missed by -27.8 ps setup and -17.5 and -28.1 ps hold,
       because the top was timed against slice views without wire delays
       and the flat run used another clock reference.
     - high
     - The slice's views carry the extracted wires (row R4-3). The scan
       phases and ``core_clk`` take the sign-off's own reference in the
       top's runs and the same registers by name in the flat run, so both
       use one reference (specification, section Timing budgets). The scan
       enable's hold is bounded by the ``enable_window`` assertion, and the
       host read inputs get their hold in the test modes from the flow.
     - ``make flat-timing`` on signoff_top_9: every mode met, setup +11.4 ps (func SS), hold +2.3 ps (capture FF); on signoff_top_8 hold missed in shift and capture (-17.4 ps at FF on the host read inputs, -52.4 ps at SS on the scan enable)
   * - R4-7
     - Raising ``test_mode`` while ``ring_clk`` was high cut a short pulse on
       the ring branch. The core and slice branches had the same select.
     - medium
     - Both sides of every branch are clock gates on their own source
       clocks. The divider rests with every phase low, a phase left high by
       a stopped ``scan_clk`` is forced low at the fourth ``core_clk`` edge
       after ``test_mode`` falls, and the functional sides open after that
       (specification, section Clock branches).
     - ``make bench-clock-switch`` (runs clock_switch_ring and clock_switch_core): both pass, entering with each source clock high and leaving with ``scan_clk`` running and stopped. The shortest pulse begun in test mode is 2.500 ns on every branch
   * - R4-8
     - Mutants survived at both levels: slice 25, 95 and 100, top 22, 29,
       30, 94, 96 and 97.
     - medium
     - Each survivor has a better test or a written argument in
       tb/README.rst. In the current draw the slice's survivor 20 was
       proved equivalent by the sign-off (signoff_slice_5), and every other
       survivor is argued or names the run that catches it.
     - tb/README.rst, section on mutants; ``make shift-top`` on a netlist with top mutant 30's fault fails 9 chains
   * - R4-9
     - The top's global route ended with 4,563 tracks of overflow that the
       detailed route cleared. The synthesis note on the phase divider's
       same-edge reads was not settled. The top had 5,593 hold cells.
     - low
     - The overflow lay across the crossbar on M4, M6 and M2 and on M7 between the slices' straps. A reserve by layer (M4, M6 and M7 at a quarter) takes the top's first route from 18,315 to 13 tracks (19 after repair), and one on M3, M5 and M6 takes the slice's from 13,334 to 93 (63 after repair). SV-258 was settled by reading the capture sequence. The hold cells were counted by class: the class from the port reference on a slice branch (2,668 cells) was removed, and so was the padding that the stages before extraction added on the estimated clocks, which left the host read inputs some 30 ps over their hold margin at FF and cost their setup. On the layout of signoff_top_9 the host read inputs carry 2,355 of the 12,467 hold cells, four or five on 482 of the 518 inputs: their hold budget of 0 ps counts from the reference register, while their capture registers, at the end of the fetch engine's tree, take the clock 36 ps after the mean at FF with the late derate, and the test modes add the divider's insertion (top_route_10). That class follows from the specification's budget, not from a loose constraint.
     - top_route_6, top_route_8, route_reserve_1, top_route_9, top_route_10
   * - R5-1
     - In the gating plan a request leaves the crossbar's queue and takes
       its credit at the same edge at which the lane register of a stopped
       slice branch would load it, one edge before a registered enable can
       open the branch.
     - high
     - Not built: no branch stops. The register groups below each branch
       are gated instead, and the lane registers' gate opens with the send
       itself, so no send waits.
     - bench workload and latency (4,000 translations per 1,000 cycles,
       worst hit latency 19 cycles, unchanged)
   * - R5-2
     - A fixed hold-off of 16 cycles after the last response can stop a
       branch with responses still buffered for the merge, which then
       repeats a response, and can freeze a credit pulse register at 1.
     - high
     - Not built: no branch stops. The credit pulses, pointers and valid
       bits stay on the free branch, and only data registers are gated.
     - bench runs workload and random
   * - R5-3
     - MBIST and reset reach a slice only through registers on its own
       branch, so a stopped branch could never start them.
     - high
     - Not built: no branch stops, so the slices' branches always carry
       ``mbist_en`` and the reset.
     - bench runs mbist and reset
   * - R5-4
     - ORing a busy term into the stop gates' enable, or tying their test
       enable to the scan enable, would pass the clock while a copy mux
       switches.
     - high
     - Not built: the stop gates keep their enables, and only the new
       register-group gates take ``scan_en_int`` as test enable.
     - bench run scan and its capture assertions
   * - R5-5
     - The planned trunk centre at x = 505 um is not the middle of the slice
       pins (532.2 um), so the west and east legs differ by 54 um.
     - medium
     - The trials of top_clock_2 centre the branches at 532.2 um.
     - top_clock_2
   * - R5-6
     - The planned insertion ignored the project's own measurements (17 ps a
       buffer, 99 ps for the three branch cells, 200 ps to a far column), so
       its margin is about 28 ps, not 143.
     - medium
     - The budget is taken from measured stages (top_clock_2).
     - top_clock_2 (measured stages); hierarchy clock script
   * - R5-7
     - The plan took the skew derate on the whole insertion. The derate
       applies to the part that two sinks do not share.
     - medium
     - Open. The skew budget is to be derived per pair of sinks.
     - hierarchy clock script
   * - R5-8
     - Nothing in the plan balanced the top's own registers against the
       slices, and delay cells speed up 1.9 times from SS to FF.
     - medium
     - Trial B of top_clock_2 balances every branch with trunk buffers, not
       delay cells.
     - top_clock_2
   * - R5-9
     - The capture clocks of the four groups were left to hold repair.
     - medium
     - Open. A capture skew budget and balanced group nets are needed.
     - flat timing in capture at FF
   * - R5-10
     - Gates inferred by synthesis would bypass the clock gate wrapper that
       the requirements ask for, and no run shows the equivalence proof of
       latch-based gates against hold multiplexers.
     - medium
     - The slice's register-group gates are written in RTL through
       ``gmtt_clock_gate``, and synthesis infers none.
     - The sign-off's ``equiv`` and ``rtl`` checks of the routed slice against the RTL (signoff_slice_4); ``make equiv-slice`` in CI
   * - R5-11
     - About 2,760 registers stay on the free core branch, which alone
       would draw about 3.4 mW against the top's idle limit of 3.1 mW.
     - medium
     - The registers that must clock every cycle are listed in the
       specification (section Clock gating and budgets), 486 flops on the
       slice and core branches, and 6,114 flops are behind 79 new gates.
     - ``make idle-power`` (signoff_top_7)
   * - R5-12
     - Gate enables of the input queue and miss tracker fed from the slice's
       ports may miss setup into a gate clocked ahead of its registers.
     - low
     - Each enable path from a port is stated with its setup at SS, worst
       231.1 ps, so no register had to stay on the ungated clock.
     - idle_power_2; the sign-off's gating checks in every mode and corner (signoff_slice_4)
   * - R6-1
     - A stopped ``scan_clk`` leaves the capture sequencer in any state, so
       ``scan_en_int`` could stay 1 in func mode and every synchronous reset
       would enter through the scan path.
     - high
     - No fault in the design: ``scan_en_int`` is the shift enable ANDed
       with ``test_mode``. The specification now says so.
     - assertion ``function_enable`` in every bench run; bench runs from
       random start states with seeds 2 to 7
   * - R6-2
     - If ``u_leave_scan`` were a latch clock gate, a ``scan_clk`` stopped
       high would hold the leave stages' clocks high, and the exit would
       never run.
     - high
     - No fault in the design: ``u_leave_scan`` is a plain AND gate, which
       the specification now names.
     - clock_switch_core (``scan_clk`` stopped with phases 2 and 3 high)
   * - R6-3
     - The ring branch's test side is closed by ``group_pass``, which runs on
       ``core_clk``. With ``core_clk`` stopped at power-up and phase 0 high,
       the ring reset sees no edge, and when ``core_clk`` starts the ring
       branch can get a short low pulse.
     - medium
     - Not changed in the design. The integration notes ask for
       ``core_clk`` running during every ring reset after power-up and test
       mode. A pass signal of the ring's own is the fix if that rule cannot
       be kept.
     - none run; a bench case with ``core_clk`` held low through a ring reset
       is not written
   * - R6-4
     - The leave stages' clock joins ``core_clk`` with ``scan_clk``, so when
       ``test_mode`` falls in a ``scan_clk`` high phase the join can give a
       short low pulse and the exit can take one ``core_clk`` edge more.
     - low
     - The first leave stage is a three-stage reset synchronizer, which
       tolerates one short or lost edge. The reset lengths after test mode
       (14 and 9 cycles) leave 11 and 7 cycles over the 3 and 2 that the
       reset paths need.
     - clock_switch_ring and clock_switch_core; not swept over the phase of
       ``scan_clk``
   * - R6-5
     - ``test_mode`` reaches the divider flops and the test-side gates
       without a synchronizer, so a fall within a setup window of a
       ``scan_clk`` edge can make one phase pulse short.
     - low
     - Not changed in the design. The integration notes ask to lower
       ``test_mode`` with ``scan_clk`` stopped where possible and name the
       hazard.
     - none; a simulation has no setup windows
   * - R6-6
     - MBIST raised right after a core reset meets the slices' SRAM clear,
       and no outcome is specified.
     - medium
     - The integration notes ask to wait for ``STATUS.ready`` before
       raising ``mbist_en`` and say that the other order is not specified.
     - mbist (raises ``mbist_en`` only after traffic has run); no bench case raises it
       during the clear
   * - R6-7
     - The clock table gave the shift clocks for shift and capture only,
       while ``u_test``'s own flops run on them in every mode.
     - low
     - The table lists every mode.
     - the sign-off's ``constrained`` check in func and mbist
