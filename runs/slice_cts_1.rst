Slice clock tree 1: SRAMs on their own leaf buffers
===================================================

The tree is built on the placement of `slice_place_3 <slice_place_3.rst>`_ by ``make cts-slice``
(``flow/gmtt_slice/cts.tcl``). The root gate ``u_clock_gate.u_cell`` is moved into the row beside the
``clk`` port, and the six SRAM clock pins are taken off the gated net before the tree is built. The tree is
made of BUFx12f_ASAP7_75t_SL cells with a 25 ps skew bound and a 60 ps sink slew aim, and clock wires are
priced as M5. The SDC is then read again with ``::clock_tree_built`` set, so the port budgets count from the
mean arrival, and setup and hold are repaired with the SS and FF views loaded together. Hold is repaired
to 10 ps at every endpoint. The 50 ps that the fakeram inputs need is their view's own hold time, which
the check already holds, and no SRAM input needed a hold buffer.

The router built 315 clock buffers, 261 of them at the leaves, with 16.4 mm of clock wire. Its own
estimate gave latencies of 217.1 to 222.0 ps with 4.9 ps of skew and 37.6 ps of slew at the registers. The
ungated branch (1,714 registers on ``clk``) is balanced against the gated one (10,109 registers) by ten
levels of buffers. The router's lines are in ``tools/logs/gmtt_slice_cts.txt``.

SRAM clock pins
---------------

In the first run each SRAM clock pin was hung on the gated leaf net whose driver was nearest. That driver
stood 32 to 49 um away, because the clock pin is at the top corner of the SRAM's pin edge. Each SRAM was
then clocked late with a slow edge, which fails the 60 ps clock slew limit at sign-off. The worst was
``u_xlate.g_way[2].u_sram.u_macro``, with its clock at 275.4 ps and 101.5 ps of slew at SS.

Each SRAM now gets a BUFx12f of its own, 3 um outside its pin edge beside the clock pin, driven from the
parent net of the nearest register leaves. The SRAMs' mean arrivals at SS are then 224 to 227 ps, at the
late end of the registers' 210 to 225 ps, with 25 ps of slew at their pins.

====================================== ============== ==============
Figure                                 Leaf net       Own buffer
====================================== ============== ==============
Latest SRAM clock arrival, SS (ps)     275.4          245.0
Slew at that SRAM pin, SS (ps)         101.5          25.5
Setup WNS, SS (ps)                     +29.4          +21.3
Hold WNS, FF (ps)                      +10.0          +10.3
Hold buffers                           1,940          1,491
Cells                                  66,053         65,693
Utilization                            56.8%          56.7%
====================================== ============== ==============

Results
-------

========================== ========== ==========
Figure                     SS         FF
========================== ========== ==========
Setup WNS, tree only (ps)  +13.9      +296.7
Hold WNS, tree only (ps)   -28.3      -24.5
Hold TNS, tree only (ps)   -33.3      -1443.9
Setup WNS (ps)             +21.3      +296.7
Setup TNS (ps)             0          0
Hold WNS (ps)              +25.9      +10.3
Hold TNS (ps)              0          0
========================== ========== ==========

The stage ends with::

    figure 4_cts_insertion_SS_ps        245.0
    figure 4_cts_earliest_SS_ps         192.1
    figure 4_cts_mean_insertion_SS_ps   214.2
    figure 4_cts_skew_SS_ps             41.0
    figure 4_cts_hold_cells             1491

At SS with derates, clock arrivals at the registers and SRAMs run from 192.1 ps (early) to 245.0 ps
(late), with a mean of 214.2 ps. The insertion is therefore 10 ps inside the 255 ps planned for the slice.
The skew between registers joined by a path is 41.0 ps at SS with derates and the common path credited
(``u_miss.buffer_data[309]`` on the ungated branch at 198.8 ps against ``u_divide.stage9_length[16]`` at
243.9 ps). The tree's own skew is 4.9 ps, and the rest is the 5% derates on the 220 ps that the two
branches do not share. ``report_clock_skew`` itself shows 238 ps, which is the root gate's enable check,
because that gate is clocked ahead of the tree by design. The skew figure is therefore taken with that
check left out.

Repair added 1,491 hold buffers (BUFx2 and BUFx4). Of these, 1,140 lead only to scan inputs, on links
between flops of different leaves, and 127 only to functional D pins. Setup repair resized only two cells.
The worst setup path is still the divider's ``u_desc.stage6_entry[12]`` to
``u_divide.stage7_product_sum[40]`` at +21.3 ps. The layout has 65,693 cells at 56.7% utilization with
7.6% SLVT, and the floorplan check and the early sign-off run pass on ``4_cts.def``.

The routed netlist of the next stage (``5_groute.v``), which holds every change made here, was proved
equal to the RTL with scan_en held at 0 and the SRAMs compared at their pins.

Not checked: the port registers' spread against the mean, which only a whole sign-off run judges. Clock
slew at TT is in `slice_groute_1 <slice_groute_1.rst>`_.
