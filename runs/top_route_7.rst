Top route 7: setup and slew aimed above the limits in the routed repair, tried and not kept
=============================================================================================

A trial of the top's final stage, on a copy of the build folder of `release_1 <release_1.rst>`_ (commit
ef962a0), with two changes that were not committed:

* ``flow/gmtt_top/final.tcl`` set a setup aim of 10 ps and a slew aim of 10% for the repair on extracted
  wires, and the repair hook (``tools/hooks/route_repair.tcl``) passed both on to the repair.
* Nothing else changed. The slice's stages were held as built (``-o`` on its final files), and ``make
  final-top THREADS=4`` redid the top's detailed route, repair, fill and GDS.

The aims answer the two misses of release_1's top sign-off: setup -4.6 ps at SS on seven host read inputs,
where the flow had read +0.8 ps, and a slew of 328.4 ps against 320 ps at ``rebuffer1126/A``.

``signoff run signoff/gmtt_top.toml --only slack,electrical -j 2`` on the trial layout, stopped after every
timing session had written its reports, read these from ``timing/MODE/CORNER/setup.rpt``, ``hold.rpt`` and
``max_slew.rpt`` (the run wrote no verdict):

================================== ================ ================
Figure                             release_1        Trial
================================== ================ ================
Flow's final setup WNS, SS         +0.8 ps          +10.5 ps
Sign-off setup WNS, func SS        -4.6 ps          +0.1 ps
Sign-off setup WNS, shift SS       +191.7 ps        +191.7 ps
Sign-off hold WNS, every mode      +6.2 ps          +6.2 ps
Worst slew at SS                   328.4 ps         328.4 ps
Cells                              61,757           61,761
================================== ================ ================

The setup aim closed the miss, with 0.1 ps to spare, so the flow and the sign-off still differ by about
10 ps on these paths. The slew aim did nothing for the miss: the repair reported three drivers, input ports among them
(``te1_req_length[4]``), that it could not bring within the limit less its margin, and left them.
The net of ``te2_req_offset[44]`` runs 133 um from its pin on the north edge, over the upper row of slices,
to the spine, where its first cell can stand; a buffer can go nowhere nearer the pin than the spine. The
cause is the pin side of the requester ports over a row of hard blocks, and its fix is in the pin plan (pins
over the channels between slices, or a higher layer for the wire), not in the repair.

The trial was not kept: a layout with a known slew miss would have replaced the released one, and no whole
sign-off of it could run in time.
