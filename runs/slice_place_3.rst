Slice placement 3: current RTL
==============================

The current RTL synthesizes to 58,018 cells with 11,823 registers. The floorplan script sized the core to
235.0 x 117.5 um (die 237.2 x 119.6 um) at 54.0% for the netlist (8,284 um2), the growth of the scan swap
(862 um2) and the SRAMs (5,770 um2). The three pin channels in front of the SRAMs came out 36.7 um wide.

After placement, scan stitching and repair::

    figure 3_place_setup_wns_ps         31.4
    figure 3_place_setup_tns_ps         0.0
    figure 3_place_hold_wns_ps          19.0
    figure 3_place_cells                63881
    figure 3_place_scan_flops           11823
    figure 3_place_slvt_pct             7.3
    figure 3_place_utilization_pct      55.9

The chains hold 2,955, 2,956, 2,956 and 2,956 flops, all behind the slice's clock port, and the scan enable
reaches its 11,823 flops through 856 buffered nets of at most 24 loads. The worst paths are still in the
divider::

     slack  depth  startpoint                                 endpoint
      31.4     17  u_desc.stage6_entry[12]$_DFFE_PP_/QN       u_divide.stage7_product_sum[40]$_DFFE_PP_/D
      43.1     13  u_divide.stage8_quotient[10]$_DFFE_PP_/QN  u_divide.stage9_repeat_sum[144]$_DFFE_PP_/D

The first floorplan check on a layout of this RTL failed::

    FAIL slice: chain scan_in[1] to scan_out[1]: 1712 flops in clock group ['clk']
    FAIL slice: chains hold all 11823 scan flops (4092 left out)

Setup repair had driven some scan inputs through a CKINVDC inverter that shares a functional net, which the
check did not follow. The chains were whole, and the check now follows CKINVDC cells like other inverters.
Note that repair may move scan links onto functional nets, so the shift simulation must run on the final
netlist.

The floorplan check, the early sign-off run (constraints and taps in all four modes) and the equivalence
check pass on this layout.
