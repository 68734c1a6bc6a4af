Top placement 4: static branch selects
======================================

The RTL replaced the branch, core and ring clock muxes by static gate pairs on test_mode. The scan groups
and the kept clock cells of the top flow were renamed to match (``u_test.u_core_*``, ``u_test.*_join``, ``u_test.*function_gate``). The first
placement after the change had left 6,457 flops out of the chains, because their clock roots no longer
matched the old names, and the floorplan check failed on it::

    FAIL top: chains hold all 10297 scan flops (6457 left out)

With the new names every chain is whole (7,417, 960, 960 and 960 flops, one phase group each), no endpoint
is unconstrained or unclocked, and the top's stage now fails on any such endpoint, as the slice's does.

The top holds 37,450 cells from synthesis and places with a WNS of -95.2 ps and a TNS of -1.9 ns. All
failing paths start at the command port::

     slack  depth  startpoint  endpoint
     -95.2     13  cmd_valid   u_inval.command_tag[1]$_SDFFE_PP0P_/D
     -94.9     13  cmd_valid   u_inval.opcode[2]$_SDFFE_PP0P_/D

cmd_valid and cmd_data pass 13 levels of decode before their first register, against 450 ps after the
specification's 550 ps input budget. A port register in front of the decode would remove them.

The early sign-off run on this layout passes its constraint, exception and tap checks in all four modes,
with the shift-mode exception on the D pins noted as needing the project's proof (see the constraints).
