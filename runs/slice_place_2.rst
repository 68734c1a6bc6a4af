Slice placement 2: setup repair at placement
============================================

With ``repair_timing -setup`` after the first legalization, the same netlist met setup with 61.3 ps to
spare. Repair resized 23,700 cells, most of them by threshold flavor, and rebuilt 1,688 cones of logic.
SLVT fell from 12.5% to 11.4% of the cells, well under the specification's 28%.

Because repair rebuilds logic, the placed netlist was proved against the RTL with the scan outputs removed
and scan_en held at 0 (``make equiv-slice``). The proof passed in about eight minutes, with the six SRAMs
compared at their pins. The check was also run on a copy of the placed netlist with one AND2 turned into an
OR2, where it failed. The verdicts are in ``tools/logs/gmtt_slice_equiv.txt``.

Not checked here: hold, which needs the clock tree, and the shift and capture modes, which the early
sign-off run covers only for constraints.
