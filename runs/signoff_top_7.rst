Sign-off top 7: the register-group gates, stopped on a port without a buffer
============================================================================

``signoff run signoff/gmtt_top.toml -j 12 --record`` at commit 3773122, on the layout of `top_route_9
<top_route_9.rst>`_ (DEF SHA-256 4dbd2053...). Two earlier starts of this run were lost to the machine's
memory: beside a slice sign-off and two power runs, the kernel killed the ``rtl`` check's reader and then
the sign-off's own process. Those starts also found that the crossing entry of the exit from test mode named
an instance rather than registers, which commit 3773122 mends (``crossings`` then passed 15 of 15). This
third start ran alone and was stopped after 31 minutes, once ``electrical`` had failed, because the fix
needed a new layout.

What it showed
--------------

::

    PASS  lock, size, structure, placement, design, equiv, crossings, coverage, bench, grid, gatesim,
          macros, power, mutants, rtl, parasitics, slack (96 of 96), corners, ir (2 of 2)
    FAIL  electrical   24 of 25 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: cmd_valid

Not run before the stop: ``sdc``, ``clocks``, ``constrained``, ``exceptions``, ``routing``, ``drc``, ``lvs``,
``levels``, ``goals`` and ``record``.

``cmd_valid`` drove the AND gate of the command register's new clock gate directly, from the placed netlist
on. The flow kept from later repair only the buffers that carry the names of the port buffering, while 541 of
the 1,541 buffers on port nets carry names that the design repair gave them, and the setup repair before
the clock tree then took the buffer of ``cmd_valid`` out. Commit 5679110 keeps every
buffer on a port's net. The rebuilt layout has ``cmd_valid`` behind ``rebuffer808`` and is signed off in
`signoff_top_8 <signoff_top_8.rst>`_.

The gate-level runs passed 24 of 24 at the top with the gated test sides and the closed handshakes, the
crossing check found the exit's stages where the entry names them, and the mutants came to 27 of 30 and 18
of 20 (survivors 21, 29, 30, 94 and 108, argued in tb/README.rst). The top's own cells drew 11.64 mW at full
load at TT, against 21.54 mW before the register-group gates.
