Release 1: make signoff from a clean checkout
=============================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a fresh clone of commit ef962a0, with ``build/`` a link to an
empty folder, so that every stage of both levels was built anew and nothing was reused. It started at 18:37
and the levels' sign-offs ran one after the other. A first start, at commit 8cece19, ran both sign-offs and
the test command side by side; it ran out of memory at the top's ``rtl`` check (the reader was killed at
10 GB) and was stopped and thrown away. Commit ef962a0 then made one sign-off at a time the default.

Both levels came out of the rebuild as before: the slice with 69,819 cells and +31.4 ps of setup at SS in
the flow's own final report, the top with 61,757 cells and +0.8 ps, as in `top_route_6 <top_route_6.rst>`_.
``make handoff THREADS=2`` then wrote and checked the hand-off views from the same build folder in 2 minutes
(HANDOFF PASS, 9 views of the slice and 13 of the top).


Slice: SIGNOFF PASS
-------------------

The slice's sign-off ran every check in all four modes at SS, TT and FF in 30 minutes::

    SIGNOFF PASS gmtt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  slack        72 of 72 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
          pass drop/VDD: 0.34843 % (at most 0.6), 2.44 mV at u_desc.u_sram.u_macro (102.681, 98.16)
          pass drop/VSS: 0.35729 % (at most 0.6), 2.5 mV at u_desc.u_sram.u_macro (102.681, 97.776)
    PASS  mutants      2 of 2 items passed
          pass all 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
          pass control 95 % (at least 70), 19 of 20 caught (3 others proved equivalent)
          note: survivor 95 (control): rtl/slice/gmtt_slice_xlate.sv:157: stall_back stuck at 0 ...
    PASS  drc          3 of 3 items passed
          note: the deck ran on 65 of the die's 325 windows; --seed draws others

================================== ================================================
Figure                             Slice
================================== ================================================
Setup WNS, every mode (SS)         +37.7 ps (func and mbist)
Hold WNS, every mode               +12.0 ps (FF)
Cells, placed                      69,819 (57,884 logic cells, 116,000 allowed)
Utilization                        54.7%
Power, workload at TT              68.30 mW (48.72 mW of it in the SRAMs)
Clock skew, port skew              23.1 ps, 14.5 ps
Line and branch coverage           99.8%, 99.8%
================================== ================================================


Top: SIGNOFF FAIL
-----------------

The top's sign-off ran every check in all four modes at SS, TT and FF in 118 minutes; the deck's 694
windows ended last, at 7,056 s::

    SIGNOFF FAIL gmtt_top (not signed off): 27 passed; failed: slack, electrical, record; not applicable:
    frozen, antenna, rebuilt, faults

    FAIL  slack        94 of 96 items passed
          fail setup/func/SS: -0.004582 ns (at least 0), host_rd_req_ready to
          u_fetch.u_request.host_tag[3]$_DFFE_PP_/D; 7 of 23958 endpoints miss, by 0.01412 ns in all
          fail setup/mbist/SS: the same path
    FAIL  electrical   21 of 25 items passed
          fail slew/func/SS: 1 pins over; worst rebuffer1126/A 0.3284 ns (at most 0.32)
          fail slew/mbist/SS, slew/shift/SS, slew/capture/SS: the same pin
    FAIL  record       20 of 22 items passed
          fail cell_area_um2: 8582.6, recorded as 8777.3 (within 176)
          fail setup_slack_ns: -0.004582, recorded as 0.022388 (within 0.02)
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
          pass drop/VDD: 1.2096 % (at most 1.8), 8.47 mV at u_slice7 (885.24, 65.7)
          pass drop/VSS: 1.6476 % (at most 1.8), 11.5 mV at u_slice7 (885.24, 66.084)
    PASS  levels       1 of 1 items passed
          pass gmtt_slice build/signoff/gmtt_slice/report.json says PASS
    PASS  goals        3 of 3 items passed
    PASS  mutants      2 of 2 items passed
          pass all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
          pass control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Every other check passed, among them drc, lvs, routing, clocks, sdc, exceptions, crossings, equiv, rtl,
bench (17 of 17) and coverage.

The setup miss is 4.6 ps on seven host read inputs, where the flow's own final report read +0.8 ps. The
path's launch counts from the port reference, ``u_fetch.g_slot[8].u_slot.line[19]``, whose clock the
sign-off places at 603.2 ps; the input then crosses a 27 ps hold buffer (``hold26869``) that hold repair at
FF put on the same path. The slew miss is on the wire of input ``te2_req_offset[44]``: its pin stands on the
north edge at y = 333.1 um, above the upper row of slices, and the first cell that it drives,
``rebuffer1126``, stands in the spine at y = 200.1 um, so a BUFx4 at the port drives 133 um of wire. The flow
reads that slew under the 320 ps limit. The record check fails because ``runs/signoff.csv`` holds the
figures of signoff_top_5, whose layout had other cells; no run since has written the record.

================================== ================================================
Figure                             Top
================================== ================================================
Setup WNS, func and mbist (SS)     -4.6 ps (7 endpoints, TNS -14.1 ps)
Setup WNS, shift and capture (SS)  +191.7 ps
Hold WNS, every mode               +6.2 ps (shift and capture, FF)
Own cells, placed                  61,757 (37,457 logic cells, 75,000 allowed)
Cell area                          8,582.6 um2
Power, workload at TT              567.5 mW, each slice counted at 68.3 mW
Static IR                          1.21% VDD, 1.65% VSS, both at ``u_slice7``
Port skew                          35.2 ps
Line and branch coverage           99.9%, 99.9%
================================== ================================================


The project's own checks
------------------------

After the two sign-offs, ``make signoff`` ran the project's checks in turn:

================================== ======= =========================================================
Check                              Result  Figure
================================== ======= =========================================================
``check-final``                    pass    every utilization, SLVT, channel, pin side and chain target
``flat-timing``                    fail    setup -1.6 ps (func and mbist SS), hold -19.5 ps (shift
                                           FF) and -15.9 ps (capture FF)
``hier-clock``                     fail    skew 122.9 ps against 100 ps, insertion 617.8 ps against
                                           595 ps
``ir-sum``                         pass    1.95% VDD, 2.51% VSS at 1.25 times the workload's power
``idle-slice``, ``idle-top``        done    the power check over the workload run's idle window
``idle-power``                     fail    block 24.8%, slice 17.8%, top's own cells 77.3% of full
                                           load, against 15%
``shift-power-slice``,             pass    slice 58.07 mW, 0.297% and 0.304%; top 487.1 mW, 1.028%
``shift-power-top``                        and 1.401% (VDD, VSS)
``ir-sum-shift``                   fail    no sum formed: the script expected the run name without
                                           its plus sign. Fixed, it gives 1.66% and 2.13% (PASS)
``shift-charge``                   done    430.2 pC in the worst quarter staggered, 1,369.5 pC with
                                           every chain on one edge
``shift-slice``                    pass    4 of 4 chains
``shift-top``                      pass    72 of 72 chain runs (36 chains, both alignments)
``xcheck``                         pass    3 of 3 runs, no control output unknown after reset
================================== ======= =========================================================

Flat timing, in ps:

======== ====== ============= ============= ============ ============
Mode     Corner Setup WNS     Setup TNS     Hold WNS     Hold TNS
======== ====== ============= ============= ============ ============
func     SS     -1.6          -1.6          +25.5        0
func     FF     +158.3        0             +10.0        0
mbist    SS     -1.6          -1.6          +25.5        0
mbist    FF     +158.3        0             +10.0        0
shift    SS     +190.3        0             -8.7         -8.7
shift    FF     +594.7        0             -19.5        -169.7
capture  SS     +190.3        0             -8.7         -8.7
capture  FF     +594.7        0             -15.9        -2,698.1
======== ====== ============= ============= ============ ============

The worst paths::

    func SS     -1.6   host_rd_req_ready -> u_fetch.u_request.host_tag[3]$_DFFE_PP_/D
    shift FF   -19.5   scan_in[1] -> u_xbar.g_arbiter[1].lane_engine_q[0]$_SDFFE_PP0P_/SI    (hold)
    capture FF -15.9   host_rd_rsp_data[247] -> u_fetch.u_response.capture_line[247]$_DFF_P_/D (hold)

The functional misses of flat_4 (-27.8 ps setup, -17.5 ps hold) are gone: the core clock's port reference is
now the register nearest the mean of the top's core branch in both the top's SDC and the flat run
(``u_fetch.g_slot[0].u_slot.operand[11]`` in the flat run), and the slice views carry their wires. The
setup miss left is the top's own, above, by 3 ps less. The test-mode hold misses are all on ports, and they
have the cause that the functional ones had: the scan phase clocks still take their reference as the mean
arrival over every register, which in the flat run includes the slices' (scan_ph0 at 728.2 ps), while the
top's sign-off averages the top's own registers.

The core clock through the hierarchy, at SS with the 5% derates, over 104,364 sinks (48 of them SRAM clock
pins): the top's own registers from 494.1 to 617.8 ps, the slices' from 485.0 to 617.4 ps, each slice's
spread about 107 ps, and the slices' clock entries from 307.4 to 331.4 ps early and 359.1 to 384.1 ps late.
The skew fell from 172.7 to 122.9 ps and the insertion from 703.9 to 617.8 ps since flat_4. Half of the skew is
each slice's own tree (184 to 241 ps in the slice's own final report), which no change has narrowed.

The IR sum, at 1.25 times the workload's power::

    level  rail      run %       mV  x1.25 %  x1.25 mV  sign-off  worst at
    slice  VDD      0.3484     2.44   0.4355      3.05  pass      u_desc.u_sram.u_macro (102.681, 98.16)
    top    VDD        1.21     8.47    1.512      10.6  pass      u_slice7 (885.24, 65.7)
    sum    VDD                         1.948      13.6  PASS against 3%
    slice  VSS      0.3573      2.5   0.4466      3.12  pass      u_desc.u_sram.u_macro (102.681, 97.776)
    top    VSS       1.648     11.5    2.059      14.4  pass      u_slice7 (885.24, 66.084)
    sum    VSS                         2.506      17.5  PASS against 3%

``make signoff`` ended at 22:35 with::

    signoff: failed: gmtt_top hier-clock idle-power ir-sum-shift

``make flat-timing`` printed ``FLAT FAIL`` but exited 0, because its summary line did not set the exit status,
so the list above leaves it out. Commit 821b783 makes the target fail on missed slack; on this run's reports
``make flat-timing FLAT_MODES=func FLAT_CORNERS=SS`` then fails and ``FLAT_CORNERS=FF`` passes.

``make ir-sum-shift`` failed on its inputs, not on the drop: the script expected the run
``test=shift_power``, while the shift configurations name ``+test=shift_power``, and the top's shift report
says only that each slice counts with what ``power.macro_mw`` states, which the script could not tie to the
slice's report. Commits 4b062cc and fd9a9b4 fix both, with failing cases in ``tests/test_ir_sum.py``. Run by
hand on this run's shift reports::

    top: each gmtt_slice counts with 58.07 mW, as signoff/gmtt_top_shift.toml states
    level  rail      run %       mV  x1.25 %  x1.25 mV  sign-off  worst at
    slice  VDD      0.2967     2.08   0.3709       2.6  pass      u_desc.u_sram.u_macro (102.681, 98.16)
    top    VDD       1.028      7.2    1.285         9  pass      u_slice7 (885.24, 65.7)
    sum    VDD                         1.656      11.6  PASS against 3%
    slice  VSS      0.3043     2.13   0.3804      2.66  pass      u_desc.u_sram.u_macro (102.681, 97.776)
    top    VSS       1.401      9.8    1.751      12.2  pass      u_slice7 (885.24, 66.084)
    sum    VSS                         2.131      14.9  PASS against 3%
    IR SUM PASS: worst rail VSS at 2.131% of the supply, slice and top at 1.25 times the power of
    +test=shift_power (limit 3%)

The slice's shift power, 58.068 mW, matches the 58.07 mW that ``signoff/gmtt_top_shift.toml`` counts for
each slice. The idle power::

    standard cells             idle mW     full mW  limit mW      idle  verdict
    gmtt_slice                   3.476       19.57     2.936     17.8%  FAIL
    gmtt_top, own cells          16.31        21.1     3.165     77.3%  FAIL
    block, top + 8 slices        44.12       177.7     26.65     24.8%  FAIL

The charge of each phase group in its quarter of the shift period, at TT::

    cells:
      group  rising edge pC  falling edge pC  quarter pC
          0          417.95            15.24      430.24
          1          314.21            10.99      326.75
          2          315.98            11.10      332.40
          3          320.21            11.35      332.39
      peak quarter 430.24 pC staggered, 1369.53 pC with every chain on one edge; 1421.78 pC a period
    CHARGE DONE: standard cells peak at 430.24 pC in a quarter staggered against 1369.53 pC on one edge, 3.18 times

In the gate-level runs of both sign-offs the MBIST run reported ``MBIST done after 2565 cycles`` in each of
its 20 passes (five passes from each of four starts) on the synthesized and the final netlist of each level.


Beside the release run
----------------------

These ran on the same RTL and bench, in the clone of commit 4be14c8 that the CI check used (its build folder
of its own):

* ``make bench THREADS=4``, with ``tb/gmtt_inval_check.sv`` bound: 12 of 12 runs pass, and the assertion
  ``inval_at_tag_compare`` held over 32,498 hits answered at the tag compare, 955 of them with an
  invalidation pending.
* ``make bench-clock-switch THREADS=4``: both cases fail, as listed (``branch_switch_exit``): leaving test
  mode cuts a 0.250 ns high pulse on ``clk_slice[2]`` (at 1,184.5 ns in ``clock_switch_ring`` and at
  1,189.5 ns in ``clock_switch_core``), against 0.500 ns.
* ``HOME= bash .ci/run``: exit 0.
