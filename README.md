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

The design is not signed off. Both levels are routed to GDS (`runs/slice_route_1`,
`runs/top_route_5`) and the RTL was frozen at b8eb108 (specification, section RTL
freeze). Three RTL changes followed, each quoting the report line that called for
it. The slice's third whole sign-off meets timing in every mode and corner and
fails only the scan test of its gate-level runs (`runs/signoff_slice_3`). The top's
fifth whole sign-off ran every check to its end and is OPEN with 26 checks passed
(`runs/signoff_top_5`). It meets setup and hold in all four modes at SS, TT and FF,
and its slew, clock, constraint, routing, DRC and LVS checks pass. It fails the
static IR limit and the same scan test, and its `levels` check is open because the
slice's verdict is. Flat timing misses on port paths only, the clock through the
hierarchy is over both of its limits, and the idle power is over its limit at both
levels. Every open item stands in [signoff/pending](signoff/pending).

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Sustained hits, four engines on four slices | at least 4,000 translations per 1,000 cycles | 4,000 | bench `workload`, `runs/signoff_slice_3` (64ccafd) |
| Hit latency, port to port, strided keys included | at most 22 cycles | 19 | bench `latency`, `runs/signoff_slice_3` (64ccafd) |
| Bench runs on RTL | all pass | 12 of 12 | `signoff --only bench` at both levels in CI (ed08467) |
| Bench runs on the netlists (gatesim) | all pass | 23 of 24 at each level, the scan test failing | `runs/signoff_slice_3` (64ccafd), `runs/signoff_top_5` (71af1b8) |
| Line and branch coverage | at least 90% | slice 99.8% and 99.8%, top 99.9% and 99.9% | `signoff --only coverage` in CI (ed08467) |
| Mutants caught, general draw and control logic | 26 of 30 and 14 of 20 | slice 30 and 19, top 28 and 18 | `signoff --only mutants` in CI (ed08467) |
| Slice setup and hold, every mode | no violation | every mode met: setup +37.7 ps at SS, hold +12.0 ps at FF | `runs/signoff_slice_3` (64ccafd) |
| Top setup and hold, func and mbist | no violation | setup +22.4 ps at SS, hold +5.5 ps at FF | `runs/signoff_top_5` (71af1b8) |
| Top setup and hold, shift and capture | no violation | setup +303.2 ps at SS, hold +4.3 ps at FF (capture) | `runs/signoff_top_5` (71af1b8) |
| Flat timing across the hierarchy, every mode, SS and FF | no violation | worst setup -27.8 ps (func SS, host read inputs), worst hold -17.5 ps (func FF) and -28.1 ps (capture FF), both on completion outputs; shift and capture setup met | `make flat-timing`, `runs/flat_4` (a7ee748) |
| Core clock skew and insertion through the hierarchy, SS | 100 ps, 595 ps | 172.7 ps, 703.9 ps | `make hier-clock`, `runs/flat_4` (a7ee748) |
| Slice utilization | 54% | 54.7% routed | `runs/signoff_slice_3`, `make check-final` (64ccafd) |
| Channels between slices | at most 12 um | 10 um | `runs/top_route_5`, `make check-final` (e877a4d) |
| SLVT share of cells | at most 28% | 8.2% slice, 14.4% top (routed) | `make check-final`, `runs/top_route_5` (e877a4d) |
| Slice cells | planned 58,000, limit 116,000 | 58,023 synthesized, 69,819 routed | `runs/signoff_slice_3` (64ccafd) |
| Top own cells | planned 37,500, limit 75,000 | 37,392 synthesized, 59,933 routed | `runs/top_route_5` (e877a4d) |
| Slice area, top die area | at most 29,900 and 343,000 um2 | 29,813 and 336,805 um2 (outlines frozen at RTL freeze) | `doc/specification.rst` section Floorplan |
| Static IR drop at 1.25 times the workload's power, summed over the levels | 3% per rail | 3.60% VDD, 4.54% VSS (top 2.53% and 3.27% at the workload's power, slice 0.35% and 0.36%) | `make ir-sum` on `runs/signoff_slice_3` and `runs/signoff_top_5` (71af1b8) |
| Scan shift through every chain | every chain | 4 of 4 in the slice, 36 of 36 at the top | `make shift-slice` (7151433), `make shift-top` on the routed netlist of `runs/top_route_5` (e877a4d) |
| Idle standard-cell power, clocks running and no requests | at most 15% of full load | 24.6% for the block (slice 17.8%, top's own cells 76.4%); 16.9% against the sustained stretch alone | `make idle-power` on `signoff --only power` over the workload run's idle window, `runs/idle_power_1` (55f7e13, layouts of e877a4d) |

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
| `make -j2 ci` | The test command (CI runs it through `.ci/run`): the sign-off's lock, design, bench, coverage and mutants groups at both levels, the slice through global placement with its early sign-off check and equivalence with the RTL, the top through global placement with its early check, the floorplan check with its own failing cases, the failing cases of the IR sum, the idle power check, the shift simulation and the shift charge script, and the planted faults that the qualified assertions must still catch |
| `make bench` | The top-level testbench's runs in Verilator, with the invalidation timing checker bound |
| `make bench-clock-switch` | The bench's clock switch cases, which enter and leave test mode with each clock high, and the checker of the shortest pulse at every branch |
| `make place-slice`, `make place-top` | Synthesis, floorplan, scan and placement of one level |
| `make final-slice`, `make final-top`, `make gds` | Clock tree, global and detailed routing, repair on extracted wires, fill and GDS |
| `make abstract-slice` | The slice's LEF abstract and its SS, TT and FF timing views, each corner in a session of its own, with the extracted wires |
| `make signoff` | Both levels to GDS, `signoff run` on the slice and then on the top, and the project's own checks below. It fails if any part fails |
| `make handoff` | The integrator's views of both levels in `build/handoff`, each corner's timing view in a session of its own, and their check |
| `make check-final` | Utilization, SLVT share, channels, pin sides and chains of both routed layouts |
| `make flat-timing`, `make hier-clock` | Flat timing of the whole hierarchy in every mode at SS and FF, and the core clock's skew and insertion through it, from the sign-off's netlists and parasitics |
| `make ir-sum` | Static IR drop of slice and top at 1.25 times the workload's power, summed, from the sign-off reports |
| `make shift-power-slice`, `make shift-power-top`, `make ir-sum-shift`, `make shift-charge` | Power and static IR in shift with every chain toggling at each level, their sum at 1.25 times the shift power, and the charge of each phase group a quarter period |
| `make idle-slice`, `make idle-top`, `make idle-power` | The power check alone over the workload run's idle window at each level, then the idle standard-cell power of slice, top and block against 15% of the sign-off's full load |
| `make shift-slice`, `make shift-top` | Scan shift simulation through every chain of the latest netlist; at the top, the eight slice netlists with the top's, from both alignments of the phase divider |
| `make xcheck` | Four-state simulation from reset of the RTL and of both final netlists: no control output unknown after reset |
| `make early` | `signoff run --early` on both levels |
| `make equiv-slice` | Equivalence of the placed slice netlist with the RTL |
| `make images` | Pictures of the routed layouts |
| `make model` | The Murphi models (needs the Debian package rumur; not in CI) |

A whole `signoff run` takes about 30 minutes for the slice at eight jobs and
about three and a half hours for the top, 90 minutes of it in the top's DRC
windows, so `make signoff` runs outside CI.

Build output goes to `build/`, which may be a link to a cache folder. Each stage
reruns when the content of its inputs changes.
