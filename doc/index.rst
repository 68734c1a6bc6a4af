Gainsboro-MTT
=============

Gainsboro-MTT is the memory translation and protection unit of a dual-port
400GbE RDMA adapter. It checks the memory keys of four transport engines and
translates their virtual offsets into 64-bit physical addresses, four
translations a cycle at 1.0 GHz in ASAP7.

The specification describes the design, its floorplan and its clocking. The
interface specification gives everything that is seen at the ports and
registers, and the integration notes cover hand-off to the chip. The release
notes give the sign-off verdicts, what was checked and every open item. The
design review table lists the faults found in the design before it was built
and the test or run that covers each fix. The protocol models describe the
Murphi models of the invalidation and replay rules.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   release
   design_review
   models
