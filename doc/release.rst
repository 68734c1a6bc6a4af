Release 1.0
===========

Release 1.0 hands Gainsboro-MTT to chip integration as the hard block
``gmtt_top`` with its eight ``gmtt_slice`` instances, and the views that
``make handoff`` writes (Integration notes, section Hand-off views). This page
is filled from the latest run of each check. The release run, ``make
signoff`` and ``make handoff`` from a clean checkout of the release commit,
will replace every figure below with its own and name itself as their run.

The block is not signed off. Both levels are OPEN, and the open items below
stand in ``signoff/pending``, or are named here where they are not yet there.


Commit
------

=================================== ==============================================
Item                                Commit
=================================== ==============================================
Release                             placeholder: set by the release run
RTL freeze                          b8eb108, with three changes after it, each
                                    quoting its report line
Slice sign-off (signoff_slice_3)    64ccafd
Top sign-off (signoff_top_5)        71af1b8, on the layout of top_route_5 (e877a4d)
Flat timing (flat_4)                a7ee748
Hand-off views (handoff_1)          8be2c40, on the layouts of signoff_slice_3
                                    and signoff_top_5
=================================== ==============================================


Sign-off verdicts
-----------------

============== ======= ================================================ ===============
Level          Verdict Checks                                           Run
============== ======= ================================================ ===============
``gmtt_slice`` OPEN    26 passed. Open: gatesim. Not applicable:        signoff_slice_3
                       frozen, antenna, rebuilt, levels, goals, faults,
                       record
``gmtt_top``   OPEN    26 passed. Open: gatesim, ir, levels. Not        signoff_top_5
                       applicable: frozen, antenna, rebuilt, faults,
                       record
============== ======= ================================================ ===============

The top's ``levels`` check is open because the slice's verdict is. The
project's own checks:

======================================== ======= ==========================================
Check                                    Result  Run
======================================== ======= ==========================================
Floorplan, utilization, SLVT and chains  pass    signoff_slice_3 and top_route_5
(``make check-final``)
Scan shift through every chain           pass    7151433 for the slice, top_route_5 for the
(``make shift-slice``, ``shift-top``)            top
Flat timing (``make flat-timing``)       fail    flat_4
Clock through the hierarchy              fail    flat_4
(``make hier-clock``)
IR sum of both levels (``make ir-sum``)  fail    signoff_slice_3 and signoff_top_5
Idle power (``make idle-power``)         fail    idle_power_1
Hand-off views (``make check-handoff``)  pass    handoff_1
======================================== ======= ==========================================


Targets
-------

=================================== ======================== ======================================== ============================
Target                              Specification            Measured                                 Run (commit)
=================================== ======================== ======================================== ============================
Sustained hits, four engines on     at least 4,000           4,000                                    bench ``workload``,
four slices                         translations per 1,000                                            signoff_slice_3 (64ccafd)
                                    cycles
Hit latency, port to port, strided  at most 22 cycles        19                                       bench ``latency``,
keys included                                                                                         signoff_slice_3 (64ccafd)
Bench runs on RTL                   all pass                 12 of 12                                 CI at both levels (ed08467)
Bench runs on the netlists          all pass                 23 of 24 at each level, the scan test    signoff_slice_3 (64ccafd),
                                                             failing                                  signoff_top_5 (71af1b8)
Line and branch coverage            at least 90%             slice 99.8% and 99.8%, top 99.9% and     CI (ed08467)
                                                             99.9%
Mutants caught, general and         26 of 30 and 14 of 20    slice 30 and 19, top 28 and 18           CI (ed08467)
control draw
Slice setup and hold, every mode    no violation             setup +37.7 ps at SS, hold +12.0 ps at   signoff_slice_3 (64ccafd)
                                                             FF
Top setup and hold, func and mbist  no violation             setup +22.4 ps at SS, hold +5.5 ps at    signoff_top_5 (71af1b8)
                                                             FF
Top setup and hold, shift and       no violation             setup +303.2 ps at SS, hold +4.3 ps at   signoff_top_5 (71af1b8)
capture                                                      FF (capture)
Flat timing, every mode, SS and FF  no violation             setup -27.8 ps (func SS), hold -17.5 ps  flat_4 (a7ee748)
                                                             (func FF) and -28.1 ps (capture FF)
Core clock skew and insertion       100 ps, 595 ps           172.7 ps, 703.9 ps                       flat_4 (a7ee748)
through the hierarchy, SS
Slice utilization                   54%                      54.7% routed                             signoff_slice_3 (64ccafd)
Channels between slices             at most 12 um            10 um                                    top_route_5 (e877a4d)
SLVT share of cells                 at most 28%              8.2% slice, 14.4% top                    top_route_5 (e877a4d)
Slice cells                         limit 116,000            58,023 synthesized, 69,819 routed        signoff_slice_3 (64ccafd)
Top own cells                       limit 75,000             37,392 synthesized, 59,933 routed        top_route_5 (e877a4d)
Slice area, die area                at most 29,900 and       29,813 and 336,805 um2                   specification, section
                                    343,000 um2                                                       Floorplan
Static IR at 1.25 times the         3% per rail              3.60% VDD, 4.54% VSS                     signoff_slice_3 and
workload's power, both levels                                                                         signoff_top_5 (71af1b8)
Static IR in shift, every chain     3% per rail              not run                                  none
toggling
Scan shift through every chain      every chain              4 of 4 in the slice, 36 of 36 at the     shift-slice (7151433),
                                                             top                                      top_route_5 (e877a4d)
Idle standard-cell power            at most 15% of full      24.6% for the block (slice 17.8%, top's  idle_power_1 (55f7e13)
                                    load                     own cells 76.4%)
=================================== ======================== ======================================== ============================


What was checked
----------------

Each level's sign-off ran every check in all four modes at SS, TT and FF. What
those checks left out, from their notes:

* DRC ran the deck on 65 of the slice's 325 windows and on 694 of the top's
  3,468, about a fifth of each die. Another seed draws other windows. Markers
  in rules that stock blocks break too are not judged: 32,459 in 11 rules in
  the slice and 970,722 in 16 rules at the top.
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
  flat timing covers the hierarchy (flat_4). One set of extraction rules
  serves every corner. Paths through the SRAMs rest on typical-only views
  with a 10% derate and are estimates.
* Power and IR rest on activity from a zero-delay run, so glitch power is
  left out, and on the estimated SRAM power of the specification. IR is
  static, with ideal supplies at the slice's M6 supply pins and at the top's
  bump points.
* Crossings: shift mode was not searched. At the top the crossings of
  ``core_rst_n`` into the divider start and of ``u_test.run`` into the stop
  gates are listed with their reasons and not verified. Gray coding, pulse
  widths and the stability of crossing data are left to the bench.
* The shift mode's false path to the D pins across phase groups
  (``constraints/gmtt_top.sdc``, line 254) is not proved by the sign-off. Its
  reason stands above it in the SDC.
* Nets with a non-default routing rule were held to the LEF's spacing, not to
  that rule's.
* The scan shift simulations run in zero delay, so they confirm the order of
  the test steps at the ports but not their timing.
* The hand-off check reads the files. It does not time the views.

Not run: static IR in shift with every chain toggling.


Open items
----------

=========================== =========================================== ===========================================================
Item                        Figure                                      Cause, and run
=========================== =========================================== ===========================================================
``gmtt_slice:gatesim``      scan test fails, 1 of 24 items, every seed  The slice netlist's chains shift data into the top RTL's
                                                                        fill credit inputs, whose assertion ``credit_bounded``
                                                                        judges them while ``test_mode`` is 1. signoff_slice_3
``gmtt_top:gatesim``        scan test fails, 1 of 24 items, every seed  The top netlist's chains shift data into the slice RTL's
                                                                        inputs, whose assertions (a second ``inv_sync`` before
                                                                        ``inv_done``) judge them in test mode. signoff_top_5
``gmtt_top:ir``             2.53% on VDD at ``u_slice7``, 3.27% on VSS  The 5 um alternating M8 and M9 meshes, each bump fed along
                            at ``u_slice5``, against 1.8%               its strap. The bump map is being redesigned. signoff_top_5
``gmtt_top:levels``         open                                        The slice's verdict is OPEN. signoff_top_5
``ir_sum``                  3.60% on VDD, 4.54% on VSS at 1.25 times    The top's drop above. signoff_slice_3, signoff_top_5
                            the workload's power, against 3%
``flat_timing``             setup -27.8 ps (func SS, host read          The flat SDC takes each clock's mean arrival over the
                            inputs), hold -17.5 ps (func FF) and        slices' registers too, which arrive 40 to 50 ps later than
                            -28.1 ps (capture FF) on completion         the top's own. flat_4
                            outputs
``hier_clock``              skew 172.7 ps against 100 ps, insertion     The slices' trees add 184 to 241 ps behind their pins, and
                            703.9 ps against 595 ps, SS                 the top was balanced to slice views without wire delays
                                                                        (below). flat_4, top_clock_1, handoff_1
``mutant_survivors``        top 29, 30, 94 and 96, slice 95             Faults that no port shows, with the reasons in
                                                                        ``tb/README.rst``. Both levels pass both draws. CI
``idle_power``              block 24.6% of full load (slice 17.8%,      The slice's input queue and miss tracker and the top's
                            top's own cells 76.4%), against 15%         slice branches are never gated. idle_power_1
Slice views of the flow     clock tree 154 ps and ``rsp_valid`` 283 ps  ``make abstract-slice`` writes the views without the
                            at SS, against 220 ps and 447 ps with       extracted wires, and the top was built and signed off
                            wires                                       against them. Not yet in ``signoff/pending``. handoff_1
``test_mode`` pin side      north edge at x = 447.0 um, against the     The pin script and the floorplan check both take every
                            south edge                                  name that begins with ``te`` for a requester port. Not yet
                                                                        in ``signoff/pending``. top_route_5
Static IR in shift          not run                                     No configuration gives the shift activity. Not yet in
                                                                        ``signoff/pending``
=========================== =========================================== ===========================================================
