Release 1.0
===========

Release 1.0 hands Gainsboro-MTT to chip integration as the hard block
``gmtt_top`` with its eight ``gmtt_slice`` instances, and the views that
``make handoff`` writes (Integration notes, section Hand-off views). Every
figure on this page comes from the release run, ``make signoff`` from a clean
checkout of the release commit into an empty build folder, recorded in
``runs/release_1.rst``, and from ``make handoff`` on that run's build folder.

The block is not signed off. The slice signs off (SIGNOFF PASS). The top
fails its sign-off on one setup path group at SS (-4.6 ps), one pin's slew
(328.4 ps against 320 ps) and the record of its figures, and the project's
own checks of flat timing, the clock through the hierarchy and idle power
miss their limits. Each open item stands in ``signoff/pending`` and in the
table at the end of this page.


Commit
------

=================================== ==============================================
Item                                Commit
=================================== ==============================================
Release                             ef962a0
RTL freeze                          b8eb108, with the changes after it each
                                    quoting the report line that called for it
                                    (last: 01b8706 and dfeedcd, assertions that
                                    rest in test mode; 57b1779, clock-gated
                                    branch selects)
Release run                         release_1, at ef962a0
Hand-off views                      release_1's build folder, at ef962a0
=================================== ==============================================

Commits after ef962a0 change documents, records and ``signoff/pending``, and
two of the project's own checks that the release run showed wrong: the IR
sum in shift, which named the run without its plus sign and could not read
the slice's shift power at the top (4b062cc, fd9a9b4), and ``make
flat-timing``, which exited 0 on FLAT FAIL (821b783). None changes the
RTL, the constraints, the flow or the sign-off's configuration, so the
layouts and sign-off reports of the release stand for later commits too.


Sign-off verdicts
-----------------

============== ======= ================================================ ===============
Level          Verdict Checks                                           Run
============== ======= ================================================ ===============
``gmtt_slice`` PASS    29 passed. Not applicable: frozen, antenna,      release_1
                       rebuilt, levels, faults
``gmtt_top``   FAIL    27 passed. Failed: slack, electrical, record.    release_1
                       Not applicable: frozen, antenna, rebuilt, faults
============== ======= ================================================ ===============

The release run's top verdict is FAIL, not OPEN, because its three failed
checks were listed in ``signoff/pending`` only after the run. With them
listed, the same layout reads OPEN. The project's own checks, as ``make
signoff`` ran them; it ended with ``signoff: failed: gmtt_top hier-clock
idle-power ir-sum-shift``. ``make flat-timing`` printed FLAT FAIL but
exited 0, so that list left it out; commit 821b783 makes it fail.

======================================== ======= ==========================================
Check                                    Result  Figure, run release_1
======================================== ======= ==========================================
Floorplan, utilization, SLVT and chains  pass    every target met
(``make check-final``)
Flat timing (``make flat-timing``)       fail    setup -1.6 ps (func SS), hold -19.5 ps
                                                 (shift FF) and -15.9 ps (capture FF), all
                                                 on ports
Clock through the hierarchy              fail    skew 122.9 ps, insertion 617.8 ps, SS
(``make hier-clock``)
IR sum of both levels (``make ir-sum``)  pass    1.95% VDD, 2.51% VSS
Idle power (``make idle-power``)         fail    block 24.8%, slice 17.8%, top's own cells
                                                 77.3% of full load
IR sum in shift (``make ir-sum-shift``)  fail,   1.66% VDD, 2.13% VSS; the run's script
                                         then    named the shift run without its plus
                                         pass    sign and could not read the top's slice
                                                 power, fixed in 4b062cc and fd9a9b4
Shift charge (``make shift-charge``)     done    430.2 pC staggered against 1,369.5 pC
Scan shift (``make shift-slice``,        pass    4 of 4 slice chains; 36 of 36 top chains
``shift-top``)                                   from both alignments
Four states (``make xcheck``)            pass    3 of 3 runs, no control output unknown
Hand-off views (``make handoff``)        pass    9 views of the slice, 13 of the top
======================================== ======= ==========================================


Targets
-------

=================================== ======================== ======================================== ==================
Target                              Specification            Measured                                 Run
=================================== ======================== ======================================== ==================
Sustained hits, four engines on     at least 4,000           4,000                                    release_1
four slices                         translations per 1,000
                                    cycles
Hit latency, port to port, strided  at most 22 cycles        19                                       release_1
keys included
Hit checked against pending         every bench run          12 of 12 runs, 32,498 hits checked, 955  ``make bench`` at
invalidations at the tag compare                             with an invalidation pending             4be14c8
Bench runs on RTL                   all pass                 15 of 15 through the slice, 17 of 17 at  release_1
                                                             the top
Bench runs on the netlists          all pass                 24 of 24 at each level                   release_1
Line and branch coverage            at least 90%             slice 99.8% and 99.8%, top 99.9% and     release_1
                                                             99.9%
Mutants caught, general and         26 of 30 and 14 of 20    slice 30 and 19, top 28 and 18           release_1
control draw
Slice setup and hold, every mode    no violation             setup +37.7 ps at SS, hold +12.0 ps at   release_1
                                                             FF
Top setup and hold, func and mbist  no violation             setup -4.6 ps at SS (7 endpoints), hold  release_1
                                                             +10.0 ps at FF
Top setup and hold, shift and       no violation             setup +191.7 ps at SS, hold +6.2 ps at   release_1
capture                                                      FF
Slew, capacitance and fanout        no violation             slice none, top one pin at 328.4 ps      release_1
                                                             against 320 ps
Flat timing, every mode, SS and FF  no violation             setup -1.6 ps (func SS), hold -19.5 ps   release_1
                                                             (shift FF) and -15.9 ps (capture FF)
Core clock skew and insertion       100 ps, 595 ps           122.9 ps, 617.8 ps                       release_1
through the hierarchy, SS
Slice utilization                   54%                      54.7% routed                             release_1
Channels between slices             at most 12 um            10 um                                    release_1
SLVT share of cells                 at most 28%              8.2% slice, 12.4% top                    release_1
Slice cells                         limit 116,000            58,023 synthesized, 69,819 routed        release_1
Top own cells                       limit 75,000             37,517 synthesized, 61,757 routed        release_1
Slice area, die area                at most 29,900 and       29,813 and 336,805 um2                   release_1
                                    343,000 um2
Static IR, each level               0.6% slice, 1.8% top     slice 0.35% and 0.36%, top 1.21% and     release_1
                                                             1.65% (VDD, VSS)
Static IR at 1.25 times the         3% per rail              1.95% VDD, 2.51% VSS                     release_1
workload's power, both levels
Static IR in shift, every chain     3% per rail summed       slice 0.30% and 0.30%, top 1.03% and     release_1,
toggling, each level and summed                              1.40%, summed 1.66% and 2.13%            ``make
                                                                                                      ir-sum-shift``
Scan shift through every chain,     every chain              4 of 4 in the slice, 36 of 36 at the     release_1
final netlists                                               top from both alignments
Idle standard-cell power            at most 15% of full      24.8% for the block (slice 17.8%, top's  release_1
                                    load                     own cells 77.3%)
MBIST, March C- on all 48 SRAMs     passes on both final     2,565 core cycles a pass, 20 of 20       release_1
                                    netlists                 passes at each level, synthesized and
                                                             final
No control output unknown after     RTL and final netlists   none in 2,000 cycles, 3 of 3 runs        release_1
reset, four states
=================================== ======================== ======================================== ==================


What was checked
----------------

Each level's sign-off ran every check in all four modes at SS, TT and FF. What
those checks left out, from their notes:

* DRC ran the deck on 65 of the slice's 325 windows and on 694 of the top's
  3,468, about a fifth of each die. Another seed draws other windows. Markers
  in rules that stock blocks break too are not judged: 32,459 in 11 rules in
  the slice and 1,752,670 in 16 rules at the top.
* The kit has no LVS deck, so LVS traced the metal and vias of the GDS to the
  cells' pins and extracted no device. At the top the slices were traced to
  their pins and checked inside at their own level. The SRAMs were taken as
  their LEF pins at both levels.
* The kit has no antenna rules, so no antenna check ran.
* Equivalence and the RTL check compared the netlists with ``scan_en`` at 0,
  and at the top with ``test_mode`` at 0, without the scan outputs. In the
  slice 17 of 36,308 compare points rest on 20,000 random cycles rather than
  a proof.
* The top was timed with the slice's Liberty views, not flat. The project's
  flat timing covers the hierarchy. One set of extraction rules serves every
  corner. Paths through the SRAMs rest on typical-only views with a 10%
  derate and are estimates.
* Power and IR rest on activity from a zero-delay run, so glitch power is
  left out, and on the estimated SRAM power of the specification. IR is
  static, with ideal supplies at the slice's M6 supply pins and at the top's
  bump points.
* Crossings: shift mode was not searched in the slice. At the top the
  crossings of ``core_rst_n`` into the divider start and of ``u_test.run``
  into the stop gates are listed with their reasons and not verified. Gray
  coding, pulse widths and the stability of crossing data are left to the
  bench.
* The shift mode's false path to the D pins across phase groups
  (``constraints/gmtt_top.sdc``) is not proved by the sign-off. Its reason
  stands above it in the SDC.
* Nets with a non-default routing rule were held to the LEF's spacing, not to
  that rule's.
* The scan shift simulations run in zero delay, so they confirm the order of
  the test steps at the ports but not their timing.
* The hand-off check reads the files. It does not time the views.
* Four mutants survive at the top (29, 30, 94 and 96) and one in the slice
  (95). ``tb/README.rst`` gives the argument for each; top mutant 30 is seen
  only in a netlist simulation, ``make shift-top`` on a netlist with its
  fault.


Open items
----------

=========================== =========================================== ===========================================================
Item                        Figure                                      Cause, and run
=========================== =========================================== ===========================================================
``gmtt_top:slack``          setup -4.6 ps at SS in func and mbist, 7    The flow read these paths 5.4 ps better than the sign-off
                            host read inputs                            and aimed at 0. A setup aim of 10 ps in the routed repair
                                                                        met them at +0.1 ps in a trial that was not kept.
                                                                        release_1, top_route_7
``gmtt_top:electrical``     slew 328.4 ps against 320 ps at one pin     The wire of input ``te2_req_offset[44]`` runs 133 um from
                                                                        its north pin over the upper slice row to the spine, where
                                                                        its first cell can stand. release_1, top_route_7
``gmtt_top:record``         cell area and setup slack differ from the   The record holds signoff_top_5's figures; no later run
                            recorded figures                            wrote it. release_1
``flat_timing``             setup -1.6 ps (func SS), hold -19.5 ps      The top's own setup miss, and port paths in test modes:
                            (shift FF) and -15.9 ps (capture FF)        the scan phase clocks take their port reference as the
                                                                        mean over every register, the slices' too in the flat
                                                                        run. release_1
``hier_clock``              skew 122.9 ps against 100 ps, insertion     Half of the skew is each slice's own tree (184 to 241 ps);
                            617.8 ps against 595 ps, SS                 three trunks were tried. release_1, top_clock_1 and 2
``idle_power``              block 24.8% of full load (slice 17.8%,      The slice's input queue and miss tracker and the top's
                            top's own cells 77.3%), against 15%         slice branches are never gated. The gating plan is
                                                                        reviewed (R5-1 to R5-12) and not built. release_1
``branch_switch_exit``      leaving test mode with ``scan_clk``         The test side of each branch is a plain AND. ``make
                            running cuts a 0.25 ns pulse on             bench-clock-switch`` at 4be14c8: both cases fail
                            ``clk_slice[2]``
``test_mode_pin_side``      north edge at x = 310.2 um, against the     The pin script and the floorplan check take every name
                            south edge                                  that begins with ``te`` for a requester port. release_1
=========================== =========================================== ===========================================================

After the release, commit 142d20f rebuilt the top with its requester pins spread,
``test_mode`` on the south edge, one port reference for the scan phases and a
setup aim in the routed repair (run top_route_8). Its sign-off, run
signoff_top_6, closes ``gmtt_top:slack``, ``gmtt_top:electrical``,
``gmtt_top:record``, ``flat_timing`` and ``test_mode_pin_side``, and opens
``gmtt_top:sdc``. signoff/pending lists what is open now.

Later commits changed the RTL after the release. The slice gates its held
register groups (run idle_power_2), the top gates its own (5679110), every
branch leaves test mode without a cut pulse, and both levels route with a
reserve by layer. Those commits close ``branch_switch_exit`` and the slice's
and the block's idle power, and the slice signs off again (run
signoff_slice_5). The top's sign-off of that layout, run signoff_top_8, opens
hold in capture mode and the functional port reference, and flat timing in
the test modes misses hold again. These are not part of release 1.0.

Commits a4e53d4 and c859dc4 then took every top port budget from the
sign-off's own reference, bounded the scan enable's hold by the
``enable_window`` assertion and mended the host read inputs' hold in the test
modes, without changing the RTL. The top's sign-off of that layout, run
signoff_top_9, is SIGNOFF PASS, and flat timing passes in every mode. These
are not part of release 1.0 either.

Later commits repaired five faults found at the ports and in the constraints
(run rtl_repairs_1): the slice's tracker keeps the lines of two requests so
that keys on shared cache entries are answered, the ring's valids are closed
in test mode, the phase divider and the capture sequencer start from one
register, the sequencer's history checks count only samples taken since the
start, and the integration notes give scan windows that the checked budgets
guarantee. Both levels were laid out again (runs slice_route_3 and
top_route_11) and signed off again (runs signoff_slice_6 and signoff_top_10).
These are not part of release 1.0 either.
