Shift power 1: power, static IR drop and charge a quarter period in shift
=========================================================================

The specification holds the static IR drop to its limits again in shift with every chain toggling, and the
phase stagger exists so that the supply never sees every flop switch at once. Neither had a figure. This run
takes both from the sign-off's own power and IR checks in shift mode, on the layouts of
`signoff_slice_3 <signoff_slice_3.rst>`_ and `signoff_top_5 <signoff_top_5.rst>`_ (the same DEF and GDS by
SHA-256). The figures will be taken again on the final layouts.

Activity
--------

The bench's scan run shifts its chains for a few rounds at a time with ``scan_in`` at 0, which toggles
little, so the bench got a case of its own, ``+test=shift_power`` (commit 9534a47). It is not one of the
twelve runs. After the usual start-up it enters test mode and changes every chain's ``scan_in`` 1 ns after
its phase rises in every round of ``scan_phase_out``. After 7,600 rounds the longest chain is full of
alternating bits, and the case marks the next 400 rounds as its window::

    FIGURE shift_start_ns 38857.1
    FIGURE shift_end_ns 40857.1

``signoff/gmtt_slice_shift.toml`` and ``signoff/gmtt_top_shift.toml`` include each level's configuration and
set the power's mode to shift, the workload to these plusargs and the window to these figures. The top
counts each slice with the slice's own shift power, 58.07 mW. They ran as ``make shift-power-slice`` and
``make shift-power-top``, that is ``signoff run signoff/gmtt_slice_shift.toml --only power,ir`` and the same
for the top. At the slice level the bench runs with the slice's netlist in the top's RTL, so slice 0's
chains shift, and at the top it runs with the top's netlist and the slices' RTL.

Results
-------

::

    PASS  power        3 of 3 items passed, 1676 s
            note: activity is counted from 38857.1 to 40857.1 ns of the run's 41688.3
    PASS  ir           2 of 2 items passed, 1867 s
    figures: power_mw=58.068
    PASS  power        5 of 5 items passed, 392 s
    FAIL  ir           0 of 2 items passed, 1268 s
            fail drop/VDD: 2.1511 % (at most 1.8), 15.1 mV at u_slice7 (885.24, 65.7)
            fail drop/VSS: 2.7896 % (at most 1.8), 19.5 mV at u_slice5 (378.84, 66.084)
    figures: power_mw=487.78

=============================== ================ ================ ================
Figure                          Slice, shift     Top, shift       Top, workload
=============================== ================ ================ ================
Power (mW)                      58.07            487.78           567.1
Standard cells (mW)             22.07            23.22 own        20.72 own
SRAMs at full access (mW)       40.11            in the slices    in the slices
Static IR, VDD (limit)          0.297% (0.6%)    2.151% (1.8%)    2.530% (1.8%)
Static IR, VSS (limit)          0.304% (0.6%)    2.790% (1.8%)    3.275% (1.8%)
=============================== ================ ================ ================

The workload column is signoff_top_5's. Summed over the levels the shift drop is 2.45% on VDD and 3.09% on
VSS at the shift power, and 3.06% and 3.87% at 1.25 times it, so the block misses 3% in shift as it does at
the workload, and for the same reason: the top's M8 and M9 meshes (signoff/pending, row ``gmtt_top:ir``).
The slice passes its 0.6% in shift, with the worst spot at the descriptor SRAM as in the workload. The
``ir_sum`` script accepts only the workload run, so these sums were formed by hand.

Charge a quarter period
-----------------------

``make shift-charge`` (commit 0873519) reads ``power/instances.tsv`` of both runs. It places every cell in
the phase group whose edge switches it: clock buffers and gates by the stop gate that feeds them, flops by
their clock, and logic by the groups of the flops and ``scan_in`` bits that feed it, shared where several
do. A slice is in group s mod 4 as a whole, because its inputs come from registers on its own branch.
Clock cells switch on both edges, so half of their energy counts at the rising edge and half at the
falling edge 2.5 ns later. The energy per period of a group, divided by the 0.7 V of the TT corner at which
the sign-off takes power, is the charge that the group draws in its quarter::

    cells:
      group  rising edge pC  falling edge pC  quarter pC
          0          422.00            14.74      434.30
          1          314.70            11.04      327.14
          2          316.22            11.11      332.15
          3          321.04            11.24      333.28
      peak quarter 434.30 pC staggered, 1375.16 pC with every chain on one edge; 1426.88 pC a period

================================= =============== =====================
Charge (pC)                       Standard cells  With SRAMs at full
                                                  access
================================= =============== =====================
Group 0 at its edge               422.0           995.0
Group 1 at its edge               314.7           887.7
Group 2 at its edge               316.2           889.2
Group 3 at its edge               321.0           894.0
Peak quarter, staggered           434.3           1,007.3
Peak quarter, every chain at once 1,375.2         3,667.1
A whole period                    1,426.9         3,718.8
================================= =============== =====================

Group 0 is the largest because it also holds the top's own logic (chain 0, 7,417 flops). With the stagger
the worst quarter draws 434 pC in 1.25 ns, about 0.35 A, against 1,375 pC (1.1 A) when every chain is
clocked on one edge, less than a third. The placement of 97.1% of the top's cell energy and all of the
slice's follows from the netlist. The other 2.9% (the divider, the core and ring clocks' roots, which run
in this bench, and a few buffers) is spread evenly over the quarters.

Not checked
-----------

The activity has no cell delays, so glitches are left out, and a group's switching is taken to end within
its quarter, which the 1.25 ns spacing and the settling of a shift edge allow but this run does not show.
The SRAMs count at the specification's full-access estimate whatever the shift does to their enables, and
their models are typical only. The power and IR are at TT, the sign-off's power corner, and not at SS.
