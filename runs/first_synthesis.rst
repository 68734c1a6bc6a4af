First synthesis: cell counts and the tracker depth
==================================================

The first synthesis of each level at full size set the miss tracker depth. Both
levels were synthesized at the slow corner (SS) with RVT, LVT and SLVT cells, the
1.0 GHz clock and every register kept under its own name (``tools/synth.tcl``).

=====================================  ===========  ===========  ===========
Netlist                                Cells        Registers    Plan
=====================================  ===========  ===========  ===========
Slice, M = 16, first RTL               58,811       12,858       26,000
Slice, M = 16, divide re-timed         63,656       13,143       26,000
Slice, M = 8, divide re-timed          57,738       about 12,600 26,000
Top own cells, first RTL               31,711       9,195        17,000
=====================================  ===========  ===========  ===========

Each tracker entry costs about 740 cells. The depth in the accepted range of 8 to
24 that comes nearest the planned 26,000 cells is therefore 8, so
``gmtt_pkg::MISS_DEPTH`` is 8 and hits pass up to eight misses.

The slice is more than twice the estimate at every depth. Most of its cells are
registers and their hold multiplexers: eleven pipeline stages of about 220 bits,
the return queue (16 places of 112 bits, one for every request that the pipeline
can hold), the tracker, the input and egress queues, and the 40 by 40 bit divide
with its four quotient-times-length products (about 14,000 cells with its
carry-save stages). ASAP7 has no flop with an enable, so every register that
holds its value costs a flop, an inverter and an AO32 hold multiplexer. The top is 1.9 times its
estimate, mostly in the crossbar's queues and response buffers and in the fetch
engine's sixteen walk slots. No function was cut or padded to reach a size. Both
counts stay below 1.5 times the specification's cell limits (78,000 for a slice,
51,000 for the top), which the sign-off's size check applies.

The larger slice also sets its outline. At 54% utilization it is 241.9 by
121.0 um (see ``slice_place_2``), against the plan's 190 by 95 um.
