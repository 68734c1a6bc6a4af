Gate-level scan test 1: functional assertions rest in test mode
===============================================================

In `signoff_slice_3 <signoff_slice_3.rst>`_ and `signoff_top_5 <signoff_top_5.rst>`_ the gate-level
``scan`` run was the one item of ``gatesim`` that failed, at every start::

    fail final/test=scan: fails from seed1, seed2, seed3, ones: %Error: gmtt_fetch.sv:497: Assertion
    failed in gmtt_tb.dut.u_fetch.g_credit[1].credit_bounded: more fill credits than the slice has

    fail final/test=scan: fails from seed1, seed2, seed3, ones: %Error: gmtt_slice_inval.sv:219:
    Assertion failed in gmtt_tb.dut.u_u_slice6.u_inval: second inv_sync before inv_done

The gate-level run of one level simulates the other level as RTL. In shift the netlist's chains drive
shifted data into the inputs of that RTL, and its protocol assertions judged the data while ``test_mode``
was 1.

Fix
---

Every assertion of the slice RTL now judges only while ``checks_off`` is 0, and every assertion of the fetch
engine and its units only while ``test_mode`` is 0. ``checks_off`` is ``test_mode`` or a register that
``test_mode`` sets and the next reset clears. The assertions of ``gmtt_test`` are unchanged and judge in
every mode. ``tb/README.rst`` lists them all.

The register is needed. With ``checks_off`` set to ``test_mode`` alone, the top's gate-level run failed 1.2
ns after the bench left test mode, because the slice's ``rst_n`` is a top register that the chains had left
high::

    OPEN  gatesim      23 of 24 items passed, 370 s
          fail final/test=scan: fails from seed2, ones: %Error: gmtt_slice_miss.sv:488: Assertion failed in
          gmtt_tb.dut.u_u_slice0.u_miss: fill for a fetch that is not outstanding

Synthesis of both levels before and after the change (``make synth-slice`` and ``synth-top`` with 4
threads, the top against the same slice Liberty) gave netlists that are equal byte for byte, with 58,029
and 37,400 cells.

Runs
----

Each level ran ``signoff run CONFIG --only gatesim -j 4``, the slice at commit ec21aa6 and the top at
482cde8, which differ only in documents and the wording of an allowance. The netlists were copied from the
integration build. The slice used its synthesized netlist and routed DEF (SHA-256 f9a4fd78fef1 and
994a8dae84ee, the layout of signoff_slice_3). The top ran twice, because the integration build made a new
top layout during the work. The first run used the synthesized netlist 033f5d4dadd0 and the DEF
4496fe0aaa33 of signoff_top_5, and the second the newer netlist 5bbce5c9ed5c and DEF f55377299b04, with the
slice views of the same build.

========================== ============================ ============================
Level                      Before                       After
========================== ============================ ============================
gmtt_slice                 23 of 24 (scan fails)        24 of 24, 1,098 s
gmtt_top, signoff_top_5    23 of 24 (scan fails)        24 of 24, 328 s
gmtt_top, newer layout     --                           24 of 24, 362 s
========================== ============================ ============================

Each run ends on the stale pending row alone::

    FAIL  gatesim      24 of 25 items passed, 1098 s
            fail pending/*: nothing fails under the pending row gmtt_slice:gatesim: remove the row

The rows ``gmtt_slice:gatesim`` and ``gmtt_top:gatesim`` of ``signoff/pending`` must therefore go.
``signoff run CONFIG --only design,bench -j 4`` passed at both levels, with all twelve runs, and
``make test-planted-faults`` passed its three cases, so the slice's assertions still stop a functional run.

The RTL change adds a register and its branches to the slice, so ``--only coverage,mutants -j 4`` ran at
both levels too. Both passed, with the survivors that ``tb/README.rst`` already lists:

========== ================= ================= ==================== ========================
Level      Lines             Branches          Mutants, all         Mutants, control
========== ================= ================= ==================== ========================
gmtt_slice 99.8%             99.8%             100%                 95% (survivor 95)
gmtt_top   99.9%             99.9%             93.3% (29, 30)       90% (94, 96)
========== ================= ================= ==================== ========================

Not run here: a whole sign-off of either level, and the ``levels`` check, which needs one.
