Idle power 2: clock gates on the slice's free registers
=======================================================

The specification limits the standard-cell power with clocks running and no requests to 15% of that at
full load. In `idle_power_1 <idle_power_1.rst>`_ the slice drew 3.48 of 19.57 mW (17.8%) in the workload
run's idle window. Its instance table put 1.07 mW in the 872 flops of the input queue, 0.62 mW in the fill
buffer, 0.27 mW in the edge-2 slot and 1.30 mW in the clock tree. These registers run on ``clk`` ahead of
the root gate, and each holds its value through a hold multiplexer, since ASAP7 has no flip-flop with an
enable, so their clock pins and the tree above them toggled in every idle cycle.

Fix
---

Commit c3405b7 gives each such register group a ``gmtt_clock_gate`` of its own in the RTL. Each gate takes
the write enable that drove the group's hold multiplexers, and ``scan_en`` as its test enable, as the root
gate does. The hold multiplexers are gone.

=============================  =========  ===========================================  =============================================
Group                          Flops      Gate                                         Enable
=============================  =========  ===========================================  =============================================
Input queue entry k (8)        109 each   ``u_ingress.g_queue[k].u_clock_gate``        a request is queued and the write pointer is k
Edge-2 slot                    220        ``u_ingress.u_slot_gate``                    reset, or ``advance`` with a slot entering or
                                                                                       leaving
Fill buffer entry b (2)        256 each   ``u_miss.g_buffer[b].u_clock_gate``          a fill for this slice is accepted into entry b
Pending invalidation           39         ``u_inval.u_pending_gate``                   reset, or a command accepted in the idle state
=============================  =========  ===========================================  =============================================

The slot's old enable was ``advance``, which is high in every idle cycle, so the gate also needs a valid
slot entering or leaving. An empty slot holds all zeros under either rule. The pointers, counters and
credits of these units, the egress credits and the slice's clear counter stay on the free clock, 71 flops
in all. Commit 7726c91 leaves the enable checks of the new gates out of the flow's skew figure, as the root
gate's already were.

Enables from the slice's ports (review row R5-12) reach every new gate in the cycle: ``req_valid`` through
the take logic to the queue and slot gates, ``rst_n`` to the slot and pending gates, ``fill_valid``,
``fill_slice`` and ``slice_index`` to the buffer gates, and ``inv_valid`` to the pending gate. The clock
reaches the new gates 104 to 144 ps after the clock port (latest arrival at SS), while the port budget counts
from the reference register at 240.5 ps, so the gates are clocked 100 to 135 ps ahead of the registers that
the budget assumes. The ICG's setup is about 62 ps. Timed on the sign-off's extracted layout in func at SS,
the enables keep these margins, in ps::

    u_ingress.g_queue[0].u_clock_gate.u_cell/ENA   setup 266.4   hold 185.0   from req_valid
    u_ingress.u_slot_gate.u_cell/ENA               setup 242.8   hold 238.8   from rst_n
    u_inval.u_pending_gate.u_cell/ENA              setup 306.8   hold 206.8
    u_miss.g_buffer[1].u_clock_gate.u_cell/ENA     setup 231.1   hold 259.7
    u_clock_gate.u_cell/ENA (root gate)            setup 180.9   hold 350.6

The worst of the 12 new gates is 231.1 ps, so no port register had to stay on the free clock and no timing
exception was added. The sign-off's gating checks time the same pins in every mode and corner.

Results
-------

The slice was rebuilt at commit 7726c91 from synthesis to GDS and its abstract. The sign-off's power check
ran on that layout twice, over the idle window and over the whole workload run, and
``scripts/idle_power.py`` gave the slice row::

    slice idle: 37.444 mW, macros 36.773 mW, standard cells 0.6704 mW over 6045.5 to 7045.5 ns of test=workload, mode func, corner TT
    slice load: 65.887 mW, macros 48.681 mW, standard cells 17.21 mW over the whole run of test=workload, mode func, corner TT
    standard cells             idle mW     full mW  limit mW      idle  verdict
    gmtt_slice                  0.6704       17.21     2.581      3.9%  PASS

The script then ends with ``IDLE POWER FAIL: 2 input problem(s), no figure for block, top``, because no top
reports were built on this slice. The power by group, in mW at TT, from the two runs' instance tables:

======================  =============  =============  =============  =============
Group                   Idle before    Idle after     Load before    Load after
======================  =============  =============  =============  =============
Clock tree              1.295          0.486          5.485          4.848
Input queue             1.067          0.015          1.064          0.026
Fill buffer             0.619          0.001          0.617          0.003
Edge-2 slot             0.266          0.000          0.281          0.136
``u_inval``             0.084          0.037          0.084          0.038
Everything else         0.145          0.131          12.044         12.155
Standard cells          3.476          0.670          19.575         17.206
======================  =============  =============  =============  =============

The queue and the fill buffer were nearly as quiet under load as in idle, because most requests pass an empty
queue and fills are rare in the workload. The tree in idle is now the trunk down to the 13 gates and the
leaves of the free counters.

================================  ==========================  ==========================
Figure                            Before (release_1)          After (7726c91)
================================  ==========================  ==========================
Idle standard cells               3.48 mW, 17.8%              0.67 mW, 3.9%
Full-load standard cells          19.57 mW                    17.21 mW
Cells, synthesized                58,023                      55,332
Cells, routed                     69,819                      67,437
Hold buffers, routed              4,829                       5,189
Clock tree buffers                320                         502
Setup WNS, sign-off (func SS)     +37.7 ps                    +43.3 ps
Hold WNS, sign-off (FF)           +12.0 ps                    +13.6 ps
Insertion at SS, routed           241.5 ps                    251.7 ps
Skew at SS, routed                43.3 ps                     48.3 ps
Slice outline                     243.216 by 122.580 um       241.488 by 121.770 um
Utilization, routed               54.7%                       54.8%
================================  ==========================  ==========================

The flops stay at 11,823. The floorplan sizes the core from the netlist's area, so the outline shrank with
the hold multiplexers.

The other runs::

    PASS  slack        72 of 72 items passed
    PASS  electrical   25 of 25 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     5 of 5 items passed
          lines 99.811 % (at least 90), 1056 of 1058 covered
          branches 99.769 % (at least 90), 431 of 432 covered
    PASS  mutants      2 of 2 items passed
          all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
          control 95 % (at least 70), 19 of 20 caught (3 others proved equivalent)
          note: survivor 20 (all): rtl/slice/gmtt_slice_xlate.sv:146: u_xlate.stage12[10] stuck at 0 in
          'if (fill_install) begin', in the logic of u_xlate.write_way
          note: survivor 95 (control): rtl/slice/gmtt_slice_xlate.sv:157: stall_back stuck at 0 ...
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       20 of 20 items passed
          port_skew/func/SS/core_clk 0.010017 ns (at most 0.05), 0 of 4542 port registers over
    PASS  sdc          38 of 38 items passed
    PASS  constrained  33 of 33 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  size         2 of 2 items passed
    PASS  goals        1 of 1 items passed
    figures: die_area_um2=29406
    PASS  grid         7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  macros       15 of 15 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD 0.383 % (at most 0.6), 2.68 mV at clkbuf_4_8__f__012464_ (160.002, 83.43)
          drop/VSS 0.39871 % (at most 0.6), 2.79 mV at clkbuf_4_8__f__012464_ (160.002, 83.7)

Setup and hold were met in all four modes at SS, TT and FF, and the port registers lie within 10.1 ps of
their mean clock arrival (14.5 ps in release_1). ``make equiv-slice`` proved the placed netlist equal to the
RTL (``EQUIVALENT (exit 0)``), ``make bench`` passed 12 of 12 runs with the invalidation checker bound, and
``make shift-slice`` shifted through all 4 chains of the routed netlist. The CI's early check of the placed
slice, the planted faults (3 of 3) and the shift simulation's failing cases (5 of 5) passed too. Mutant 20 was proved equivalent in
release_1. Here its proof did not end within the check's time limit, so it counts as a survivor. It lies in
the translation cache's way select, which this change did not touch. A mutant of a queue gate's enable
(number 12) was caught by the random run.

The static drop rose from 0.348% and 0.357% to 0.383% and 0.399% at a lower workload power (65.89 against
68.30 mW). Its worst spot moved from the descriptor SRAM to a buffer of the root gate's tree in the smaller
outline. The cause was not looked into further.

Not checked
-----------

- The power figures are at TT in func, as the check gives them, and rest on typical-only SRAM models, so
  they are estimates. The full-load report was a run of the power check alone and holds no bench figures,
  so the script could not compare its idle window with the bench's.
- The block and the top's own cells have no new figure. The top was not rebuilt on this slice, and its
  branches ``clk_slice[k]`` still never stop (rows R5-1 to R5-4).
- DRC, LVS, the shift power and the IR sums over the levels were not run on this layout. With ``scan_en`` high every new gate is open, so
  the shift power should be close to that of release_1.
- The slice's outline and clock insertion changed, so the top's floorplan, its balance against the slice
  views and the flat and hierarchy clock figures must be taken again.

Commands
--------

``make bench THREADS=4`` ran at commit c3405b7, whose RTL and testbench are those of 7726c91. The rest ran
at commit 7726c91, with ``build/`` a link to an empty cache folder::

    make final-slice abstract-slice THREADS=4
    signoff run signoff/gmtt_slice.toml --only slack,electrical -j 4 --out build/signoff/slice_slack
    make equiv-slice THREADS=4
    make idle-slice THREADS=4
    signoff run signoff/gmtt_slice.toml --only power -j 4 --out build/signoff/gmtt_slice_load
    make signoff-ci-slice THREADS=4
    signoff run signoff/gmtt_slice.toml --only clocks,sdc,constrained,exceptions,corners,parasitics,size,equiv,rtl,structure,crossings,gatesim,goals -j 4 --out build/signoff/slice_more
    signoff run signoff/gmtt_slice.toml --only placement,goals -j 4 --out build/signoff/slice_goals
    signoff run signoff/gmtt_slice.toml --only routing,antenna,grid,macros,power,ir -j 4 --out build/signoff/slice_layout
    make shift-slice
    make early-slice test-planted-faults test-shift-sim THREADS=4
    python3 scripts/idle_power.py --slice-idle build/idle/gmtt_slice --slice-load build/signoff/gmtt_slice_load \
        --top-idle build/idle/gmtt_top --top-load build/signoff/gmtt_top --summary build/idle/idle_power.json

The first of the two extra sign-off runs left out the placement check, which measures the die area, so its
``goals`` check could not run and failed. The second run measured it. The enable margins above came from
``report_checks -to`` each gate's ``ENA`` pin in an OpenROAD session on the sign-off's exported database and
SS parasitics, with the slice's func SDC.
