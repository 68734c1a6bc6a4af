# Gainsboro-MTT

Gainsboro-MTT is the memory translation and protection block of a dual-port
400GbE RDMA adapter. Four transport engines send it requests (a 32-bit key, a
48-bit virtual offset, a 16-bit length and an operation), and it answers each
with 64-bit physical addresses or a protection fault, four translations a cycle
at 1.0 GHz. It is built in ASAP7 as one top level, `gmtt_top`, with eight
hardened slices, `gmtt_slice`, each holding a context cache, a descriptor cache
with a reciprocal divide for strided keys, a 4-way translation cache and a miss
tracker. The top holds the request crossbar, the page-walking fetch engine, the
invalidation sequencer, a configuration ring on its own clock and the scan and
MBIST control.

![Routed top level: two mirrored rows of four slices about the spine](doc/images/gmtt_top.png)

The specification, interface, integration notes and design review are in
[doc/](doc/index.rst). The flow's tools, their versions and which one runs each
step are in [tools/](tools/README.rst). Runs that decided something are
recorded in [runs/](runs/README.rst).

## Status

The block is not signed off: both levels pass the sign-off command (runs
`signoff_slice_7` and `signoff_top_11`), but the project's own checks of the
core clock through the hierarchy and of the top's idle power miss their
limits. Release 1.0 is commit ef962a0 (`doc/release.rst`), and
its release run is `runs/release_1`. Since then the slice gates its held
register groups, the top gates its own, every clock branch leaves test mode
without a cut pulse, both levels keep a routing reserve by layer, and five
faults at the ports and in the constraints were repaired
(`runs/rtl_repairs_1`). The slice's tracker keeps the lines of two requests,
so that keys on shared cache entries are answered. The ring's valids are
closed in test mode, the phase divider and the capture sequencer start from
one register, the sequencer's history checks count only samples taken since
the start, and the integration notes give scan windows that the checked
budgets guarantee. Both levels were laid out again, and the bench gained
rounds that hold tracker entries starving for the kept slots in every slice.
The slice signs off: SIGNOFF PASS, 28 checks passed, every mode met at SS, TT
and FF (setup +44.4 ps, hold +12.3 ps) and 24 of 24 gate-level runs
(`runs/signoff_slice_7`, commit 6eacb34). The top signs off with the slice's
report in place: SIGNOFF PASS, 29 checks passed, every mode met at SS, TT and
FF (setup +14.1 ps, hold +12.5 ps), 24 of 24 gate-level runs, static IR
1.16% and 1.59% (`runs/signoff_top_11`, commit 70fefd8). Of the project's own
checks, flat timing through the hierarchy, the floorplan and scan targets,
the scan windows, the scan shift of every chain, the four-state checks, the
IR sums in the workload and in shift, and the slice's and the block's idle
power pass. The clock through the hierarchy is over both its limits (120.7 ps
skew, 629.2 ps insertion), and the top's own cells draw 50.8% of their full
load with no requests. Every open item stands in
[signoff/pending](signoff/pending).

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Sustained hits, four engines on four slices | at least 4,000 translations per 1,000 cycles | 4,000 | bench `workload` in both sign-offs, `runs/signoff_top_11` (70fefd8) |
| Hit latency, port to port, strided keys included | at most 22 cycles | 19 | bench `latency`, `runs/signoff_top_11` (70fefd8) |
| Hit checked against pending invalidations in the tag-compare cycle | every bench run | assertion `inval_at_tag_compare` held in 12 of 12 runs: 32,498 hits checked at the tag compare, 955 of them with an invalidation pending | `make bench` at 4be14c8, whose RTL and bench are ef962a0's, `runs/release_1` section Beside the release run |
| Requests on keys that share a context and a descriptor entry, host latency 20 to 60 cycles | every request answered | every request of the ten shared-entry rounds answered, in 387 to 811 cycles | bench `misses`, slice `runs/signoff_slice_7` (6eacb34), top `runs/signoff_top_11` (70fefd8) |
| Bench runs on RTL | all pass | 15 of 15 through the slice, 17 of 17 at the top | slice `runs/signoff_slice_7` (6eacb34), top `runs/signoff_top_11` (70fefd8) |
| Bench runs on the netlists (gatesim) | all pass | 24 of 24 at each level | slice `runs/signoff_slice_7` (6eacb34), top `runs/signoff_top_11` (70fefd8) |
| Line and branch coverage | at least 90% | slice 99.8% and 99.8%, top 99.9% and 99.9% | slice `runs/signoff_slice_7` (6eacb34), top `runs/signoff_top_11` (70fefd8) |
| Mutants caught, general draw and control logic | 26 of 30 and 14 of 20 | slice 30 and 19, top 27 and 19 | slice `runs/signoff_slice_7` (6eacb34), top `runs/signoff_top_11` (70fefd8) |
| Slice setup and hold, every mode | no violation | every mode met: setup +44.4 ps at SS, hold +12.3 ps at FF | slice `runs/signoff_slice_7` (6eacb34) |
| Top setup and hold, func and mbist | no violation | setup +14.1 ps at SS, hold +12.5 ps at FF | `runs/signoff_top_11` (70fefd8) |
| Top setup and hold, shift and capture | no violation | setup +351.8 ps at SS; hold +12.5 ps in both at FF | `runs/signoff_top_11` (70fefd8) |
| Slew, capacitance and fanout | no violation | none at either level; the top's worst slew 243.5 ps against 320 ps | slice `runs/signoff_slice_7` (6eacb34), top `runs/signoff_top_11` (70fefd8) |
| Flat timing across the hierarchy, every mode, SS and FF | no violation | every mode met: setup +13.4 ps (func SS), hold +8.9 ps (capture SS) | `make flat-timing` on `runs/signoff_top_11` (70fefd8) |
| Core clock skew and insertion through the hierarchy, SS | 100 ps, 595 ps | 120.7 ps, 629.2 ps (missed) | `make hier-clock` on `runs/signoff_top_11` (70fefd8) |
| Scan windows from `scan_phase_out` at its pin | inside the checked port budgets at every corner | `scan_in` and `scan_en` 0.2 to 1.8 ns, `scan_out` strobed 3.2 to 4.8 ns; the port references lie 172.2 ps before to 112.6 ps after the pin's edge | `make scan-windows` on `runs/signoff_top_11` (70fefd8) |
| Slice utilization | 54% | 55.8% routed (floorplan check: within 3 points) | `make check-final` on the layouts of `runs/slice_route_3` and `runs/top_route_11` (41795d1) |
| Channels between slices | at most 12 um | 10 um | `make check-final` on the layouts of `runs/slice_route_3` and `runs/top_route_11` (41795d1) |
| SLVT share of cells | at most 28% | 8.6% slice, 15.5% top (routed) | `make check-final` on the layouts of `runs/slice_route_3` and `runs/top_route_11` (41795d1), top `runs/top_route_11` (41795d1) |
| Slice cells | planned 58,000, limit 116,000 | 57,460 synthesized, 70,155 routed | `runs/slice_route_3` (41795d1) |
| Top own cells | planned 37,500, limit 75,000 | 31,269 synthesized, 56,965 routed | `runs/top_route_11` (41795d1) |
| Slice area, top die area | at most 29,900 and 343,000 um2 | 29,813 and 336,805 um2 (outlines frozen at RTL freeze) | sign-off `goals`, `runs/signoff_slice_7` (6eacb34) and `runs/signoff_top_11` (70fefd8) |
| Global route overflow before detailed routing | none | slice 69 tracks, top 2 tracks at the first route (35 and 6 after repair; missed, listed) | `runs/slice_route_3` and `runs/top_route_11` (41795d1) |
| Static IR drop, each level | slice 0.6%, top 1.8% per rail | slice 0.35% and 0.36%, top 1.16% and 1.59% (VDD, VSS) | slice `runs/signoff_slice_7` (6eacb34), top `runs/signoff_top_11` (70fefd8) |
| Static IR drop at 1.25 times the workload's power, summed over the levels | 3% per rail | 1.89% VDD, 2.43% VSS | `make ir-sum` on `runs/signoff_slice_7` (6eacb34) and `runs/signoff_top_11` (70fefd8) |
| Static IR drop in shift with every chain toggling, each level and summed at 1.25 times the shift power | 0.6%, 1.8% and 3% per rail | slice 0.30% and 0.30%, top 1.05% and 1.43%, summed 1.68% VDD and 2.16% VSS | `make shift-power-top` and `make ir-sum-shift`, `runs/shift_power_2` (39ad870), on the layouts of `runs/slice_route_3` and `runs/top_route_11` (41795d1) |
| Peak charge in a quarter shift period, staggered against every chain on one edge | stagger shown | 444.6 pC against 1,411.3 pC (standard cells), 3.17 times | `make shift-charge` on the layouts of `runs/slice_route_3` and `runs/top_route_11` (41795d1) |
| Scan shift through every chain, final netlists | every chain | 4 of 4 in the slice; at the top 36 of 36 with the eight slice netlists, loaded, captured and unloaded from both divider alignments | `make shift-slice` and `make shift-top` on the layouts of `runs/slice_route_3` and `runs/top_route_11` (41795d1) |
| MBIST, March C- on all 48 SRAMs | passes on both final netlists | 2,565 core cycles a pass, in the gate-level runs of both levels | gate-level runs, `runs/signoff_slice_7` (6eacb34) and `runs/signoff_top_11` (70fefd8) |
| Idle standard-cell power, clocks running and no requests | at most 15% of full load | slice 3.3% and block 7.2% (pass); the top's own cells 50.8%, 6.15 of 12.1 mW (missed) | `make idle-power` on `runs/signoff_slice_7` (6eacb34) and `runs/signoff_top_11` (70fefd8) |
| No control output unknown after reset, four states | RTL and both final netlists | none in 2,000 cycles of the RTL, of the top RTL with the slice netlist, and of both final netlists | `make xcheck` on the layouts of `runs/slice_route_3` and `runs/top_route_11` (41795d1) |

The planned cell counts were reset at RTL freeze to the first synthesis, since
the first plan's 26,000 and 17,000 were exceeded by more than twice;
`runs/first_synthesis.rst` explains where the cells go. The flat timing script counts an input that drives
no pin apart from the endpoints, since the test modes give the 37 unread inputs
a delay and no path.

## Using the repository

The installed command `signoff` is the project's sign-off and a tool that the
project needs, together with the four flow tools named in `tools/`, Verilator,
OpenROAD and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make -j2 ci` | The test command (CI runs it through `.ci/run`): the sign-off's lock, design, bench, coverage and mutants groups at both levels, the slice through global placement with its early sign-off check and equivalence with the RTL, the top through global placement with its early check, the floorplan check with its own failing cases, the failing cases of the IR sum, the idle power check, the shift simulation and the shift charge script, the planted faults that the qualified assertions must still catch, the divider start bench and the failing cases of the scan window check |
| `make bench` | The top-level testbench's runs in Verilator, with the invalidation timing checker bound |
| `make bench-clock-switch` | The bench's clock switch cases, which enter and leave test mode with each clock high, and the checker of the shortest pulse at every branch |
| `make bench-divider-start` | The test clock control alone, with its sequencer clocked 650 ps after the phase divider, entered at 50 points over the `scan_clk` period; the shift edges after a capture must restart phase 0 first and equal on every branch |
| `make place-slice`, `make place-top` | Synthesis, floorplan, scan and placement of one level |
| `make final-slice`, `make final-top`, `make gds` | Clock tree, global and detailed routing, repair on extracted wires, fill and GDS |
| `make abstract-slice` | The slice's LEF abstract and its SS, TT and FF timing views, each corner in a session of its own, with the extracted wires |
| `make signoff` | Both levels to GDS, `signoff run` on the slice and then on the top, and the project's own checks below. It fails if any part fails |
| `make handoff` | The integrator's views of both levels in `build/handoff`, each corner's timing view in a session of its own, and their check |
| `make check-final` | Utilization, SLVT share, channels, pin sides and chains of both routed layouts |
| `make flat-timing`, `make hier-clock` | Flat timing of the whole hierarchy in every mode at SS and FF, and the core clock's skew and insertion through it, from the sign-off's netlists and parasitics |
| `make scan-windows` | The offset of each phase's port reference from `scan_phase_out` at its pin, in shift and capture at SS, TT and FF, from the sign-off's netlists and parasitics, and the scan windows of the integration notes checked against it |
| `make ir-sum` | Static IR drop of slice and top at 1.25 times the workload's power, summed, from the sign-off reports |
| `make shift-power-slice`, `make shift-power-top`, `make ir-sum-shift`, `make shift-charge` | Power and static IR in shift with every chain toggling at each level, their sum at 1.25 times the shift power, and the charge of each phase group a quarter period |
| `make idle-slice`, `make idle-top`, `make idle-power` | The power check alone over the workload run's idle window at each level, then the idle standard-cell power of slice, top and block against 15% of the sign-off's full load |
| `make shift-slice`, `make shift-top` | Scan shift simulation through every chain of the latest netlist; at the top, the eight slice netlists with the top's, from both alignments of the phase divider |
| `make xcheck` | Four-state simulation from reset of the RTL and of both final netlists: no control output unknown after reset |
| `make early` | `signoff run --early` on both levels |
| `make equiv-slice` | Equivalence of the placed slice netlist with the RTL |
| `make images` | Pictures of the routed layouts |
| `make model` | The Murphi models (needs the Debian package rumur; not in CI) |

In the release run, at eight threads, the slice went from synthesis to GDS in
about 2 minutes and the top in about 4 (file times of `runs/release_1`), the slice's whole `signoff run` took 30 minutes and the top's
118, the top's DRC windows ending last, and the project's own checks followed, so
`make signoff` runs outside CI. Two sign-offs side by side ran out of the
machine's 48 GB; `SIGNOFF_LEVEL_JOBS=2` allows it on a larger one.

Build output goes to `build/`, which may be a link to a cache folder. Each stage
reruns when the content of its inputs changes.
