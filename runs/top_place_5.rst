Top placement 5: current RTL
============================

The current top RTL synthesizes to 37,561 cells with 10,333 registers, and places with setup met at SS::

    figure 3_place_setup_wns_ps         11.2
    figure 3_place_setup_tns_ps         0.0
    figure 3_place_hold_wns_ps          20.4
    figure 3_place_cells                52139
    figure 3_place_slvt_pct             8.4
    figure unconstrained_or_unclocked   0

The command port paths of the previous run are gone. The worst paths are now the copies of the fill
broadcast into the east slices and the ring's counters::

     slack  depth  startpoint                          endpoint
      11.2     13  copy_fill_slice[4]$_SDFF_PP0_/QN    u_slice7/fill_slice[1]
      22.9     26  u_ring.fetches[0]$_SDFF_PP0_/QN     u_ring.fetches[31]$_SDFF_PP0_/D

The floorplan check passes. This layout was not run through the early sign-off check; the previous one,
with the same constraints and clock structure, passed it.
