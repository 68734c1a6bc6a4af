Specification
=============

Gainsboro-MTT translates and checks the memory accesses of four RDMA transport
engines. Each request names a 32-bit key, a 48-bit virtual offset, a 16-bit
length and an operation, and the block answers with a 64-bit physical address
or a protection fault. The block is built in ASAP7 for a 1.0 GHz core clock.
It is one top level, ``gmtt_top``, that holds eight copies of one hardened
slice, ``gmtt_slice``. A slice has about 26,000 cells and six SRAMs, and the
top adds about 17,000 cells of its own, so the block holds about 225,000 cells
and 48 SRAMs.

The ports, registers and host memory formats are given in the Interface
document. This one explains how the design works and derives its sizes, budgets
and margins.


Overview
--------

Keys are interleaved over the eight slices by ``key[2:0]``. The crossbar in
the top registers each engine's request and passes it to the slice that owns
the key. The slice checks the key against its context cache, resolves strided
keys through its descriptor cache, cuts the request into pieces and translates
each piece through its translation cache. Every piece gets one response. A
request that misses waits in the slice's miss tracker while the fetch engine
in the top reads the missing context, descriptor or page table entries from
host memory. Hits behind it go on. The invalidation sequencer takes commands
from the host and removes cached state from every slice in an order that
every later request can rely on. Configuration is written over a daisy-chained
register ring on its own clock.


Units
-----

======================== =================== ======= =====================================================
Unit                     Instance            Level   Function
======================== =================== ======= =====================================================
Request crossbar         ``u_xbar``          top     Port registers of the four engines, slice select by
                                                     ``key[2:0]``, round-robin for each slice, request
                                                     credits, response merge for each engine
Fetch engine             ``u_fetch``         top     Four-level page walks, context and descriptor loads,
                                                     reciprocal of each pattern size, 16 host read tags,
                                                     fill bus
Invalidation sequencer   ``u_inval``         top     Command decode, broadcast to the slices, completion
Configuration ring       ``u_ring``          top     Register nodes on ``ring_clk`` and the crossings into
                                                     the core clock
Test control             ``u_test``          top     Shift phase divider, capture sequencing, clock muxes,
                                                     reset bypass, MBIST start and results
Slice                    ``u_slice0`` to     slice   Context check, strided split, translation, miss
                         ``u_slice7``                tracker, egress queue, MBIST engine
======================== =================== ======= =====================================================

The slice contains ``u_ingress``, ``u_ctx``, ``u_desc``, ``u_divide``,
``u_split``, ``u_xlate``, ``u_miss``, ``u_egress`` and ``u_mbist``. SRAMs,
clock gates, clock muxes and synchronizers are instantiated only through the
wrappers in ``rtl/common``.


Slice pipeline
--------------

Latency is counted from the clock edge that accepts a request (valid and ready
both high at the port) to the edge that presents its response at the port.

====== ======= ==================================================================
Edge   Level   Work
====== ======= ==================================================================
0      top     Port register
1      top     Arbitration, lane register toward the slice
2      slice   Ingress register, context SRAM address
3      slice   Context SRAM read
4      slice   Context check (tag, parity, valid, rights, bounds, pending key
               invalidations), descriptor SRAM address
5      slice   Descriptor SRAM read
6      slice   Descriptor check (tag, parity, pending descriptor invalidations)
7, 8   slice   Quotient estimate, offset times the stored reciprocal
9, 10  slice   Remainder, correction step, entry select, quotient times each
               entry length
11     slice   Piece address (splitter)
12     slice   Translation SRAM address, pending page invalidations compared
13     slice   Four way reads
14     slice   Tag compare, parity, invalidation check, way select, response into
               the egress queue, tracker or return queue
15     top     Response lane register
16     top     Response port register
====== ======= ==================================================================

A direct key passes the divide stages unchanged, so every request has the
same latency. The first piece is presented at edge 16. The splitter emits one
further piece a cycle, so the fourth piece is presented at edge 16 + 3 = 19.
The limit is 22 cycles, which leaves 22 − 19 = 3 cycles for timing repairs.
A hit's check against pending invalidations is made at edge 14, in the tag
compare cycle.

Every request flows to edge 14 with a miss flag and the kind of miss, set at
edge 4 (context), edge 6 (descriptor) or edge 14 (translation). Edge 14 is the
only place that decides between a response, the miss tracker and the return
queue, so a request is never answered twice.

The slice takes one request, piece, replay, fill or invalidation step a cycle.
Each SRAM is accessed only at its own stage, so a fill or an invalidation step
travels through the pipeline in a slot of its own. The ingress gives its slot
in this order: fills, replays and invalidation steps first, then the return
queue, then new requests.

The slice has one registered stall. It holds every stage ahead of the stage
that raises it. The splitter raises it while it emits extra pieces, and the
egress queue raises it when it is nearly full. Note that the SRAM models drive
unknown data while their enable is low, so a held stage keeps its own copy of
the read data.


Translation of a request
------------------------

Direct keys
~~~~~~~~~~~

A direct key maps the offset linearly: IOVA = base + offset, where base is the
context's 48-bit base. The sum is taken modulo 2\ :sup:`48`.

Strided keys
~~~~~~~~~~~~

A strided key names a descriptor with n entries (n = 1 to 4). Entry i has a
length L(i) of up to 2\ :sup:`15` − 1 bytes and a 32-bit target offset T(i).
The pattern size S is the sum of the lengths, at most 4 × (2\ :sup:`15` − 1) =
131,068 bytes, which fits the 17-bit field.

The offset is divided by S, giving the quotient q and the remainder r. Entry j
is the one that holds r, so start(j) ≤ r < start(j) + L(j), where start(j) is
the sum of the lengths ahead of entry j. Piece k of a pass uses entry e =
(j + k) mod n and repetition q + w, where w counts the wraps past the last
entry. The piece's IOVA is

    IOVA = base + T(e) + (q + w) × L(e) + d

where d is the byte within the entry. The first piece has d = r − start(j).
A piece that ends at the end of its entry is followed by the next entry at
d = 0. A piece that ends at a page boundary inside its entry is followed by the
same entry and repetition at the next byte.

For example, take four entries of 1,024 bytes (S = 4,096) with T(i) = i ×
0x10000, an offset of 3,584 and a length of 1,024. Then q = 0, r = 3,584,
j = 3 and d = 3,584 − 3,072 = 512. Piece 0 is 512 bytes at base + 0x30000 +
512. Piece 1 wraps to entry 0 with repetition 1 and is 512 bytes at base +
0x0000 + 1,024.

Splitter rules
~~~~~~~~~~~~~~

The splitter cuts a request at every 4 KiB IOVA boundary and, for a strided
key, at the end of every entry. The page size is known only at tag compare,
so a piece on a 2 MiB page still ends at the 4 KiB boundary. The rules are:

#. Each piece is one translation and one response. A piece is never longer
   than 4 KiB.
#. A pass has at most four pieces. When four pieces do not cover the request,
   the fourth response has ``last`` set and the status PARTIAL. The engine
   sends the rest as a new request.
#. The pieces of one request are answered in byte order, each with its own
   length.
#. When piece k misses, the request keeps one tracker entry and drops its
   later pieces. The entry records the bytes already answered. The replay
   restarts the split at offset + answered with length − answered, and the
   pieces already used only limit the replay to four pieces in the pass.

Rule 4 recomputes the split from the byte offset instead of resuming at a
piece number, because a descriptor that was invalidated and refetched in the
meantime can move the entry boundaries.

The fetch engine refuses a descriptor whose pattern size is 0, whose pattern
size differs from the sum of its used entries' lengths, or that has a used
entry of length 0. The request is answered with DESC_INVALID, because such a
descriptor could map an offset outside its entry or has no reciprocal.


Divide
------

The quotient is computed as a multiply by a reciprocal R that the fetch
engine computes when it loads the descriptor, so no host value can make the
divide wrong. With a 40-bit R and an offset x,

    R = floor((2\ :sup:`40` − 1) / S),  q\ :sub:`est` = floor(x × R / 2\ :sup:`40`)

The bounds check limits x to the 40-bit region length, so x < 2\ :sup:`40`,
and S is at most 2\ :sup:`17` − 1. The estimate is never too large, because
R ≤ (2\ :sup:`40` − 1)/S < 2\ :sup:`40`/S, so x × R / 2\ :sup:`40` < x / S.
It is at most one too small. The floor loses less than one, so R >
(2\ :sup:`40` − 1)/S − 1 ≥ (2\ :sup:`40` − S)/S, which gives

    x × R / 2\ :sup:`40` > x/S − x/2\ :sup:`40` > x/S − 1 ≥ q − 1

because x < 2\ :sup:`40`. So q\ :sub:`est` is q or q − 1. The remainder
estimate r\ :sub:`est` = x − q\ :sub:`est` × S then lies in [0, 2S). One
correction step (if r\ :sub:`est` ≥ S, add one to the quotient and subtract S
from the remainder) gives the exact q and r. The numerator is 2\ :sup:`40` − 1
rather than 2\ :sup:`40` so that R fits 40 bits when S = 1.

The products q × L(i) fit 40 bits, because L(i) ≤ S and q × S ≤ x. The divide
takes edges 7 to 10, accepts one operation a cycle and holds with the stall.


Memories
--------

========================= ===================== ====== ============= =============
Memory                    Macro                 Count  Index         Tag
========================= ===================== ====== ============= =============
Context, direct mapped    ``fakeram_256x128``   1      key[10:3]     key[31:11]
Descriptor, direct mapped ``fakeram7_64x256``   1      D[5:0]        D[8:6]
Translation, 4-way        ``fakeram_256x64``    4      IOVA[19:12]   IOVA[47:20]
========================= ===================== ====== ============= =============

D is the 9-bit descriptor number.

A 2 MiB leaf is installed as the 4 KiB entry that the request needs, with its
page-size bit set, so one probe serves both page sizes. The SRAM models of the
kit are typical only, so their timing carries a 10% derate and every figure
that rests on them is an estimate.

Entry formats
~~~~~~~~~~~~~

Bit 0 is the least significant. The formats match the packed structures in
``gmtt_pkg``.

Context entry, 128 bits:

=========== ================= =============================================
Bits        Field             Content
=========== ================= =============================================
[20:0]      tag               key[31:11]
[21]        valid
[25:22]     rights            bit op allows operation op
[26]        strided
[74:27]     base              base IOVA
[114:75]    region length     bytes
[123:115]   descriptor        descriptor number
[127:124]   parity            groups 3 to 0
=========== ================= =============================================

Descriptor entry, 256 bits:

=========== ================= =============================================
Bits        Field             Content
=========== ================= =============================================
[2:0]       tag               descriptor number bits [8:6]
[3]         valid
[5:4]       count             n − 1
[45:6]      reciprocal        R
[62:46]     pattern size      S
[122:63]    lengths           L(i) at [63 + 15i +: 15]
[250:123]   targets           T(i) at [123 + 32i +: 32]
[251]       spare             written 0, covered by parity group 3
[255:252]   parity            groups 3 to 0
=========== ================= =============================================

Translation entry, 64 bits:

=========== ================= =============================================
Bits        Field             Content
=========== ================= =============================================
[27:0]      tag               IOVA[47:20]
[28]        valid
[29]        page size         1 when installed from a 2 MiB leaf
[59:30]     frame             PA[41:12]
[63:60]     parity            groups 3 to 0
=========== ================= =============================================

Parity groups
~~~~~~~~~~~~~

Every cached entry carries four even parity bits. Parity bit g is the XOR of
the entry's bits whose position modulo 4 is g, over every bit except the
parity bits. Each parity bit sits at a position that is itself g modulo 4.
Then any four adjacent bits of the word hold at most one bit of each group,
parity bits included, and every upset confined to four adjacent bits flips an
odd number of bits in at least one group.

Adjacent SRAM cells upset together, and upsets of two, three and four bits
make up a large share of the faults seen in radiation tests, with up to eight
bits possible in one word (BUFIT: Fine-Grained Dynamic Burst Fault Injection
Tool for Embedded Field Programmable Gate Array Testing, section 3). Four
groups detect every pattern of up to four adjacent bits at the cost of four
bits an entry. An upset wider than four bits can flip two bits of one group
and go undetected in that group.

A parity error counts as a miss. In the translation cache an error in any way
of the set makes the access a miss, and the fill replaces the way with the
error. A cleared entry is all zeros, which has good parity and is not valid.


Miss tracker
------------

The miss tracker has M entries. M is planned at 16 and may be set from 8 to
24. The count is to be set at the first synthesis, from the slice's cell
count and the timing of the invalidation compare, which fans out from every
tracker entry into every hit.

A request takes an entry only when it misses at edge 14, so hits at full rate
need no entry. The entry holds the request, the bytes already answered, the
pieces already used in the pass and the line that it waits for. A miss on a
line that is not being fetched sends a fetch to the fetch engine and records
the fetch as outstanding. A second miss on a line that is already being
fetched waits on that fetch. When the fill arrives it is written at its SRAM
stage, and every entry that waited on it replays from the ingress, carrying
the filled line with it, so that another fill's eviction cannot starve it.
Hits pass up to M misses.

Every fill carries a status. A fill with a fault status installs nothing. Each
entry that waited on it replays in its own slot and is answered at edge 14
with that status and ``last`` set.

Return queue
~~~~~~~~~~~~

A miss that finds the tracker full goes to the return queue, and replays
from there. The ingress admits a new request only while a return-queue place
is free for it, so edge 14 never waits. A request holds its place from
admission at edge 2 until edge 14 answers it or gives it a tracker entry,
which is 13 cycles. The queue therefore needs at least 13 places, one for
every request that can be between the ingress and edge 14, because fewer
places would cap the hit rate at places / 13 a cycle. The slice has 16.


Egress queue and stall
----------------------

Each slice holds its responses in an egress queue of 8 entries. The top
merges the eight queues for each engine round-robin and drains them whatever
the pipelines do, so the stall cannot deadlock.

The egress stage sets the stall register when fewer than two entries are free
after an edge. The stall takes effect one edge later, and the response that
reaches edge 14 in between still enters the queue, so two free entries are
exactly enough. Six entries fill before the stall is raised, which holds a
four-piece request and two more responses.


Invalidation
------------

The sequencer accepts a command at edge t. The command reaches the slices'
pending registers at edge t + 3:

====== ================================================================
Edge   Step
====== ================================================================
t      Command port register
t + 1  Decode into the broadcast register (top, on each slice's branch)
t + 2  Slice input register
t + 3  Slice pending register, outstanding fetches marked stale
====== ================================================================

A request accepted at edge a reaches its context check at edge a + 4, which
uses the pending register as loaded at edge a + 3 or earlier. For a ≥ t this
is at or after t + 3, so every request accepted at the same edge as the
command or later finds the invalidation pending or already applied. Requests
accepted one cycle later have one cycle of margin. Descriptor checks (edge
a + 6) and page checks (edges a + 12 and a + 14) come later still.

A hit that matches a pending invalidation is treated as a miss. The slice
applies the invalidation in steps that travel through the pipeline in their
own slots, and clears the pending register only after the last step has
written its SRAM, so every request behind the steps reads the updated entry.
A slice may remove more entries than the command names. That costs only a
refetch.

An invalidation marks every outstanding fetch that it matches as stale,
including a fetch whose fill arrives at the edge that loads the pending
register. The mark is on the fetch, not on the tracker entry. A stale fill is
discarded once, the mark goes with it, and every entry that waited on it
fetches again. A page command carries the page size. For a 2 MiB page,
IOVA[20:12] is masked in the pending compare and in the stale marking, and the
slice sweeps all 256 sets before it reports completion.

The completion is sent once every slice has applied the invalidation and
every request accepted before it has responded with ``last``. The crossbar
signals when it holds no request accepted before edge t (``inv_sync``), and
each slice reports done when it has applied the invalidation, has seen
``inv_sync`` and has answered every request that reached it before.


Flow control and throughput
---------------------------

Every signal between the top and a slice is registered on both sides. Flow
control across the spine uses credits, never a combinational ready. A credit
loop spends a credit when the sender loads its boundary register and can
spend it again once the freed entry's credit pulse has crossed back through
two registers. A loop of four cycles needs four credits for one transfer a
cycle.

=========== ======= ====================================================== ==============
Credit      Depth   Loop                                                   Rate it allows
=========== ======= ====================================================== ==============
Request     8       Lane register (edge 1), ingress register (2), entry     1 a cycle with
                    freed into the context stage with credit register (3),  4 spare
                    top credit register (4), next lane load (5): 4 cycles
Response    4       Slice output (14), top buffer (15), merge into the      1 a cycle
                    port with credit register (16), slice credit register
                    (17), next send (18): 4 cycles
Fetch       2       Slice fetch register, top register, fetch engine        2 in 5 cycles
                    queue and its credit register, top register, slice
                    register: about 5 cycles
Fill        2       Fill register in the fetch engine, slice fill buffer,   1 in 2 cycles
                    ingress slot with credit register, top credit
                    register, next fill: 4 cycles
=========== ======= ====================================================== ==============

The request depth is 4 for the loop plus 4 to cover the longest routine hold
of the ingress, which is three cycles for the extra pieces of a strided
request and one slot for a fill, replay or invalidation step. The crossbar
then keeps sending through such a hold. The response depth of 4 sustains one
response a cycle from each slice, and the egress queue absorbs merge
conflicts. The fetch depth gives each slice 0.4 fetches a cycle, 3.2 for
eight slices, against a host read port that returns at most one read a cycle
while every fetch needs at least one read. A miss that has no fetch credit
waits in its tracker entry. The fill depth gives each slice one fill every
two cycles, and the broadcast fill bus carries at most one fill a cycle. While
the target slice has no fill credit, ``host_rd_rsp_ready`` is held low.

Throughput
~~~~~~~~~~

Each slice takes one request a cycle and each engine offers one. When the
four engines' keys map to four different slices in every cycle, the block
sustains 4 translations a cycle. With uniformly random keys the crossbar
serves as many requests as there are distinct slices among the four heads.
The expected number is

    8 × (1 − (7/8)\ :sup:`4`) = 8 × 1,695/4,096 = 3.31

A request that loses arbitration keeps its slice for the next cycle, which
lowers the figure slightly, to about 3.3. The workload run uses the first
pattern and the random run measures the second.

======================================= ========= ========= ============ ==========
Figure                                  Limit     Planned   Measured     Run
======================================= ========= ========= ============ ==========
Translations a cycle, distinct slices   4.0       4.0       not yet      workload
Translations a cycle, random keys       none      3.3       not yet      random
Hit latency, first piece (cycles)       22        16        not yet      latency
Hit latency, fourth piece (cycles)      22        19        not yet      latency
======================================= ========= ========= ============ ==========


Clocks
------

========================== ============================= ========= ==================
Clock                      Source                        Period    Modes
========================== ============================= ========= ==================
``core_clk``               port ``core_clk``             1.0 ns    func, mbist
``ring_clk``               port ``ring_clk``             10 ns     func, mbist
``scan_clk``               port ``scan_clk``             2.5 ns    shift, capture
``scan_ph0`` to            phase divider in ``u_test``   5 ns      shift, capture
``scan_ph3``
========================== ============================= ========= ==================

The three source clocks are asynchronous to each other. A slice has one clock
port, ``clk``. The top drives it with the gated core clock in func and mbist,
and with the slice's phase in shift and capture. The slice's constraints name
that clock ``core_clk`` in func and mbist and ``scan_ph`` in shift and
capture.

Phase divider
~~~~~~~~~~~~~

The tester drives ``scan_clk`` at 400 MHz with a 50% duty cycle. Flop A
toggles on its rising edge and flop B copies A on its falling edge. The
phases are ``scan_ph0`` = A, ``scan_ph1`` = B, ``scan_ph2`` = not A and
``scan_ph3`` = not B, each driven through its own buffer or inverter cell so
that the constraints can define them on a cell output. Phase k rises k × 1.25
ns after phase 0 at every corner, because the spacing comes from the edges of
``scan_clk`` and not from delay cells.

Phase k clocks slices k and k + 4 and the top's lane and response registers
for those two slices. The top's other flops are on phase 0. So in shift no
more than a quarter of the flops switch at one edge. The output
``scan_phase_out`` is a copy of phase 0 at the divider and is 0 when
``test_mode`` is 0. It keeps toggling while the chains' clocks are stopped,
so the tester can tell from it which ``scan_clk`` edge shifts each phase
group.

Capture sequencing
~~~~~~~~~~~~~~~~~~

``scan_en`` reaches ``u_test`` through synchronizers on ``scan_clk``. The
internal enable ``scan_en_int`` drives every scan flop, every clock gate's test
enable and the slices' ``scan_en`` pins.

When ``scan_en`` falls, ``u_test`` takes these steps in order:

#. Stops all four phases low at their clock gates, each after its current
   pulse.
#. Lowers ``scan_en_int``.
#. Switches the muxes of phases 1 to 3 to phase 0.
#. Releases exactly one capture pulse on all branches together, on a rising
   edge of phase 0.
#. Keeps the phases stopped.

When ``scan_en`` rises, it switches the muxes back, raises ``scan_en_int``
and restarts the phases, phase 0 first, on a rising edge of phase 0. Each
sequence ends within 8
``scan_clk`` cycles of the ``scan_en`` change, which is the time the tester
waits. Because the phases are stopped whenever ``scan_en_int`` or a mux select
changes, no shift or capture edge sees a changing enable, and the capture
paths between phase groups are aligned.

The phase divider, the capture sequencer and the mux select synchronizers run
on ``scan_clk`` and are not on the scan chains, beside the two reset
synchronizers.

Clock gating and budgets
~~~~~~~~~~~~~~~~~~~~~~~~

Each slice's tree and each top unit's tree starts at a clock gate that is
enabled while the unit has work or is in reset. The gate's test enable is
``scan_en_int``. The enable is computed by registers on the ungated clock.

Insertion delay and skew are measured over every core-clock sink through the
hierarchy, SRAM clock pins included, at SS with the 5% derates and with the
common path credited. The top's own sinks are balanced to the slices' sinks.

=========================== ========= ========================================
Budget                      Value     Share
=========================== ========= ========================================
Insertion, top to slice     300 ps    root, root gates, spine branches
pins
Insertion, inside slice     255 ps    slice gate and tree
Late derate                 28 ps     5% of 300 + 255 = 555 ps
Total insertion             583 ps    limit 595 ps, 12 ps margin
Skew, derates               45 ps     ±5% on about 450 ps that two sinks do
                                      not share
Skew, top at slice pins     25 ps     balance target
Skew, inside slice          25 ps     balance target
Total skew                  95 ps     limit 100 ps, 5 ps margin
=========================== ========= ========================================

The top's lane and response registers for slice k are clocked from slice k's
own branch, so a path across the boundary shares most of its tree.

================= ========= ========= ========= ======================
Figure            Limit     Planned   Measured  Run
================= ========= ========= ========= ======================
Insertion delay   595 ps    583 ps    not yet   hierarchy clock script
Skew              100 ps    95 ps     not yet   hierarchy clock script
================= ========= ========= ========= ======================


Timing budgets
--------------

All targets hold at SS, 0.63 V, 100 C with OCV, hold at FF too, with 30 ps of
setup and 8 ps of hold uncertainty. A port budget counts from the mean clock
arrival at the port registers.

Top ports
~~~~~~~~~

=================================== ============ ============================== ==============================
Ports                               Delay        Inside, 1 ns period            Clock
=================================== ============ ============================== ==============================
Requester ``te*``                   400 ps       1,000 − 400 − 30 = 570 ps      ``core_clk``
Host read ``host_*``, commands      550 ps       1,000 − 550 − 30 = 420 ps      ``core_clk``
``cmd_*``
Ring ``ring_*``                     5 ns         10 − 5 − 0.03 = 4.97 ns        ``ring_clk``
Test ports, and every port in       40% of the   60% less 30 ps                 the clock that times the port
shift and capture                   period
=================================== ============ ============================== ==============================

The same figures apply to input and output delays. Every functional port
has a register on the block side, placed at its pin. Ports are driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

Slice ports
~~~~~~~~~~~

Every boundary signal is registered on both sides, so a slice input's path
outside the slice is the top register's clock-to-output plus the wire across
the spine edge and the channel. Its estimate at SS with derates is:

============================================== ========
Term                                           Estimate
============================================== ========
Clock offset of the top register against the   35 ps
slice's port registers (25 ps balance, derate)
Clock to output of the top register            55 ps
Wire and one repeater, up to 100 um            100 ps
Total                                          190 ps
============================================== ========

The slice's input and output delays are set to 35% of the period, 350 ps in
func and mbist, which leaves the top 350 − 190 = 160 ps of margin for its
placement. The slice keeps 1,000 − 350 − 30 = 620 ps for the path between a
pin and its port register, which needs about 100 ps. An output path is
symmetric: the slice has 620 ps for clock-to-output and the wire to its pin,
and the top has 350 ps for the channel wire, its setup and the clock offset,
about 160 ps.

In shift and capture a slice's functional ports are timed against its phase
at 35% of 5 ns, 1.75 ns. ``scan_in`` and ``scan_out`` come straight from the
top pins. Their external budget is 40% of 5 ns = 2.0 ns, and up to 400 um of
buffered wire across the top adds about 0.3 ns, so the slice's scan ports are
set to 50%, 2.5 ns. ``scan_en`` and ``test_mode`` change only while the
phases are stopped and are also set to 50%.


Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through three-stage synchronizers in the top. In test mode the synchronizers
are bypassed from the pin. Every other flop has a synchronous reset, because
ASAP7 has no scan flop with an asynchronous one. The reset fan-out registers
are on ungated clocks, and a clock gate is enabled while its unit is in
reset, so the reset reaches every flop from any start state. The slice port
``rst_n`` is synchronous to ``clk``.

============================ ============================================================
Reset                        Effect
============================ ============================================================
``core_rst_n`` alone         Resets the crossbar, fetch engine, sequencer, the core side
                             of the ring crossings and every slice. Requests and commands
                             accepted before it get no response and no completion. The
                             host drops every outstanding read. The SRAMs keep their
                             contents, so each slice then clears them. The ring keeps the
                             configuration and delivers it again to the core.
``ring_rst_n`` alone         Resets the ring nodes and the ring side of the crossings.
                             Frames in flight are lost. The configuration returns to its
                             reset values, and once ``CONTROL.enable`` = 0 reaches the core
                             no request is accepted. Requests already accepted are
                             answered, but a miss after the reset values reach the core
                             walks from address 0, so stop traffic before a ring reset.
Both                         The effects of both rows. After release the core waits for the
                             configuration, and requests are refused until software
                             writes ``CONTROL.enable``.
============================ ============================================================

Minimum lengths
~~~~~~~~~~~~~~~

A reset must stay asserted long enough for the value to cross every register
on its path and for every flop to see one clock edge while it is low. The
minimum length covers the whole path, so it holds from a random start state
and in any cycle of a transfer between clocks.

============================================================== ========== ==========
Step                                                           Core       Ring
============================================================== ========== ==========
Assertion lands anywhere in a cycle                            1          1
Reset fan-out register                                         1          1
Boundary register in the top, slice ``k``'s branch             1          none
Slice input register                                           1          none
Clock gate enable register                                     1          none
Clock gate latch, first gated edge                             1          none
Resetting edge at every flop                                   1          1
Sum                                                            7          3
Minimum length, one cycle of margin                            8          4
============================================================== ========== ==========

So ``core_rst_n`` must be low for at least 8 ``core_clk`` cycles and
``ring_rst_n`` for at least 4 ``ring_clk`` cycles.

After every core reset and after MBIST each slice writes zeros to all six
SRAMs, one address a cycle in parallel. The 256-word memories take 256
cycles and the 64x256 the first 64 of them. The slice's credits stay at zero
until the clear has finished. It then raises ``ready`` and returns its 8
request and 2 fill credits, one a cycle.

Nothing may be sent on the ring until four ``ring_clk`` cycles after
``ring_rst_n`` rises, three for the synchronizer and one for the fan-out
register.


Modes
-----

======== ============= =========== ============ ==================================
Mode     ``test_mode`` ``scan_en`` ``mbist_en`` Clocks
======== ============= =========== ============ ==================================
func     0             0           0            ``core_clk``, ``ring_clk``
mbist    0             0           1            ``core_clk``, ``ring_clk``
shift    1             1           0            ``scan_clk``, ``scan_ph0`` to ``scan_ph3``
capture  1             0           0            ``scan_clk``, ``scan_ph0`` to ``scan_ph3``
======== ============= =========== ============ ==================================

In capture the muxes of phases 1 to 3 select phase 0. In shift the
functional D pins see the phase offsets as hold paths, because ASAP7's scan
flops time D whatever SE holds. The shift constraints except those paths with
their reason, and the shift simulation checks the chains.


Test
----

There are four chains in each slice and four in the top, 36 in all, stitched
after the first global placement. Chain c of slice s is chain 4 + 4s + c at
the top ports. Top chain c holds only flops of phase c.

======= ================= ========================= =========================
Phase   Top chain         Slice chains              Top ports
======= ================= ========================= =========================
0       0                 slices 0 and 4            0, 4 to 7, 20 to 23
1       1                 slices 1 and 5            1, 8 to 11, 24 to 27
2       2                 slices 2 and 6            2, 12 to 15, 28 to 31
3       3                 slices 3 and 7            3, 16 to 19, 32 to 35
======= ================= ========================= =========================

Each slice's MBIST engine runs March C- on its six SRAMs in parallel at the
core clock, started by the rising edge of ``mbist_en``. The test has 10
operations a word, so the 256-word memories take 10 × 256 = 2,560 cycles and
the 64x256 640 cycles. ``mbist_done`` and ``mbist_fail`` hold until
``mbist_en`` falls, and then the clear runs. Results for each memory are read
through the ring.

============================== ========== ========== ====================
Figure                         Planned    Measured   Run
============================== ========== ========== ====================
Longest chain (flops)          1,600      not yet    slice placement
MBIST duration (cycles)        2,570      not yet    mbist
============================== ========== ========== ====================


Floorplan
---------

Slices 0 to 3 form the north row and slices 4 to 7 the south row, each from
west to east. The south row is the north row mirrored about the x axis, so
every slice's port edge faces the central spine, which holds the top's logic.

Slice outline
~~~~~~~~~~~~~

The slice's SRAMs take 4 × 702.2 (256x64) + 1,404.5 (256x128) + 1,556.1
(64x256) = 5,770 um\ :sup:`2`. Its 26,000 cells are estimated at 3,900
um\ :sup:`2`. At 54% utilization the slice needs (5,770 + 3,900) / 0.54 =
17,900 um\ :sup:`2`. A 2:1 rectangle of that area has a height of
sqrt(17,900 / 2) = 94.6 um, so the outline is 190 × 95 um (18,050
um\ :sup:`2`, 53.6%).

The ports stand on the long edge toward the spine. The macros stand along the
far long edge and one short end with their pins toward the logic. The four
256x64 ways and the 64x256 take 4 × 16.7 + 33.3 = 100 um of the far edge and
at most 47 um of depth, and the 256x128 stands at the short end. The
standard cells fill the half next to the ports. The slice has 573 signal pins
on its 190 um port edge, one for every 0.33 um, on the vertical layers.

Die and spine
~~~~~~~~~~~~~

A row is 4 × 190 + 3 × 12 = 796 um with channels of 12 um, the largest
allowed. With 12 um at each end, the die is 820 um wide.

The spine is sized by its east-west wires rather than by its cells. About
1,900 wires cross its centre. On the horizontal layers M4 (48 nm pitch) and
M6 (64 nm pitch) an 80 um spine has 80 / 0.048 + 80 / 0.064 = 1,667 + 1,250 =
2,917 tracks, so the wires take 65% of the raw tracks. Vias down to the slice
pins and the turns into them take more, so part of the wires run on M2. The
spine starts at 80 um and is set from the global-route congestion map. The
die is then 2 × 95 + 80 = 270 um of rows and spine plus 15 um at each edge,
about 300 um.

=================== ==================== ========== ============================
Item                Planned              Measured   Run
=================== ==================== ========== ============================
Slice outline       190 × 95 um          not yet    slice placement
Slice utilization   54%                  not yet    slice placement
Channels            at most 12 um        not yet    top global route
Spine height        80 um                not yet    top global route
Die                 820 × 300 um         not yet    top global route
Slice cell area     3,900 um\ :sup:`2`   not yet    first synthesis cell count
=================== ==================== ========== ============================

Pin sides and layers
~~~~~~~~~~~~~~~~~~~~

Requester ports are on the north edge, 812 pins. Host read and command ports
are on the west edge, 668 pins. Ring and test ports are on the south edge,
with ``core_clk`` and ``core_rst_n`` at its centre. The crossbar sits at the
centre of the spine below the requester pins, and the fetch engine and
sequencer at its west end beside their ports.

Slices route on M1 to M6 and the top on M1 to M7. Requester wires cross the
north row on M7, and test and ring wires cross the south row on M7.


Power
-----

A slice's grid has M1 and M2 rails and M5 and M6 straps, and ends in M6
straps that are its supply pins. The top adds M7 straps over the whole block
and M8 and M9 meshes fed from a bump array at a 50 um pitch, which gives
16 × 6 = 96 bump sites over 820 × 300 um.

Each SRAM counts at its full-access power: 5 mW for a 256x64 and 8 mW for a
256x128 or 64x256. A slice draws 4 × 5 + 8 + 8 = 36 mW in its SRAMs, about
36 / 0.01805 = 2.0 W/mm\ :sup:`2` over its outline. The eight slices draw 288
mW, about 411 mA at 0.7 V. These are estimates.

IR drop
~~~~~~~

The limit is 3% static drop per rail at 1.25 times the power of the sustained
all-hit workload. Static drop is linear in current, so it equals 3 / 1.25 =
2.4% at the workload's power. The drops of the two levels add, so the budget
is shared as 0.6% inside a slice and 1.8% at the top (0.6 + 1.8 = 2.4). At
0.7 V that is 4.2 mV and 12.6 mV. The same limits apply in shift with every
chain toggling, where the worst spot moves with the phase group that
switches.

=========================== ============ ============ ========= ============================
Figure                      Limit        Planned      Measured  Run
=========================== ============ ============ ========= ============================
Static IR, slice, workload  0.6%         0.6%         not yet   sign-off of the slice
Static IR, top, workload    1.8%         1.8%         not yet   sign-off of the top
Static IR, shift            as above     as above     not yet   sign-off, shift activity
Idle standard-cell power    15% of full  under 15%    not yet   workload, idle activity
                            load
SLVT cells                  28%          under 28%    not yet   sign-off of each level
Slice cells                 52,000       26,000       not yet   first synthesis cell count
Top cells                   34,000       17,000       not yet   first synthesis cell count
Miss tracker depth M        8 to 24      16           to be set first synthesis cell count
                                                      at the
                                                      first
                                                      synthesis
=========================== ============ ============ ========= ============================

Idle power is held down by the clock gates at the root of every slice and top
unit. With no requests only the ungated trunk, the gate enables, the credit
counters and the clock-domain crossings toggle.


Protocol models
---------------

The message protocol between engines, sequencer, slices and fetch engine is
model-checked in Murphi (``make model``) at the smallest size at which
requests collide: two engines, one tag each, two keys, two pages, one slice,
two tracker entries, a queue of two and one command. A second model, of one
slice cycle by cycle with its context cache, tracker and pending register, is
planned. The models check ownership, data, order and deadlock. Their results
and what they leave out are to be recorded here when they have run.
