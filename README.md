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

![Placed top level: two mirrored rows of four slices about the spine](doc/images/gmtt_top.png)

The specification, interface, integration notes and design review are in
[doc/](doc/index.rst). The flow's tools, their versions and which one runs each
step are in [tools/](tools/README.rst). Runs that decided something are
recorded in [runs/](runs/README.rst).

## Status

The design is not signed off. Both levels are synthesized at full size and
placed, with setup met at the slow corner at placement. The slice also has its
clock tree, with setup and hold met at SS and FF, and a global route that still
overflows (`runs/slice_groute_1`). No detailed routing or GDS exists yet, so the
sign-off groups timing, layout and decks have not run. Every open item stands in
[signoff/pending](signoff/pending).

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Sustained hits, four engines on four slices | at least 4,000 translations per 1,000 cycles | 4,000 | bench `workload`, `signoff --only bench` (eaedf31) |
| Hit latency, port to port, strided keys included | at most 22 cycles | 19 | bench `latency`, `signoff --only bench` (eaedf31) |
| Bench runs on RTL | all pass | 12 of 12 in about 28 s | `signoff --only bench` at both levels (eaedf31) |
| Mutants caught, general draw and control logic | 85% and 70% | slice and top pass both draws | `signoff --only mutants` at both levels (eaedf31) |
| Slice setup at SS after placement | WNS no worse than -50 ps | +31.4 ps, TNS 0 | `runs/slice_place_3` (f0362ec) |
| Top setup at SS after placement | reported | +11.2 ps, TNS 0 | `runs/top_place_5` (f0362ec) |
| Slice utilization | 54% | 54.0% at floorplan, 55.9% placed | `runs/slice_place_3` (f0362ec) |
| Channels between slices | at most 12 um | 10 um | `runs/top_place_5` (f0362ec) |
| SLVT share of cells | at most 28% | 7.3% slice, 8.4% top (placed) | `runs/slice_place_3`, `runs/top_place_5` (f0362ec) |
| Slice cells | planned 26,000, limit 52,000 | 58,018 synthesized, 63,881 placed | `runs/first_synthesis` (ae048db), `runs/slice_place_3` (f0362ec) |
| Top own cells | planned 17,000, limit 34,000 | 37,561 synthesized | `runs/top_place_5` (f0362ec) |
| Core clock skew and insertion through the hierarchy | 100 ps, 595 ps | not built yet | |
| Idle power | at most 15% of full load | not measured | |
| Static IR drop at 1.25 times the workload's power | 3% per rail | not measured | |
| Slice after its clock tree, SS and FF | no violation | setup +21.3 ps, hold +10.3 ps at FF (func) | `runs/slice_cts_1` (a8d2cbb) |
| Slice insertion delay and skew at SS | 255 ps planned, 25 ps balanced | 192 to 245 ps, 41 ps | `runs/slice_cts_1` (a8d2cbb) |
| Hold at SS and FF in every mode, both levels | no violation | not measured | |

Both cell counts are above the plan's estimates, and the top's synthesized
count is above the specification's `cells` figure of 34,000, though within the
1.5 times that the sign-off's size check allows. `runs/first_synthesis.rst`
explains where the cells go.

## Using the repository

The installed command `signoff` is the project's sign-off and a tool that the
project needs, together with the four flow tools named in `tools/`, Verilator,
OpenROAD and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make -j2 ci` | The test command (CI runs it through `.ci/run`): the sign-off's lock, design, bench and mutants groups at both levels, the slice through global placement with its early sign-off check and equivalence with the RTL, the top through global placement with its early check, and the floorplan check with its own failing cases |
| `make bench` | The top-level testbench's twelve runs in Verilator |
| `make place-slice`, `make place-top` | Synthesis, floorplan, scan and placement of one level |
| `make early` | `signoff run --early` on both levels |
| `make equiv-slice` | Equivalence of the placed slice netlist with the RTL |
| `make model` | The Murphi models (needs the Debian package rumur; not in CI) |

Build output goes to `build/`, which may be a link to a cache folder. Each stage
reruns when the content of its inputs changes.
