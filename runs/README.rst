Runs
====

Each row is a run of the flow that decided something. Slack is setup at SS with the 5% derates, the 10% SRAM
derate, 30 ps of setup uncertainty, scan flops and the RTL's clock gates in. Through placement it is on ideal
clocks and placement parasitics, hold is at SS, and overflow is the last global placement's. From the clock
tree on, clocks are propagated and hold is the worse of SS and FF. At global route the parasitics come from
the routes, and overflow is the tracks over the global router's adjusted capacity. No run has been routed in
detail yet, so there is no DRC count. Area is standard cells, taps and SRAMs over the core (slice) or
standard cells alone (top).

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
