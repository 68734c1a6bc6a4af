Slice sign-off 2: whole run after the mbist constraint fix
=========================================================

``signoff run signoff/gmtt_slice.toml -j 4 --record`` on the slice rebuilt by ``make final-slice
abstract-slice`` with ``mbist_en`` left free in the flow (the slice SDC of commit c52481c), in all four modes
at SS, TT and FF. The top RTL around it in the bench was that of db0fd7a. It took 48 minutes and wrote the slice's row of ``runs/signoff.csv``. The verdict::

    SIGNOFF FAIL gmtt_slice (not signed off): 23 passed; failed: slack, electrical, record;
    open: gatesim, structure; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Slack, electrical and record failed only on pending rows under which nothing failed any more, so those rows
were removed::

    FAIL  slack       fail pending/setup/mbist/SS: nothing fails under the pending row ...: remove the row
    FAIL  electrical  fail pending/port_buffers: nothing fails under the pending row ...: remove the row

Every mode now meets timing at every corner, and ``mbist_en`` has its port buffer. The run used the bench and
the ``[[allow]]`` list of its start, so gatesim and structure failed as in the first run.

A second run, ``signoff run signoff/gmtt_slice.toml -j 3 --only gatesim,structure``, took the bench whose
resets fall at time 0 (commit faab6c7) and the ``[[allow]]`` entries for the 12 unread inputs. Structure
passed, and gatesim passed 23 of 24 items::

    OPEN  gatesim  23 of 24 items passed, 1186 s
          fail final/test=scan: fails from seed1, seed2, seed3, ones: %Error: gmtt_fetch.sv:497:
          Assertion failed in gmtt_tb.dut.u_fetch.g_credit[1].credit_bounded: more fill credits than the slice has

The first-cycle failures had nothing to do with the netlist. An all-RTL model failed the same way from the same
random and all-ones starts, because the reset pins were low from time 0, so the synchronizers' asynchronous
clear saw no edge. The scan test still fails, because in shift the slice netlist's chains drive shifted data
into the top RTL's credit inputs, and the RTL's assertions judge it while ``test_mode`` is 1. That needs the
cross-level assertions to be disabled in test mode, and is not done.

================================== ==================== ====================
Figure                             signoff_slice_1      signoff_slice_2
================================== ==================== ====================
Worst setup, any mode (ps)         -144.8 (mbist SS)    +37.7 (func SS)
Worst hold, any mode (ps)          -0.5 (mbist FF)      +12.0 (FF)
Clock latency, mean, SS (ps)       222.2                208.6
Clock skew (ps)                    --                   23.1
Port register skew (ps)            7.5                  14.5
Static IR drop                     0.35% / 0.36%        0.357%
Power, workload at TT              68.6 mW              68.30 mW
Utilization                        54.3%                54.7%
DRC violations                     0                    0
Gate-level runs passed             0 of 24              23 of 24 (second run)
================================== ==================== ====================

Not checked: antenna rules (the kit has none) and LVS of devices (no LVS deck, metal traced to pins only).
