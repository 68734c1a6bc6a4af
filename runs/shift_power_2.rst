Shift power 2: the IR sum in shift on the layouts of slice_route_3 and top_route_11
===================================================================================

The top's shift configuration counted each slice at 58.14 mW, the slice's shift power on the layout of
route_reserve_1, so no sum could be formed for the new layouts. The slice's own shift run on the layout of
`slice_route_3 <slice_route_3.rst>`_ gives 59.143 mW, and ``signoff/gmtt_top_shift.toml`` now counts each slice
at 59.14 mW (commit 39ad870). ``make shift-power-top`` then ran alone on the machine at eight threads, on the
layout of `top_route_11 <top_route_11.rst>`_, in 33 minutes::

    PASS  ir           2 of 2 items passed, 1851 s
    figures: power_mw=495.4
    SIGNOFF PARTIAL gmtt_top_shift (not signed off): 2 passed

``make ir-sum-shift`` sums both levels at 1.25 times the shift power::

    level  rail      run %       mV  x1.25 %  x1.25 mV  sign-off  worst at
    slice  VDD      0.2967     2.08   0.3709       2.6  pass      u_desc.u_sram.u_macro (102.681, 98.16)
    top    VDD       1.047     7.33    1.309      9.16  pass      u_slice7 (885.24, 65.7)
    sum    VDD                          1.68      11.8  PASS against 3%
    slice  VSS      0.3043     2.13   0.3804      2.66  pass      u_desc.u_sram.u_macro (102.681, 97.776)
    top    VSS       1.427     9.99    1.783      12.5  pass      u_slice7 (885.24, 66.084)
    sum    VSS                         2.164      15.2  PASS against 3%

=============================  ====================================  ====================================
Figure                         Earlier layouts (release_1)           slice_route_3 and top_route_11
=============================  ====================================  ====================================
Top power in shift             487.1 mW                              495.4 mW
Top drop, VDD and VSS          1.03% and 1.40%                       1.05% and 1.43%
Summed at 1.25 times           1.66% and 2.13%                       1.68% and 2.16%
=============================  ====================================  ====================================

``make shift-charge`` on the same reports still gives 444.6 pC in the worst quarter with the phases
staggered, against 1,411.3 pC with every chain on one edge. The slice's shift run was not repeated in this
record, since its layout had not changed.
