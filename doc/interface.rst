Interface
=========

This document gives everything that is seen at the ports and registers of
``gmtt_top`` and ``gmtt_slice``. You can verify the block from it alone. A bit
range [h:l] includes both ends, and bit 0 is the least significant.


Top ports
---------

Each engine r = 0 to 3 has its own request and response port, shown once with
``<r>``. Every functional port has a register on the block side.

Requester ports, north side, ``core_clk``:

============================ ===== ====== ==============================================
Port                         Dir   Width  Meaning
============================ ===== ====== ==============================================
``te<r>_req_valid``          in    1      A request is offered
``te<r>_req_ready``          out   1      The port takes the request; from a register
``te<r>_req_key``            in    32     Memory key
``te<r>_req_offset``         in    48     Virtual offset within the key's region
``te<r>_req_length``         in    16     Bytes
``te<r>_req_op``             in    2      0 local read, 1 local write, 2 remote read,
                                          3 remote write
``te<r>_req_tag``            in    8      Returned with every response to the request
``te<r>_rsp_valid``          out   1      A response is presented; no ready
``te<r>_rsp_addr``           out   64     Physical address; bits [63:42] are zero
``te<r>_rsp_length``         out   16     Bytes of this piece
``te<r>_rsp_last``           out   1      Last response of the request
``te<r>_rsp_fault``          out   1      Status is a fault (2 or more)
``te<r>_rsp_status``         out   4      Status code
``te<r>_rsp_tag``            out   8      The request's tag
============================ ===== ====== ==============================================

Host read and command ports, west side, ``core_clk``:

============================ ===== ====== ==============================================
Port                         Dir   Width  Meaning
============================ ===== ====== ==============================================
``host_rd_req_valid``        out   1      A read of one 64-byte line is offered
``host_rd_req_ready``        in    1      The host takes the read
``host_rd_req_addr``         out   64     Byte address, 64-byte aligned
``host_rd_req_tag``          out   4      Read tag, 0 to 15, the lowest free
``host_rd_rsp_valid``        in    1      Read data is offered
``host_rd_rsp_ready``        out   1      The block takes the data
``host_rd_rsp_data``         in    512    Byte addr + i at bits [8i+7:8i]
``host_rd_rsp_tag``          in    4      Tag of the read
``host_rd_rsp_error``        in    1      The read failed; data is ignored
``cmd_valid``                in    1      A command is offered
``cmd_ready``                out   1      The sequencer takes the command; from a
                                          register
``cmd_data``                 in    64     Command
``cmd_cpl_valid``            out   1      One completion; no ready
``cmd_cpl_tag``              out   8      The command's tag
``cmd_cpl_status``           out   4      0 done, 1 illegal opcode
============================ ===== ====== ==============================================

Ring, test, clock and reset ports, south side:

============================ ===== ====== ==================== ===============================
Port                         Dir   Width  Clock                Meaning
============================ ===== ====== ==================== ===============================
``ring_clk``                 in    1      clock                100 MHz ring clock
``ring_rst_n``               in    1      asynchronous         Ring reset, low active
``ring_in_valid``            in    1      ``ring_clk``         A frame byte is offered
``ring_in_data``             in    8      ``ring_clk``         Frame byte
``ring_out_valid``           out   1      ``ring_clk``         A frame byte leaves
``ring_out_data``            out   8      ``ring_clk``         Frame byte
``scan_clk``                 in    1      clock                400 MHz shift reference
``scan_en``                  in    1      ``scan_clk``         Shift enable, sampled without a
                                                               synchronizer
``test_mode``                in    1      static               Test mode
``scan_in``                  in    36     phase of the chain   Chain inputs
``scan_out``                 out   36     phase of the chain   Chain outputs
``scan_phase_out``           out   1      clock                Phase 0 at the divider, 0 when
                                                               ``test_mode`` is 0
``mbist_en``                 in    1      ``core_clk``         Starts MBIST on its rising edge
``mbist_done``               out   1      ``core_clk``         MBIST finished
``mbist_fail``               out   1      ``core_clk``         Some memory failed
``core_clk``                 in    1      clock                1.0 GHz core clock, at the centre
``core_rst_n``               in    1      asynchronous         Core reset, low active, at the
                                                               centre
============================ ===== ====== ==================== ===============================

Chain c of slice s is on ``scan_in[4 + 4s + c]`` and ``scan_out[4 + 4s + c]``,
and chains 0 to 3 are the top's. The chain and its phase group are listed in
the specification, section Test.

``mbist_done`` and ``mbist_fail`` stay steady while ``mbist_en`` is high and
fall within 20 ``core_clk`` cycles after it falls. Every accepted request
must have been answered and every command completed when ``mbist_en`` rises. ``scan_en`` and ``test_mode`` are used as the
Integration notes, section Scan test, describe.


Requests and responses
----------------------

Every output of the block that comes with a valid (``te<r>_rsp_*``,
``host_rd_req_addr`` and ``_tag``, ``cmd_cpl_tag`` and ``_status``,
``ring_out_data``) keeps its value while that valid is low. It changes only
in a cycle that presents a new transfer. The rule holds while ``test_mode``
is 0, from the first cycle after a reset of the port's clock domain.

A request is accepted at the clock edge where ``te<r>_req_valid`` and
``te<r>_req_ready`` are both high. The engine must hold the request stable
while valid is high and ready is low. Ready comes from a register. It is high
when the engine's two-entry port queue will hold at most one request after
the edge, ``CONTROL.enable`` is 1 in the core domain and every slice is
ready. So it is low during a core reset and the SRAM clear after it, while
MBIST runs and the clear after it, and in test mode.

Responses have no ready, so the engine must accept a response in every cycle.
A request gets one response for every piece, in byte order, each with its own
address and length. The last has ``te<r>_rsp_last`` set. The block does not
check tags, so an engine that reuses a tag of an outstanding request cannot
tell the responses apart.

The request is cut into pieces at every 4 KiB IOVA boundary and, for a
strided key, at the end of every pattern entry. At most four pieces are
answered in one pass. If they do not cover the request, the fourth has
``last`` set and the status PARTIAL, and the engine sends the rest (offset
plus the bytes answered, length less the bytes answered) as a new request.
The address of a piece is the physical address of its first byte.

A fault response has ``last`` set, ``fault`` set, address 0 and length 0. It
ends the request. Pieces before it may already have been answered with
status OK.

Statuses
~~~~~~~~

==== ================ ======= ==================================================================
Code Name             Fault   Occurs when
==== ================ ======= ==================================================================
0    OK               no      The piece is translated
1    PARTIAL          no      Fourth piece of a pass that does not cover the request
2    KEY_INVALID      yes     The context in host memory has valid = 0
3    RIGHTS           yes     The context's rights bit for the operation is 0
4    BOUNDS           yes     Length 0, offset ≥ 2^40, or offset + length > region length
5    DESC_INVALID     yes     Strided key whose descriptor has pattern size 0, a pattern size
                              other than the sum of its used entries' lengths, or a used entry
                              of length 0
6    NOT_PRESENT      yes     A page table entry on the walk has present = 0
7    FRAME_RANGE      yes     A page table entry on the walk (table pointer or frame) has an
                              address bit above 41
8    HOST_ERROR       yes     ``host_rd_rsp_error`` on any read that the request's fetch made
==== ================ ======= ==================================================================

A request that fails several checks gets the first in this order: the
context read, key invalid, rights, bounds, the descriptor read, descriptor
invalid, then the page walk of each piece in byte order. A host read error
ends the check at the read that failed, with HOST_ERROR. Within one page
table entry, present is checked before the address range. Any fault status
can end a request after pieces answered with OK. A replay after a miss checks
the context and the descriptor again, and reads them again when another key
has evicted them or an invalidation has removed them, so a context read can
end with HOST_ERROR, and a changed context with KEY_INVALID, RIGHTS or
BOUNDS, after OK pieces.


Commands
--------

A command is accepted when ``cmd_valid`` and ``cmd_ready`` are both high.
``cmd_ready`` is low while any slice is not ready (during a core reset and
the SRAM clear after it, and while MBIST runs and the clear after it), while
an invalidation is in progress, and in the cycle after every accepted
command.

=========== =================================================================
Bits        Field
=========== =================================================================
[63:60]     Opcode: 1 invalidate key, 2 invalidate descriptor, 3 invalidate
            page, 4 invalidate all, 5 fence, others illegal
[59:52]     Tag, returned on ``cmd_cpl_tag``
[48]        Page size for opcode 3: 0 for 4 KiB, 1 for 2 MiB
[35:0]      Operand: key in [31:0], descriptor number in [8:0], or IOVA[47:12]
            in [35:0]
=========== =================================================================

Other bits must be 0 and are ignored. Every command gets exactly one
completion, and completions are in command order. A command accepted at edge
t that is a fence or an illegal opcode is completed at edge t + 1, with
status 0 or 1. It invalidates nothing. Because the port takes no command
while an invalidation is in progress, a fence completes after every earlier
command. An invalidation completes with status 0 once every slice has
applied it and every request accepted before it has responded with ``last``.
The completion can come in the same cycle as that last response, never
earlier, and it may also wait for requests accepted up to two cycles after
the command. Invalidate all clears every context, descriptor and translation
entry in every slice in a sweep of 256 cycles.

A page invalidation removes the entries of the page at the size given. You
must use the page size that the page table maps, because a 4 KiB command
inside a 2 MiB page removes only that 4 KiB entry.


Configuration ring
------------------

Frames are 11 bytes, one byte a ``ring_clk`` cycle, with ``ring_in_valid``
high for each byte and the bytes contiguous. Frames may follow each other
without a gap.

====== ==================================================================
Byte   Content
====== ==================================================================
0      Header: bit 7 is 1, bit 6 is 1 for a write and 0 for a read, bits
       [5:0] name the node
1      Register index
2 to 9 Data, least significant byte first. A write carries the value, and
       the addressed node puts the value of a read here
10     Status: the addressed node sets bit 0 (done) or bit 2 (bad
       register). Bit 1 is reserved and always 0
====== ==================================================================

Each node delays the stream by one ``ring_clk`` cycle, so a frame leaves on
``ring_out`` two cycles after it entered. Between frames ``ring_out_data``
keeps its last byte. A frame for no node passes unchanged. A read or write of
a register that the node does not have sets status bit 2 and changes
nothing, the data bytes included. A write to a read-only register sets
status bit 2 and changes nothing. Status bit 1 is never set.

==== ==== ==================== ====== ===== ===============================================
Node Reg  Name                 Access Reset Fields
==== ==== ==================== ====== ===== ===============================================
0    0    ``CONTROL``          RW     0     [0] enable: while 0, every ``te<r>_req_ready``
                                            stays low
0    1    ``PT_ROOT``          RW     0     [41:12] physical address of the level 0 table
0    2    ``CTX_BASE``         RW     0     [41:12] physical address of the context table
0    3    ``DESC_BASE``        RW     0     [41:12] physical address of the descriptor
                                            table
1    0    ``STATUS``           RO     0     [0] ready (every slice has cleared its SRAMs),
                                            [1] ``mbist_done``, [2] ``mbist_fail``,
                                            [3] invalidation busy
1    1    ``MBIST_FAIL``       RO     0     [47:0] bit 6s + m set when memory m of slice s
                                            failed (m: 0 context, 1 descriptor, 2 to 5
                                            translation ways 0 to 3)
1    2    ``COUNT_REQUESTS``   RO     0     [31:0] requests accepted at the requester
                                            ports, [63:32] fault responses, each exact
                                            and wrapping
1    3    ``COUNT_MISSES``     RO     0     [31:0] fetches sent by the slices, [63:32]
                                            parity errors seen, each wrapping
==== ==== ==================== ====== ===== ===============================================

Unused bits read 0 and are ignored on a write. The node 0 registers live in
the ring domain, and a read of node 0 returns them directly. A toggle
handshake copies them into the core domain again and again, with the data
held stable while they cross. A write takes effect in node 0 at the frame's
status byte, and reaches the core within about 8 ``ring_clk`` cycles after
it (estimated from the handshake, not measured). ``CONTROL`` reaches the
requester ports within 100 ``ring_clk`` cycles, which the ring run of the
bench checks. After a core reset alone the loop delivers the configuration
again without software, and until then the core's copy of ``CONTROL`` is 0.
Node 1 is copied from the core domain into the ring domain by a second loop,
so a read returns a value a few ring cycles old (estimated at most 8
``ring_clk`` cycles). ``COUNT_REQUESTS`` and ``COUNT_MISSES`` count in the
core domain, so a core reset clears them and a ring reset alone does not. ``STATUS`` bit 3 is high while an invalidation is in
progress, including the wait for earlier requests. A parity error is counted
once for each memory that reports it, up to three in one cycle in a slice,
so the count is at least the number of upsets that a lookup has met.


Host memory
-----------

Host memory is byte addressed and little endian. A page table pointer or
frame with an address bit above 41 ends the walk with FRAME_RANGE. Context
and descriptor addresses are not range checked, so ``CTX_BASE`` + 16 × K and
``DESC_BASE`` + 64 × D go out as formed and can exceed 2\ :sup:`42`.

Context
~~~~~~~

The context of key K is 16 bytes at ``CTX_BASE`` + 16 × K, where K is the
whole 32-bit key.

=========== ================ ===============================================
Bits        Field            Meaning
=========== ================ ===============================================
[47:0]      base             Base IOVA
[87:48]     region length    Bytes
[91:88]     rights           Bit op allows operation op
[92]        strided          1 for a strided key
[101:93]    descriptor       Descriptor number of a strided key
[127]       valid            0 makes every request KEY_INVALID
=========== ================ ===============================================

Other bits must be 0. A request is checked for valid, rights[op], length
other than 0, offset below 2\ :sup:`40` and offset + length not above the
region length. A direct key maps IOVA = base + offset, modulo 2\ :sup:`48`.

Descriptor
~~~~~~~~~~

Descriptor D (9 bits) is 64 bytes at ``DESC_BASE`` + 64 × D.

=================== ================ ======================================
Bits                Field            Meaning
=================== ================ ======================================
[16:0]              S                Pattern size in bytes
[18:17]             count            Entries n, less one
[64 + 16i +: 15]    L(i)             Length of entry i, i = 0 to 3
[128 + 32i +: 32]   T(i)             Target offset of entry i
=================== ================ ======================================

Entries i ≥ n are ignored. S must be the sum of L(i) for i < n, and each of
those L(i) must be above 0. The IOVA of a strided piece is given in the
specification, section Translation of a request.

Page tables
~~~~~~~~~~~

There are four levels of 4 KiB tables with 512 entries of 8 bytes. Level 0 is
at ``PT_ROOT`` and is indexed by IOVA[47:39], level 1 by IOVA[38:30], level 2
by IOVA[29:21] and level 3 by IOVA[20:12].

=========== ================ ==================================================
Bits        Field            Meaning
=========== ================ ==================================================
[0]         present          0 ends the walk with NOT_PRESENT
[7]         page size        At level 2 only: 1 makes the entry a 2 MiB leaf
[51:12]     address          Next table, or the 4 KiB frame at level 3
=========== ================ ==================================================

An entry with present = 0 gives NOT_PRESENT whatever its other bits. Any
address bit above 41 set in a present entry gives FRAME_RANGE, for table
pointers too. A 2 MiB leaf maps the frame entry[51:21] × 2\ :sup:`21`, and entry[20:12] is
ignored. The translation installed is the 4 KiB one that the request needs,
PA[41:12] = {entry[41:21], IOVA[20:12]}, with its page-size bit set.

Host read protocol
~~~~~~~~~~~~~~~~~~

A read is accepted when ``host_rd_req_valid`` and ``host_rd_req_ready`` are
both high, and its data when ``host_rd_rsp_valid`` and ``host_rd_rsp_ready``
are both high. Each read is one 64-byte line. Up to 16 reads are outstanding,
one for each tag. A fetch takes the lowest free tag and keeps it for every
level of its walk, and the tag is freed in the cycle that its last response
is checked, so a tag is reused only after its response. Responses may return
in any order. While ``host_rd_req_valid`` is low the address and tag keep
their last value.

``host_rd_rsp_ready`` comes from a register and is conservative. It is high
only when every slice with a read outstanding keeps a fill credit to spare
for that read, beside the responses already in the block and one that may be
taken in the current cycle. It is low while the reciprocal divider asks for
the fill register, and while the divider is busy and a descriptor read is
outstanding. It is low from the first edge of a core reset, and the host must
drop every read outstanding when ``core_rst_n`` is asserted. It can be high
during the SRAM clear, when no read is outstanding.


Timing of ready after reset
---------------------------

================================================ ===================================
Event                                            ``core_clk`` edges after
                                                 ``core_rst_n`` rises
================================================ ===================================
Synchronizer releases                            3
Slice reset released                             4
SRAM clear ends, slice ``ready``                 4 + 256 = 260
``te<r>_req_ready`` and ``cmd_ready`` rise, if    262
``CONTROL.enable`` has been delivered
First request accepted                           263 (reset run of the bench)
================================================ ===================================

From the moment ``core_rst_n`` falls every requester, command and host port
is not ready and not valid, because these outputs are closed by the core
reset synchronizer, which asserts without a clock. So a transfer offered
while ``core_rst_n`` is low is not accepted, also after power-up and after
test mode, when the block's clocks start up to six ``core_clk`` edges late. The requester and command ports stay not ready for at least 256
cycles after the release. The first request that is accepted misses, because
the SRAMs have been cleared. ``ring_out_valid`` is likewise 0 from the moment
``ring_rst_n`` falls. After ``ring_rst_n`` rises you must wait four
``ring_clk`` cycles before the first frame byte.


Slice ports
-----------

Every slice port is on the long edge facing the spine and is timed against
``clk``, in shift and capture against the slice's phase. Every functional
port has a register on both sides of the boundary. ``rst_n`` and ``mbist_en``
come from registers on the slice's branch and drive the slice's logic
directly. ``scan_en`` comes from the capture sequencer and changes only while
the phases are stopped. ``clk``, ``test_mode`` and ``slice_index`` have no
register.

=================== ===== ====== ==================================================
Port                Dir   Width  Meaning
=================== ===== ====== ==================================================
``clk``             in    1      Gated core clock, or the slice's phase in test
``rst_n``           in    1      Reset, synchronous to ``clk``
``test_mode``       in    1      Test mode
``scan_en``         in    1      ``scan_en_int`` from the top
``scan_in``         in    4      Chain inputs
``scan_out``        out   4      Chain outputs
``mbist_en``        in    1      Starts MBIST on its rising edge
``mbist_done``      out   1      MBIST finished
``mbist_fail``      out   1      Some memory failed
``mbist_mem_fail``  out   6      Memory m failed
``ready``           out   1      SRAM clear finished
``req_valid``       in    1      A request or replayed part of one
``req_engine``      in    2      Engine
``req_key``         in    32     Key
``req_offset``      in    48     Offset
``req_length``      in    16     Length
``req_op``          in    2      Operation
``req_tag``         in    8      Tag
``req_credit``      out   1      One request credit returned
``rsp_valid``       out   1      A response
``rsp_engine``      out   2      Engine
``rsp_addr``        out   42     Physical address
``rsp_length``      out   16     Length
``rsp_last``        out   1      Last
``rsp_fault``       out   1      Fault
``rsp_status``      out   4      Status
``rsp_tag``         out   8      Tag
``rsp_credit``      in    1      One response credit returned
``fetch_valid``     out   1      A fetch request
``fetch_kind``      out   2      0 context, 1 descriptor, 2 translation
``fetch_operand``   out   36     Key in [31:0], descriptor in [8:0], or IOVA[47:12]
``fetch_id``        out   5      Tracker entry that owns the fetch, 0 to M − 1
``fetch_credit``    in    1      One fetch credit returned
``slice_index``     in    3      Tied to the slice's number
``fill_valid``      in    1      A fill on the broadcast bus
``fill_slice``      in    3      The slice that takes it
``fill_kind``       in    2      As ``fetch_kind``
``fill_id``         in    5      As ``fetch_id``
``fill_status``     in    4      0, or the fault status
``fill_data``       in    256    Fill payload
``fill_credit``     out   1      One fill credit returned
``inv_valid``       in    1      An invalidation
``inv_kind``        in    2      0 key, 1 descriptor, 2 page, 3 all
``inv_page_2m``     in    1      Page size of a page invalidation
``inv_operand``     in    36     As ``fetch_operand``
``inv_sync``        in    1      Pulse: every request accepted before the
                                 invalidation has been delivered
``inv_done``        out   1      Pulse: applied, and every earlier request answered
``event_fault``     out   1      Pulse for ``COUNT_REQUESTS`` [63:32]
``event_fetch``     out   1      Pulse for ``COUNT_MISSES`` [31:0]
``event_parity``    out   1      Pulse for ``COUNT_MISSES`` [63:32]
=================== ===== ====== ==================================================


Protocols between top and slice
-------------------------------

Credits
~~~~~~~

Each direction of transfer uses credits. The sender holds a counter, spends
one credit for each transfer and gets it back from a one-cycle credit pulse.

=========== ======= ======================== ===========================================
Credit      Depth   Counter after reset      Returned
=========== ======= ======================== ===========================================
Request     8       top, 0                   By the slice, 8 pulses one a cycle after
                                             the clear that follows a core reset, then
                                             one per request it takes from its input
                                             queue
Response    4       slice, 4                 By the top, one per response it merges
Fetch       2       slice, 2                 By the fetch engine, one per fetch it
                                             takes from its queue for the slice
Fill        2       fetch engine, 0          By the slice, 2 pulses after the clear
                                             that follows a core reset, then one per
                                             fill buffer entry it frees
=========== ======= ======================== ===========================================

The fetch and fill credits pass one more top register in each direction than
the request and response credits. The clear after MBIST returns no credit,
because the top still holds them. A slice frees a fill buffer entry of a
translation when its last waiter has been issued, of a context or descriptor
when the last replay that carries it has passed the context or descriptor
stage, and of a stale fill at once.

Fetch and fill
~~~~~~~~~~~~~~

A slice sends a fetch when a miss finds no outstanding fetch for its line.
The fetch names the kind, the operand and the tracker entry that owns it. The
fetch engine answers every fetch with exactly one fill with the same kind and
id, sent on the broadcast bus with ``fill_slice`` set to the slice. A slice
takes a fill only when ``fill_slice`` equals its ``slice_index``. The bus
reaches each slice from a copy register beside its half of the block, so a
fill reaches the slice's fill buffer two edges after the fetch engine's fill
register, the same for every slice.

=========== ============================================================================
Kind        ``fill_data`` with ``fill_status`` 0
=========== ============================================================================
0 context   [47:0] base, [87:48] region length, [91:88] rights, [92] strided,
            [101:93] descriptor number
1 desc.     [16:0] S, [18:17] n − 1, [58:19] reciprocal, [59 + 15i +: 15] L(i),
            [119 + 32i +: 32] T(i)
2 transl.   [29:0] PA[41:12] of the 4 KiB frame that the request needs, [30] page size
            (1 for a 2 MiB leaf)
=========== ============================================================================

Bits above each kind's payload (above 101 for a context, above 30 for a
translation) are undefined, and the slice ignores them. A fill with a fault
status (2, 5, 6, 7 or 8) installs nothing, and every request that waited on
the fetch is answered with that status.

Invalidation
~~~~~~~~~~~~

The sequencer handles one invalidation at a time. It accepts a command at
edge t, drives ``inv_valid`` with the kind and operand from its broadcast
register at edge t + 1, and the copy beside each half drives the slices at
edge t + 2, so the invalidation is in every slice's pending register at edge
t + 3. When the crossbar's port queues hold no request marked as older, the
top pulses ``inv_sync`` through the same copies. A slice pulses ``inv_done``
when it has applied the invalidation, has seen ``inv_sync`` and has answered
with ``last`` every request that reached it before ``inv_sync``. When every
slice has pulsed ``inv_done``, the sequencer waits for the older responses to
leave the crossbar's response buffers and then completes the command.


Where requests meet
-------------------

============================================ ==================================================================
Case                                         Outcome
============================================ ==================================================================
Two misses on one line                       One fetch while it is queued or sent. The second waits on it, and
                                             both replay after the fill. A miss after the fill has reached the
                                             slice fetches again, so the host may see the line read twice.
A hit behind a miss in one slice             The hit may pass the miss. Order between requests is free.
Responses to one engine                      Any order between requests. Byte order within one request.
Two engines on one slice                     Round-robin among the engines whose queue head is for that slice.
A request and an invalidation that covers    Accepted before the command or at the same edge: each replay
it                                           sees the old or the new state, so OK pieces from the old state
                                             can be followed by a fault from the new. Accepted one cycle
                                             later or more: the new state.
A fill and an invalidation that covers it    A fetch that was sent, or whose fill waits in the slice, is marked
                                             stale. Its one fill is discarded and the waiting requests fetch
                                             again, so they see the new state. A fetch still queued in the
                                             slice is not marked, because it reads the table after the command.
A fill and a core reset                      The fill is dropped. The host drops every outstanding read.
A parity error                               Counted as a miss. The line is fetched and the fill overwrites
                                             the entry.
Two fills to one translation set             Each fill writes the way chosen at its miss: a way with a parity
                                             error, else the lowest invalid way not chosen by another fetch
                                             in flight to the set, else a rotating pointer. A test must not
                                             assume which way is replaced.
Two fills to one context or descriptor       The later fill overwrites the earlier in the cache. A request that
index                                        waits in the tracker keeps the lines that its own replays carried
                                             in one of two shared slots, taken in turn, so keys on one index
                                             are all answered, whatever the host timing.
A descriptor change between passes           Each pass splits from its byte offset with the descriptor then
                                             cached, so no byte is skipped or answered twice.
Two commands                                 One at a time, completed in order.
A ring write and traffic                     Requests that fetch after the write reaches the core use the new
                                             value. Which requests those are is free, so change the bases only
                                             with ``CONTROL.enable`` = 0 and no request outstanding. A base
                                             change keeps the cached contexts, descriptors and translations,
                                             so send invalidate all after it.
A full tracker and a new miss                The miss waits in the return queue and replays once an entry is
                                             free. New requests wait behind it, and while it is empty they
                                             are taken and hits pass the held misses.
A request during MBIST                       Not accepted at the port while ``mbist_en`` is high.
============================================ ==================================================================
