Slice placement 1: first placement of the full slice
====================================================

The first synthesis of the full slice RTL gave 56,319 cells, 12,009 of them registers, and 13,766 um2
with the six SRAMs. Synthesis estimated the 1 GHz clock as just met. The floorplan script sized the core
from that area, the growth of the scan swap and the SRAMs to 233.7 x 116.9 um at 54.0%, which is larger
than the 190 x 95 um of the plan because the slice has twice the cells that the plan estimated.

After timing-driven global placement, port buffers and design repair, setup missed by 88.5 ps::

     slack  depth  startpoint                               endpoint
     -88.5     24  u_desc.stage6[67]$_SDFFE_PP0P_/QN        u_divide.stage7_product_low_low[19]$_DFFE_PP_/D
     -87.4     24  u_divide.out_entry[0]$_DFFE_PP_/QN       u_split.out_iova[46]$_DFFE_PP_/D
     -82.0     17  u_desc.stage6_entry[176]$_DFFE_PP_/QN    u_divide.stage7_product_high_low[1]$_DFFE_PP_/D
     -78.7     21  u_divide.stage8_quotient[9]$_DFFE_PP_/QN u_divide.stage9_repeat[145]$_DFFE_PP_/D

All failing paths are in three arithmetic stages: the first partial products of the offset times the
reciprocal (edge 7), the quotient times the entry lengths (edge 9), and the piece address in the splitter
(edge 11). Each has 17 to 28 levels of logic.

The placement stage then got a setup repair after legalization (``repair_timing -setup``), followed by a
second legalization. The next run shows the result.

========================  ===========  ===========
Figure                    Before       After
========================  ===========  ===========
WNS                       -88.5 ps     +61.3 ps
TNS                       -10,954 ps   0
Cells                     62,920       63,100
Utilization               56.0%        56.3%
========================  ===========  ===========
