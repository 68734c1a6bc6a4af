Runs
====

Each row is a run of the flow that decided something. Slack is setup at SS with the 5% derates, the 10% SRAM
derate, 30 ps of setup uncertainty, scan flops and the RTL's clock gates in. Through placement it is on ideal
clocks and placement parasitics, hold is at SS, and overflow is the last global placement's. From the clock
tree on, clocks are propagated and hold is the worse of SS and FF. At global route the parasitics come from
the routes, and overflow is the tracks over the global router's adjusted capacity, which holds half of each
layer back. After detailed routing the parasitics are extracted, and DRC is the router's marker count.
Sign-off and flat timing rows give the worst setup and hold over every mode and corner that finished. Area is
standard cells, taps and SRAMs over the core (slice) or standard cells alone (top).

===========================  ============  =========  ==========  =========  ========  =====  ===============
Run                          Stage         WNS (ps)   TNS (ps)    Hold (ps)  Overflow  DRC    Area
===========================  ============  =========  ==========  =========  ========  =====  ===============
`first_synthesis`_           synthesis     --         --          --         --        --     57,738 cells (slice, M = 8)
`slice_place_1`_             placement     -88.5      -10954      +31.5      0.100     --     56.0%, 62,920 cells
`slice_place_2`_             placement     +61.3      0           +39.5      0.100     --     56.3%, 63,100 cells
`slice_place_3`_             placement     +31.4      0           +19.0      0.099     --     55.9%, 63,881 cells
`slice_cts_1`_               clock tree    +21.3      0           +10.3      --        --     56.7%, 65,693 cells
`slice_groute_1`_            global route  +15.5      0           +10.6      32209     --     57.1%, 67,220 cells
`top_place_1`_               placement     -610.4     -468510     +20.6      0.099     --     7,529 um2, 49,552 cells
`top_place_2`_               placement     -114.6     -784        +20.5      0.099     --     7,526 um2, 49,597 cells
`top_place_3`_               placement     -121.3     -1829       +20.5      0.099     --     7,405 um2, 48,923 cells
`top_place_4`_               placement     -95.2      -1921       +20.5      0.100     --     7,828 um2, 52,112 cells
`top_place_5`_               placement     +11.2      0           +20.4      0.099     --     7,850 um2, 52,139 cells
`slice_groute_2`_            global route  +11.2      0           +11.5      10630     --     54.3%, 67,914 cells
`slice_route_1`_             routed        +31.6      0           +11.7      --        0      54.3%, 67,914 cells
`top_route_1`_               routed        -99.0      -869        +14.1      --        0      8,793 um2, 64,238 cells
`signoff_slice_1`_           sign-off      -144.8     --          -0.5       --        0      54.3%, 67,914 cells
`signoff_top_1`_             sign-off      -1667.2    --          -382.8     --        --     8,793 um2, 64,238 cells
`flat_1`_                    flat timing   -1725.8    --          -393.3     --        --     whole hierarchy
`signoff_slice_2`_           sign-off      +37.7      --          +12.0      --        0      54.7%, 69,819 cells
`top_route_2`_               routed        +0.5       0           +10.1      --        0      8,788 um2, 63,091 cells
`signoff_top_2`_             sign-off      -1193.6    --          -20.1      --        0      8,788 um2, 63,091 cells
`flat_2`_                    flat timing   -545.7     --          -19.3      --        --     whole hierarchy
`top_route_3`_               routed        +0.2       0           +12.4      --        0      8,452 um2, 58,672 cells
`top_clock_1`_               clock trials  --         --          --         --        --     tree builder trials
`signoff_slice_3`_           sign-off      +37.7      --          +12.0      --        0      54.7%, 69,819 cells
`signoff_top_3`_             sign-off      --         --          +5.9       --        --     8,452 um2, 58,672 cells (stopped)
`top_route_4`_               routed        +1.5       0           +12.6      --        0      8,467 um2, 59,534 cells
`signoff_top_4`_             sign-off      -124.5     --          -22.4      --        0      8,467 um2, 59,534 cells
`flat_3`_                    flat timing   -193.6     --          -32.7      --        --     whole hierarchy
`top_route_5`_               routed        +12.1      0           +10.1      --        0      8,940 um2, 59,933 cells
`signoff_top_5`_             sign-off      +22.4      --          +4.3       --        0      8,777 um2, 59,933 cells
`flat_4`_                    flat timing   -27.8      --          -28.1      --        --     whole hierarchy
`idle_power_1`_              idle power    --         --          --         --        --     slice and top
`handoff_1`_                 hand-off      --         --          --         --        --     both levels' views
`gatesim_scan_1`_            gate-level    --         --          --         --        --     slice and top
`shift_top_1`_               scan pattern  --         --          --         --        --     top and 8 slices
`shift_power_1`_             shift power   --         --          --         --        --     slice and top
`top_ir_1`_                  routed, IR    +0.7       0           +13.5      --        0      8,530 um2, 60,191 cells
`top_clock_2`_               clock trials  --         --          --         --        --     two trunks, not kept
`top_route_6`_               routed        +0.8       0           +10.2      --        0      8,745 um2, 61,757 cells
`release_1`_                 sign-off      -4.6       --          +6.2       --        0      8,583 um2, 61,757 cells (top)
`top_route_7`_               routed        +10.5      0           +10.2      --        0      8,745 um2, 61,761 cells
`top_route_8`_               routed        +15.8      0           +12.6      30858     0      9,588 um2, 67,179 cells
`signoff_top_6`_             sign-off      +1.8       --          +10.1      --        0      9,426 um2, 67,179 cells
`idle_power_2`_              idle power    --         --          --         --        --     slice, register-group gates
`slice_route_2`_             routed        +31.4      0           +13.2      12749     0      54.1%, 67,282 cells
`signoff_slice_4`_           sign-off      +37.9      --          +13.0      --        0      54.1%, 67,282 cells
`route_reserve_1`_           global route  +17.5      0           +10.6      63        --     slice and top trials
`top_route_9`_               routed        +29.5      0           +10.1      20        0      8,536 um2, 57,901 cells
`signoff_top_7`_             sign-off      --         --          --         --        --     8,535 um2, 57,499 cells (stopped)
`signoff_slice_5`_           sign-off      +40.4      --          +9.8       --        0      53.8%, 65,655 cells
`signoff_top_8`_             sign-off      +30.7      --          -52.5      --        0      8,373 um2, 57,901 cells
`top_route_10`_              routed        +7.7       0           +13.3      24        0      8,805 um2, 59,422 cells
`idle_power_3`_              clock tree    -45.0      -2189       --         --        --     top trial, smaller clock buffers
`signoff_top_9`_             sign-off      +13.0      --          +11.4      --        0      8,643 um2, 59,422 cells
`rtl_repairs_1`_             RTL           --         --          --         --        --     slice and top RTL, five repairs
`slice_route_3`_             routed        +34.9      0           +12.7      35        0      55.8%, 70,155 cells
`top_route_11`_              routed        +17.3      0           +11.0      6         0      8,378 um2, 56,965 cells
`signoff_slice_6`_           sign-off      +44.4      --          +12.3      --        0      55.8%, 70,155 cells
`signoff_top_10`_            sign-off      +14.1      --          +12.5      --        0      8,215 um2, 56,965 cells
`signoff_slice_7`_           sign-off      +44.4      --          +12.3      --        0      55.8%, 70,155 cells
`signoff_top_11`_            sign-off      +14.1      --          +12.5      --        0      8,215 um2, 56,965 cells
`shift_power_2`_             shift power   --         --          --         --        --     slice and top
===========================  ============  =========  ==========  =========  ========  =====  ===============

.. _first_synthesis: first_synthesis.rst
.. _slice_place_1: slice_place_1.rst
.. _slice_place_2: slice_place_2.rst
.. _slice_place_3: slice_place_3.rst
.. _slice_cts_1: slice_cts_1.rst
.. _slice_groute_1: slice_groute_1.rst
.. _top_place_1: top_place_1.rst
.. _top_place_2: top_place_2.rst
.. _top_place_3: top_place_3.rst
.. _top_place_4: top_place_4.rst
.. _top_place_5: top_place_5.rst
.. _slice_groute_2: slice_groute_2.rst
.. _slice_route_1: slice_route_1.rst
.. _top_route_1: top_route_1.rst
.. _signoff_slice_1: signoff_slice_1.rst
.. _signoff_top_1: signoff_top_1.rst
.. _flat_1: flat_1.rst
.. _signoff_slice_2: signoff_slice_2.rst
.. _top_route_2: top_route_2.rst
.. _signoff_top_2: signoff_top_2.rst
.. _flat_2: flat_2.rst
.. _top_route_3: top_route_3.rst
.. _top_clock_1: top_clock_1.rst
.. _signoff_slice_3: signoff_slice_3.rst
.. _signoff_top_3: signoff_top_3.rst
.. _top_route_4: top_route_4.rst
.. _signoff_top_4: signoff_top_4.rst
.. _flat_3: flat_3.rst
.. _top_route_5: top_route_5.rst
.. _signoff_top_5: signoff_top_5.rst
.. _flat_4: flat_4.rst
.. _idle_power_1: idle_power_1.rst
.. _handoff_1: handoff_1.rst
.. _gatesim_scan_1: gatesim_scan_1.rst
.. _shift_top_1: shift_top_1.rst
.. _shift_power_1: shift_power_1.rst
.. _top_ir_1: top_ir_1.rst
.. _top_clock_2: top_clock_2.rst
.. _top_route_6: top_route_6.rst
.. _release_1: release_1.rst
.. _top_route_7: top_route_7.rst
.. _top_route_8: top_route_8.rst
.. _signoff_top_6: signoff_top_6.rst
.. _idle_power_2: idle_power_2.rst
.. _slice_route_2: slice_route_2.rst
.. _signoff_slice_4: signoff_slice_4.rst
.. _route_reserve_1: route_reserve_1.rst
.. _top_route_9: top_route_9.rst
.. _signoff_top_7: signoff_top_7.rst
.. _signoff_slice_5: signoff_slice_5.rst
.. _signoff_top_8: signoff_top_8.rst
.. _top_route_10: top_route_10.rst
.. _idle_power_3: idle_power_3.rst
.. _signoff_top_9: signoff_top_9.rst
.. _rtl_repairs_1: rtl_repairs_1.rst
.. _slice_route_3: slice_route_3.rst
.. _top_route_11: top_route_11.rst
.. _signoff_slice_6: signoff_slice_6.rst
.. _signoff_top_10: signoff_top_10.rst
.. _signoff_slice_7: signoff_slice_7.rst
.. _signoff_top_11: signoff_top_11.rst
.. _shift_power_2: shift_power_2.rst
