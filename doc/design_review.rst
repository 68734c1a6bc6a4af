Design review
=============

Each row names the test or run that covers the fix, and the table is kept up
to date as tests land. Rows DR-1 to DR-13 come from the review of the first
design and rows R2-1 to R2-6 from the review of the revised design. Bench run
names refer to the runs of the top-level testbench, and ``make model`` runs
the Murphi models.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A direct key at IOVA 0x4000_0F00 with length 0x200 was translated
       once, so its last 0x100 bytes went to the frame after the mapped one.
     - high
     - The splitter cuts at every 4 KiB IOVA boundary as well as at entry
       ends, up to four pieces a pass, and an uncovered request ends with
       PARTIAL.
     - strided, random
   * - DR-2
     - A strided request whose second piece missed replayed whole, so the
       engine got seven responses and two with ``last``. With all pieces in
       one set under other traffic, fills evicted its own lines and it never
       finished.
     - high
     - The request resumes after the bytes already answered and drops later
       pieces, pieces are answered in byte order, and a replay carries its
       filled line.
     - strided, misses
   * - DR-3
     - A tracker entry reserved at admission was held from edge 2 to edge 14,
       so 13 entries were busy at one request a cycle and M = 8 capped a
       slice at 0.62 a cycle.
     - high
     - An entry is taken only at a miss. A miss that finds the tracker full
       goes back to the ingress.
     - workload, misses
   * - DR-4
     - Four 1,024-byte entries, offset 3,584 and length 1,024 put piece 1
       2,560 bytes off, because it reused the first piece's entry offset.
     - high
     - Piece k uses entry (j + k) mod n, one more repetition for each wrap,
       and the offset within the entry only on the first piece.
     - strided
   * - DR-5
     - A page table entry that was not present left the translation invalid,
       and the request walked again without end. An invalidation waiting on
       it never completed.
     - high
     - Every fill carries a status. A fault fill installs nothing and is
       answered as a fault for every waiting request.
     - faults
   * - DR-6
     - A miss on key K was marked stale by an invalidation of K, a second
       request waited on it, and every refetch was discarded, so neither the
       request nor the completion ever finished.
     - high
     - The stale mark is on the outstanding fetch. One fill is discarded and
       its waiters fetch again.
     - ``make model``, inval
   * - DR-7
     - Accesses at +0x0000 and +0x5000 of one 2 MiB page filled sets 0x00 and
       0x05, and the invalidation reached only set 0x00.
     - high
     - Page commands carry the size. For 2 MiB, IOVA[20:12] is masked in the
       pending compare and stale marking, and all 256 sets are swept.
     - inval
   * - DR-8
     - After a core reset the first request hit its old context, about one
       word in 32 looked valid at power-up, and a host read from before the
       reset could complete a walk after it.
     - high
     - Each slice clears its SRAMs after every core reset and MBIST with its
       credits at zero. The host read port resets with the core. Nothing is
       sent on the ring until four ring cycles after its reset.
     - reset
   * - DR-9
     - A delay-line stagger was a quarter period only at SS. The buffer delay
       of 78, 54 and 41 ps at SS, TT and FF turned 1.25 ns steps into 0.87 ns
       and 0.65 ns.
     - medium
     - A 400 MHz ``scan_clk`` is divided on both edges into four phases 1.25
       ns apart at every corner, with a glitch-free mux on phases 1 to 3.
     - shift simulation
   * - DR-10
     - The clock budgets left out the derates. 330 + 230 ps of insertion
       became 588 ps, and the skew grew by about 38 ps.
     - medium
     - 300 ps top and 255 ps slice with about 30 ps of derate. Skew balanced
       to 25 + 25 ps with about 45 ps of derate. Boundary registers on the
       slice's branch.
     - hierarchy clock script
   * - DR-11
     - A data buffer for each of 64 host read tags needed 32,768 flops
       against a top of 17,000 cells.
     - medium
     - ``host_rd_rsp_ready`` added, 16 reads outstanding with their walk
       state only, and fills streamed against two fill credits a slice.
     - first synthesis cell count
   * - DR-12
     - Room in the egress queue for every response in flight needed about 25
       entries a slice.
     - medium
     - An 8-entry egress queue raises the registered stall when fewer than
       two entries are free.
     - strided
   * - DR-13
     - About 1,900 wires cross the spine's centre and nearly fill M4 and M6
       of an 80 um spine.
     - low
     - The spine starts at 80 um with part of the wires on M2, and its height
       is set from the congestion map.
     - top global route
   * - R2-1
     - The phase clocks kept running while the capture muxes switched, so
       the capture patterns were destroyed.
     - high
     - The test control stops all four phases before the internal scan
       enable changes, switches the muxes, gives one aligned capture pulse
       and restarts the phases on return to shift, within 8 ``scan_clk``
       cycles.
     - shift simulation
   * - R2-2
     - A replay that resumed at piece k skipped and repeated bytes after its
       descriptor had changed, because the piece boundaries had moved.
     - high
     - The tracker stores the bytes already answered. The replay splits again
       from offset + answered with the remaining length, and the piece count
       only limits the pass to four pieces.
     - strided, inval
   * - R2-3
     - A miss that found the tracker full had nowhere to go while the ingress
       was held.
     - high
     - A return queue keeps a place for every request admitted to the
       pipeline. Fills, replays and invalidation steps take the ingress
       before it.
     - misses
   * - R2-4
     - A pattern size other than the sum of the entry lengths could map an
       offset outside its entry, and a size of 0 had no reciprocal.
     - high
     - The fetch engine answers such a descriptor, and one with a used entry
       of length 0, with a DESC_INVALID fault fill.
     - faults
   * - R2-5
     - The top's lane registers run on their slice's phase in shift, but the
       top's chains assumed phase 0.
     - medium
     - Lane and response registers follow their slice's phase, and top chain
       c holds only flops of phase c.
     - shift simulation
   * - R2-6
     - The tester could not tell which ``scan_clk`` edge shifts the chains.
     - medium
     - The output ``scan_phase_out`` carries phase 0, and the scan ports of
       each phase group are specified against it.
     - shift simulation
