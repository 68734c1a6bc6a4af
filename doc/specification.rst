Specification
=============

Gainsboro-MTT translates and checks the memory accesses of four RDMA transport
engines. Each request names a 32-bit key, a 48-bit virtual offset, a 16-bit
length and an operation, and the block answers with a 64-bit physical address
or a protection fault. The block is built in ASAP7 for a 1.0 GHz core clock.
It is one top level, ``gmtt_top``, that holds eight copies of one hardened
slice, ``gmtt_slice``, with six SRAMs each, so the block holds 48 SRAMs. The
plan is sized on the first synthesis: 58,000 cells for a slice at the chosen
tracker depth and 37,500 for the top's own logic, about 500,000 synthesized in all. The
first plan said 26,000 and 17,000 (section Floorplan gives the figures and
their runs).

The ports, registers and host memory formats are given in the Interface
document. This one explains how the design works and derives its sizes, budgets
and margins. The rules that the Murphi models established are listed in the
Protocol models document and are cited here by number.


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
Request crossbar         ``u_xbar``          top     Two-entry port queue for each engine, slice select by
                                                     ``key[2:0]``, round-robin for each slice, request
                                                     credits, response buffers and merge for each engine
Fetch engine             ``u_fetch``         top     Four-level page walks, context and descriptor loads,
                                                     reciprocal of each pattern size, 16 host read tags,
                                                     fill register
Invalidation sequencer   ``u_inval``         top     Command register and decode, broadcast to the slices,
                                                     drain of older requests, completion
Configuration ring       ``u_ring``          top     Two register nodes on ``ring_clk`` and the handshakes
                                                     into the core clock
Test control             ``u_test``          top     Shift phase divider, capture sequencer, phase-copy
                                                     muxes, branch selects, stop gates, unit gates
Slice                    ``u_slice0`` to     slice   Context check, strided split, translation, miss
                         ``u_slice7``                tracker, egress queue, MBIST engine
======================== =================== ======= =====================================================

The slice contains ``u_ingress``, ``u_ctx``, ``u_desc``, ``u_divide``,
``u_split``, ``u_xlate``, ``u_miss``, ``u_egress``, ``u_inval`` and
``u_mbist``. SRAMs, clock gates, clock muxes and synchronizers are
instantiated only through the wrappers in ``rtl/common``. The top's registers
for each slice sit in ``g_boundary``, and the broadcast copies for each half
of the block in ``g_broadcast``.


Slice pipeline
--------------

Latency is counted from the clock edge that accepts a request (valid and ready
both high at the port) to the edge that presents its response at the port.

======= ======= ==================================================================
Edge    Level   Work
======= ======= ==================================================================
0       top     Port queue
1       top     Arbitration, lane register toward the slice
2       slice   Ingress register, context SRAM address, pending key compare
3       slice   Context SRAM read
4       slice   Context check (tag, parity, valid, rights, bounds, pending key
                invalidations), descriptor SRAM address, pending descriptor
                compare
5       slice   Descriptor SRAM read
6       slice   Descriptor check (tag, parity, pending descriptor invalidations)
7 to 10 slice   Divide (section Divide)
11      slice   Piece address (splitter), pending page compare
12      slice   Translation SRAM address
13      slice   Four way reads
14      slice   Tag compare, parity, invalidation check, way select, response into
                the egress queue, tracker or return queue
15      top     Response buffer on the slice's branch
16      top     Response port register
======= ======= ==================================================================

A direct key passes the divide stages unchanged, so every request has the
same latency. The first piece is presented at edge 16. The splitter emits one
further piece a cycle, so the fourth piece is presented at edge 16 + 3 = 19.
The limit is 22 cycles, which leaves 22 − 19 = 3 cycles for timing repairs.
The latency run of the bench measured a worst hit latency of 19 cycles. A
hit's check against pending invalidations is made at edge 14, in the tag
compare cycle, from compares registered at edges 2, 4 and 11.

A checker that ``make bench`` binds into each slice's ``u_xlate`` asserts
this in every run. It repeats the page compare of edge 11 from this
section's rules and carries it to edge 14 with the back stall. At edge 14
every request must be answered or sent to the tracker in that cycle, no
translation under a pending page or full invalidation may be answered from
the SRAM, and no slot that the key or descriptor compare marked may be
answered. In the 12 runs of commit dcf3949, 32,498 hits were answered at
edge 14, 955 of them while an invalidation was pending, and 37 SRAM hits
under a pending page invalidation became misses there. No assertion failed.
The sign-off's bench may not reach inside the design, so it runs without the
checker.

Every request flows to edge 14 with a miss flag and the kind of miss, set at
edge 4 (context), edge 6 (descriptor) or edge 14 (translation). Edge 14 is the
only place that decides between a response, the miss tracker and the return
queue, so a request is never answered twice (Protocol models, rule 10).

The slice takes one request, piece, replay or invalidation step a cycle. A
fill is written by the first replay that carries it. Each SRAM is accessed
only at its own stage, so a replay or an invalidation step travels through the
pipeline in a slot of its own. The ingress gives its slot in this order:

#. the write of a key invalidation, which must follow its probe by exactly
   two slots
#. a replay from the fill buffer
#. any other invalidation step
#. the return queue, only while the tracker has a free entry
#. new requests, only while the return queue is empty and a return place is
   free (section Return queue)

This is the order of the Protocol models, rule 13, with the fill taken by its
first replay.

The slice has one registered stall in two parts. ``stall_front`` holds edges
2 to 10 and is set from the splitter's busy signal or from the egress queue.
``stall_back`` holds edges 11 to 14 and is set only from the egress queue. The
splitter raises busy one cycle before it holds a request that still has more
than one piece to emit, so it needs no skid register (Protocol models, rule
14). A held stage reads its SRAM again at its own address in every held
cycle, because no SRAM write can happen during a stall. That costs no
register, where a copy of the read data would cost about 640 flops.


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

where d is the byte within the entry. The sum is taken modulo 2\ :sup:`48`,
as for direct keys. The first piece has d = r − start(j).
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
meantime can move the entry boundaries (Protocol models, rule 16). A miss is
decided only at edge 14, and the later pieces of its pass are dropped there
one by one until the pass's last piece. A replay that carries a fault is not
split, and is answered with the fault and ``last`` (Protocol models, rule 9).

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

====== ======================================================================
Edge   Work
====== ======================================================================
7      Four 20 × 20 bit partial products of x × R
8      Sum of the partial products, giving q\ :sub:`est`
9      Low 18 bits of r\ :sub:`est` (which is below 2S < 2\ :sup:`18`), the
       products q\ :sub:`est` × L(i) and the entry starts
10     Correction step and entry select, with the products for both
       q\ :sub:`est` and q\ :sub:`est` + 1 already formed
11     First piece IOVA = base + T(j) + q × L(j) + d as one four-operand add
====== ======================================================================

Later pieces take their address from a register for each entry that holds the
address of its next visit and advances by L(e) on each wrap.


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

The miss tracker has M = 8 entries (``gmtt_pkg::MISS_DEPTH``). The plan
allowed 8 to 24 and left the choice to the first synthesis, because the
depth sets both the slice's size and the fan-out of the invalidation compare
into every hit. The first synthesis gave 63,656 cells at M = 16 and 57,738 at
M = 8, so each entry costs about 740 cells. Every depth in the range is far
above the planned 26,000 cells, and 8 comes nearest, so hits pass up to eight
misses.

A request takes an entry only when it misses at edge 14, so hits at full rate
need no entry. The entry holds the request as it will resume (offset and
length advanced past the bytes already answered, and the pieces left in the
pass), the line that it waits for, the way chosen for a translation fill,
the state of its fetch (queued, sent or filled). An entry can also own a
kept slot with the context and descriptor lines that its replays have
carried (section Kept lines). A miss on a line that no
queued or sent fetch covers queues a fetch of its own. A second miss on a line
whose fetch is queued or sent waits on that fetch, stale or not (Protocol
models, rule 7). Once the fill has reached the slice, a further miss on the
line fetches again, so the host can see the same line read twice. The lowest
queued entry sends its fetch when a fetch credit is free.

Every fill carries a status. A fill with a fault status installs nothing, and
each entry that waited on it replays in its own slot and is answered at edge
14 with that status and ``last`` set.

Replacement
~~~~~~~~~~~

The translation way is chosen at the miss and kept with the fetch, because
the fill writes that way without looking at the set again. The choice is, in
order:

#. a way of the set with a parity error
#. the lowest invalid way that no translation fetch in flight to the set has
   been promised
#. the way named by a 2-bit pointer that advances on every translation miss,
   or the lowest way not promised if the pointer's way is promised

A way is promised while a tracker entry that owns a translation fetch for the
same set, or the miss register at edge 14, holds it as its victim. A parity
error in any way of the set makes the access a miss.

Fill buffer
~~~~~~~~~~~

Fills arrive in a two-entry buffer and are served in arrival order, one at a
time. The waiters of a fill replay one a cycle through the replay register,
each carrying the filled line and using it without the pending compare for
its first piece (Protocol models, rule 8). The first replay installs the line,
at edge 2 for a context, edge 4 for a descriptor and edge 12 for a
translation. A fault fill replays every waiter with the fault.

A translation line is 69 bits with its page and way and travels in the
pipeline slot, so its buffer entry is freed when the last waiter has been
issued. A context or descriptor line stays in the buffer until every replay
that carries it has passed edge 4 or edge 6. The fill credit returns when the
entry is freed. A stale fill is dropped at its turn and its credit returns at
once. The same tracker entry then queues the same fetch again, and its
waiters stay parked until the new fill comes.

Kept lines
~~~~~~~~~~

The tracker has two kept slots, which hold context and descriptor lines
that the replays of a request have carried, so that other keys can refill the
shared cache entries without making the request miss again. A slot belongs to
one tracker entry at a time.

================== ======= ==================================================
Register           Bits    Content
================== ======= ==================================================
Owner              3       Tracker entry that owns the slot, and a valid bit
Kept context       102     Context fill payload, and a valid bit
Kept descriptor    247     Descriptor fill payload, and a valid bit
Descriptor number  9       Number of the kept descriptor
================== ======= ==================================================

With two slots this is 728 flops, and the fairness rule below adds 11 (a
starving mark for each entry and the last grant). Each slot's kept context
and kept descriptor have a clock gate of their own, enabled by the copy, and
only the owner and the valid bits are reset and clocked with the tracker. A replay
that carries an OK context or descriptor line copies it while it is in the
replay register, into the slot that its entry owns. An entry that owns no
slot takes a free one at that point, if the fairness rule below allows it.
The slot stays with the entry, whatever invalidations drop, until edge 14
frees the entry after the last piece or a fault status, and then the slot is
free again. Every later replay of the owner takes its context at edge 4 from
the kept line instead of the SRAM, and its descriptor at edge 6 from the kept
line when the kept number equals the descriptor that the context names. The
slot is found at edge 3 and at edge 5 by comparing the replay's entry with
the two owners, and both selects are registered ahead of the two-way
multiplexer. A carried line is used before a kept one. A kept line is never
written to the cache, because only the first replay of a fill installs it. A
kept line is a register and has no parity, so it never reports a parity
error. The number of slots is set by the slice's floorplan: with two, the
routed slice uses 55.8% of its core (runs/rtl_repairs_1), under the
floorplan limit of 57%, and each slot owner still progresses in parallel with
the other.

An entry that owns no slot behaves as if there were no kept lines. Its
replays read the cache, and while other keys overwrite the shared entries it
may fetch the same lines again. Free slots are handed out so that such an
entry cannot lose every race for one. An entry is marked as starving when its
replay carries a line and no slot may be taken. While any entry is starving,
a free slot goes only to the starving entry that follows the last grant in
round-robin order of entry number, and it waits until that entry's next
replay with a line. The order moves on to that entry when it takes the slot
or is freed. Each such step brings the order closer to every starving entry,
and a newly starving entry can only take a place ahead of it, so a starving
entry is next in order after at most seven steps. Every owner finishes and
frees its slot, so the steps keep coming, and the starving entry then gets a
slot when one is freed.

A request whose entry owns a slot and that misses a context, then a
descriptor, then a translation therefore reads each line once. The replay
that carries the translation finds the context and the descriptor in the slot
and answers at least one piece, whatever the host timing and however many
keys share the entries. A request whose first pass hit the caches owns no
slot when it first misses, so its first replay may still read the context and
the descriptor again.

An invalidation reaches a kept line in two ways. The pending compares of
edges 2 and 4 apply to a kept line exactly as to a cache hit, so a replay
under a pending invalidation that covers its kept line misses. And in every
cycle in which the pending register holds an invalidation, the tracker drops
each kept line that it covers, before any copy made in the same cycle:

* a key invalidation drops the kept context of every slot whose owner's
  request has that key
* a descriptor invalidation drops the kept descriptor with that number
* invalidate all drops every kept line

A key invalidation keeps the descriptor, because a kept descriptor is used
only under its own number, and its contents change only by a descriptor
invalidation or invalidate all, as for the descriptor cache. Only the waiters
of a fill that started before the stale mark can copy a line older than the
command. They leave the replay register ahead of the invalidation steps
(section Stale marking), so before the pending register clears, and the drop
removes their copies. No kept line therefore outlives an invalidation that
covers it, and a request accepted after the command keeps only lines fetched
after it (Protocol models, rule 2). A drop clears only the valid bit, so the
slot stays with its owner, and both lines are dropped with the slot when the
owner is freed.

Return queue
~~~~~~~~~~~~

A miss that finds the tracker full goes to the return queue, and replays
from there once an entry is free. A replay that misses again keeps its own
tracker entry and needs no place. The ingress admits a new request only while
a return-queue place is free for it, so edge 14 never waits. A request holds
its place from admission at edge 2 until edge 14 answers it or gives it a
tracker entry, which is 13 cycles. The queue therefore needs at least 13
places, one for every request that can be between the ingress and edge 14,
because fewer places would cap the hit rate at places / 13 a cycle. The slice
has 16.

New requests are taken while the tracker is full, so hits pass up to M held
misses. They wait only while a miss is in the return queue, which is served
first.


Egress queue and stall
----------------------

Each slice holds its responses in an egress queue of 8 entries. The top
merges the eight queues for each engine round-robin and drains them whatever
the pipelines do, so the stall cannot deadlock.

The egress queue sets the stall register when 7 or more of its 8 entries are
in use after an edge. The stall takes effect one edge later, and the one
response that reaches edge 14 in between still enters the queue, so two free
entries are exactly enough. The Protocol models, rule 15, raise the stall only
when no entry is free, because the model's stall acts in the same cycle. The
design's stall register adds a cycle, so it is raised one entry earlier.


Invalidation
------------

The sequencer accepts a command at edge t and runs one invalidation at a time
(Protocol models, rule 1). The command reaches every slice's pending register
at edge t + 3, the bound that the request pipeline allows:

====== ================================================================
Edge   Step
====== ================================================================
t      Command port register
t + 1  Decode into the sequencer's broadcast register
t + 2  Broadcast copy beside each half of the block
t + 3  Slice pending register
t + 4  Outstanding fetches marked stale
t + 6  First invalidation step enters the slice's ingress
====== ================================================================

A request accepted at edge a reaches the slice's ingress register at edge
a + 2 and is compared there with the pending register as loaded at that edge.
For a ≥ t + 1 the compare sees the invalidation, so every request accepted at
least one cycle after the command finds it pending or already applied
(Protocol models, rule 2). A request accepted at the same edge as the command
can see either state. The descriptor compare (edge a + 4) and the page compare
(edge a + 11) come later still, and so does every compare of a request that
waited in a queue.

A hit that matches a pending invalidation is treated as a miss. The slice
applies the invalidation in steps that travel through the pipeline in their
own slots:

============== ===========================================================
Command        Steps
============== ===========================================================
Key            A probe of the context entry, one slot of any kind, then a
               write that clears the entry if the probe found the key's tag
Descriptor     One step that clears entry D[5:0] whatever its tag
Page, 4 KiB    One step that clears all four ways of set IOVA[19:12]
Page, 2 MiB    256 steps that clear all 1,024 translation entries
All            256 steps that clear every context, descriptor and
               translation entry
============== ===========================================================

The pending register is cleared when the last step writes its SRAM, so every
request behind the steps reads the updated entry (Protocol models, rule 11). A
slice may remove more entries than the command names. That costs only a
refetch. For a 2 MiB page, IOVA[20:12] is masked in the pending compare and in
the stale marking.

Stale marking
~~~~~~~~~~~~~

One cycle after the pending register loads, the tracker marks every matching
fetch that has been sent or whose fill waits unstarted in the fill buffer. A
fetch that is still queued is not marked, because it goes out after the mark
and reads the table after the change (Protocol models, rule 6). The mark is on
the fetch, not on the tracker entry. A stale fill is discarded once whatever
its status, the mark goes with it, and every entry that waited on it fetches
again (Protocol models, rule 5). Two cycles pass between the mark and the
first step, so a fill that started before the mark is already in the replay
register and goes first.

Completion
~~~~~~~~~~

The completion is sent once every slice has applied the invalidation and
every request accepted before it has responded with ``last`` (Protocol models,
rules 3 and 4). The sequencer takes these steps:

#. It marks every request held in the crossbar's port queues. Requests
   accepted up to edge t + 2 are marked, so the completion may also wait for
   a few requests accepted after the command.
#. When every marked request has left for its slice, it pulses ``inv_sync``.
   Each slice counts the requests that reached it before ``inv_sync`` and
   those after it in two epochs.
#. Each slice pulses ``inv_done`` when it has applied the invalidation, has
   seen ``inv_sync`` and has no request of the older epoch left.
#. When all eight slices are done, the sequencer marks the responses in the
   crossbar's response buffers and completes the command when they have
   left, in the same cycle as the last of them at the earliest.


Flow control and throughput
---------------------------

Every signal between the top and a slice is registered on both sides. Flow
control across the spine uses credits, never a combinational ready. A credit
loop spends a credit when the sender loads its boundary register and can
spend it again once the freed entry's credit pulse has crossed back. The
fetch and fill loops have one more top register in each direction than the
request and response loops.

=========== ======= ====================================================== ==============
Credit      Depth   Loop                                                   Rate it allows
=========== ======= ====================================================== ==============
Request     8       Lane register (edge 1), ingress register with credit   1 a cycle with
                    register (2), top credit register (3), counter (4),    4 spare
                    next lane load (5): 4 cycles
Response    4       Slice port register (14), top buffer (15), merge into  1 a cycle
                    the port with credit register (16), slice counter
                    (17), next send (18): 4 cycles
Fetch       2       Slice fetch register, top register, fetch engine       2 in about 6
                    queue, its credit register, top register, slice        cycles
                    counter: about 6 cycles
Fill        2       Fill register, broadcast copy, slice fill buffer,      estimated
                    replays, freed entry and credit register, top
                    register, fetch engine counter
=========== ======= ====================================================== ==============

The request depth is 4 for the loop plus 4 to cover the longest routine hold
of the ingress, which is three cycles for the extra pieces of a strided
request and one slot for a replay or invalidation step. The crossbar then
keeps sending through such a hold. The response depth of 4 sustains one
response a cycle from each slice, and the egress queue absorbs merge
conflicts. The fetch depth gives each slice about 0.33 fetches a cycle, 2.7
for eight slices, against a host read port that returns at most one read a
cycle while every fetch needs at least one read. A miss that has no fetch
credit waits in its tracker entry. The fill loop runs through the fill
buffer's replays, so its length depends on the number of waiters. It has not
been measured.

Crossbar
~~~~~~~~

Each engine's port is the head of a two-entry queue. ``te<r>_req_ready`` is a
register, set when the queue will hold at most one request after the edge,
``CONTROL.enable`` is 1 and every slice is ready. Each slice takes the queue
heads that target it round-robin among the four engines, and an engine whose
head waits holds its second request behind it. The lane register and the
response buffer of slice k (four entries, one per response credit) are
clocked from slice k's own branch. Each engine's response port merges the
eight buffer heads that carry its responses round-robin over the slices.

Fetch engine
~~~~~~~~~~~~

The fetch engine holds a two-entry queue for each slice. It picks one request
a cycle round-robin over the slices, gives it the lowest free host read tag,
and keeps that tag for every level of the walk. It issues one host read a
cycle round-robin over the busy tags, and frees a tag in the cycle that its
last response is checked. Host read responses pass a capture register and a
select stage before the fill register. When a response and a descriptor from
the divider are ready together, the response takes the fill register first.

A page table entry is checked for present before its address range, and
context and descriptor addresses are not range checked. The reciprocal of a
loaded descriptor is computed by a serial divider, one descriptor at a time.
The minimum latencies are:

================================================ ===============================
Step                                             Minimum latency
================================================ ===============================
Fetch pushed into its queue at edge p, to its    p + 4
first host read request
Response taken at edge t, to the fill register   t + 2
for a context, a leaf or any fault
Response taken at edge t, to the next level's    t + 3
host read request
Response of a valid descriptor, to its fill      49 to 51 cycles
Response of an invalid descriptor, to its fault  3 to 10 cycles
fill
Fill register at edge f, to the slice's fill     f + 2
buffer
================================================ ===============================

The fill and invalidation buses cross the whole spine, so each half of the
block takes them from its own copy register placed beside its slices
(``g_broadcast[0]`` feeds slices 0, 1, 4 and 5, ``g_broadcast[1]`` slices 2,
3, 6 and 7). A fill therefore reaches every slice one cycle after the copy,
the same for every slice. The copies' 256 data bits load only with a fill and
have no reset.

``host_rd_rsp_ready`` is a register and does not depend on the host's inputs
in the same cycle. It is set only when every slice with a read outstanding
keeps a fill credit to spare, counting the responses in the capture and
select stages and one that may be taken in the current cycle. It is low
while the divider asks for the fill register, and while the divider is busy
and a descriptor read is outstanding. This is conservative. A cycle with
ready high and no response costs ready for one cycle at most.

Throughput
~~~~~~~~~~

Each slice takes one request a cycle and each engine offers one. When the
four engines' keys map to four different slices in every cycle, the block
sustains 4 translations a cycle. With uniformly random keys the crossbar
serves as many requests as there are distinct slices among the four heads.
The expected number is

    8 × (1 − (7/8)\ :sup:`4`) = 8 × 1,695/4,096 = 3.31

A request that loses arbitration keeps its slice for the next cycle, which
lowers the figure slightly, to about 3.3. The workload run of the bench uses
the first pattern.

======================================= ========= ========= ============ ===================
Figure                                  Limit     Planned   Measured     Run
======================================= ========= ========= ============ ===================
Translations a cycle, distinct slices   4.0       4.0       4.0          workload (bench)
Translations a cycle, random keys       none      3.3       not yet      none yet
Hit latency, first piece (cycles)       22        16        not yet      none yet
Hit latency, worst (cycles)             22        19        19           latency (bench)
======================================= ========= ========= ============ ===================

The workload run printed 4,000 translations per 1,000 cycles and the latency
run a worst hit latency of 19 cycles, at seeds 1 to 4.


Clocks
------

========================== ================================= ========= ==================
Clock                      Source                            Period    Modes
========================== ================================= ========= ==================
``core_clk``               port ``core_clk``                 1.0 ns    func, mbist
``ring_clk``               port ``ring_clk``                 10 ns     func, mbist
``scan_clk``               port ``scan_clk``                 2.5 ns    every mode
``scan_ph0`` to            outputs of ``u_test.u_phase0``    5 ns      every mode
``scan_ph3``               to ``u_test.u_phase3``
========================== ================================= ========= ==================

The three source clocks are asynchronous to each other. A slice has one clock
port, ``clk``. The top drives it with the core clock in func and mbist, and
with the slice's phase in shift and capture. The slice's constraints name
that clock ``core_clk`` in func and mbist and ``scan_ph`` in shift and
capture. The phase clocks are defined in every mode, because ``u_test``'s own
flops run on them.

Clock branches
~~~~~~~~~~~~~~

``u_test`` drives ten branches: one for each slice, ``clk_core`` for the
top's own logic and ``clk_ring`` for the ring. Each branch is built from kit
cells in this order:

#. The phase of its group, phase k for slices k and k + 4 and phase 0 for the
   core and ring branches.
#. For groups 1 to 3, a copy mux that selects phase 0 in capture.
#. The test side: a clock gate enabled by ``test_mode`` (``u_group_gate``),
   ANDed with ``group_pass`` (``u_group_hold``), so the group clock is low in
   func and mbist.
#. The branch select: ``core_clk`` (or ``ring_clk``) through a clock gate
   enabled once test mode has been left (``u_function_gate``), ORed with the
   group clock (``u_join``).
#. A stop gate, a clock gate whose enable comes from the capture sequencer
   and whose test enable is the inverted ``test_mode``, so it always passes in
   func and mbist.

Both sides of each branch are clock gates on their own source clocks, so a
change of ``test_mode`` while a source clock is high takes effect only after
that clock falls, and no pulse is shortened. On entry the functional side
closes at the next low of its source clock and the test side opens at the
next low of its phase.

Leaving test mode is sequenced on ``core_clk``. A phase that was running
ends its pulse whole, because its test-side gate closes at the phase's next
low. A phase that a stopped ``scan_clk`` left high would keep its gate open,
so ``group_pass`` forces every test side low at the fourth ``core_clk`` edge
after ``test_mode`` falls. That is at least 3 ns later, so after the end of
any phase pulse at 400 MHz. The core and slice branches follow ``core_clk``
from the sixth edge, and the ring branch follows ``ring_clk`` within five
``ring_clk`` edges. The stages that count these edges (``u_leave_sync``,
``left_delay`` and ``u_ring_leave_sync``) start from ``test_left``, which is
held low in test mode, and are clocked by ``core_clk`` or ``ring_clk`` ORed with ``scan_clk`` ANDed with
``test_mode`` (``u_leave_scan``, a plain AND gate, so it ends a ``scan_clk``
pulse as soon as ``test_mode`` falls and never holds the join high), so that
every register has a clock in every mode. The ring branch's test side is
closed by the same ``group_pass``, so ``core_clk`` must run whenever the ring
branch is to start: after power-up and after test mode, give ``core_clk`` at
least four edges before the ring reset's cycles are counted. The functional constraints set ``group_pass`` to 0 by case analysis,
which the assertion ``group_closed`` checks from the fourth ``core_clk`` edge
on. Case analysis on ``test_mode`` leaves no register without a clock.

A mux with synchronizers would have left the synchronizers of its stopped side
unclocked in every mode. ``gmtt_clock_mux`` is used only for the three
phase-copy muxes. Each side of a copy mux switches on its own synchronized
select, and both sides can be on for up to two cycles of the slower clock
after the select moves. That is safe, because the copy muxes switch only while
the stop gates are closed. A mux resets to its own phase.

Below the branches, each slice starts its tree at its own root gate, and the
crossbar, the sequencer and the fetch engine have their own gates on
``clk_core``. The top's lane and response registers for slice k are on slice
k's branch.

Phase divider
~~~~~~~~~~~~~

The tester drives ``scan_clk`` at 400 MHz with a 50% duty cycle. Flop A
toggles on its rising edge and flop B copies A on its falling edge. Flops C
and D follow them with the complements, C copying A on the rising edge and D
copying C on the falling edge. The phases are ``scan_ph0`` = A,
``scan_ph1`` = B, ``scan_ph2`` = C and ``scan_ph3`` = D, each driven through
its own buffer cell so that the constraints can define them on a cell output.
All four flops are cleared together, so every phase rests low when the
divider stops, and a stop lands only where a phase falls anyway. Phase k rises k × 1.25
ns after phase 0 at every corner, because the spacing comes from the edges of
``scan_clk`` and not from delay cells.

Phase k clocks slices k and k + 4 and the top's lane and response registers
for those two slices. The top's other flops and the ring are on phase 0. So in
shift no more than a quarter of the slices' flops switch at one edge. The
output ``scan_phase_out`` is phase 0 ANDed with ``test_mode``.

The divider and the capture sequencer are held at zero while ``test_mode`` is
0 or the ``core_rst_n`` pin is low. Both pins are registered together on
``scan_clk`` (``divider_start``), and every flop of the divider and the
sequencer is released by that one register, so they start at the same edge.
In test mode the tester starts them by raising ``test_mode`` with
``core_rst_n`` high, or by releasing ``core_rst_n`` with ``scan_clk``
running, and the first shift edge comes 7 to 8 ``scan_clk`` cycles later.
Hold ``scan_en`` at 1 when the divider starts (when ``test_mode`` rises, or
when ``core_rst_n`` is released in test mode), because the sequencer starts
in shift and begins a capture at the first edge that samples ``scan_en`` low.
``core_rst_n`` must then stay high for the whole test session, because it
stops the divider. The divider is cleared on ``scan_clk`` edges, so after
test mode is left with ``scan_clk`` stopped it keeps its state until
``scan_clk`` runs again. Run ``scan_clk`` for at least one cycle with
``test_mode`` low before the next entry, so that the start register is
cleared and the next start again comes through it. ``core_clk`` and
``ring_clk`` must be low or running in test mode and never held high, because
a clock gate whose clock is held high keeps its latch closed and would hold
the branch high.

Capture sequencing
~~~~~~~~~~~~~~~~~~

``scan_en`` is sampled on rising edges of ``scan_clk`` by the capture
sequencer, without a synchronizer. The internal enable ``scan_en_int`` is the sequencer's shift enable ANDed
with ``test_mode``, so it is 0 in func and mbist whatever state a stopped
``scan_clk`` left the sequencer in. It drives
every scan flop, the test enable of the slices' root gates and the top's unit
gates, and the slices' ``scan_en`` pins. Edge k is the first rising edge of
``scan_clk`` that samples ``scan_en`` low.

================================================= ==================================
Edge                                              Step
================================================= ==================================
k                                                 Copy muxes start to select phase 0
First edge from k on where phase 0 falls          Stop gates of groups 0 and 1 close
One edge later                                    Stop gates of groups 2 and 3 close
k + 3                                             ``scan_en_int`` falls
First edge from k + 5 on where phase 0 falls      Every stop gate opens
k + 6 or k + 7                                    One capture pulse, a rising edge of
                                                  phase 0 on every group
Next edge where phase 0 falls                     Every stop gate closes
================================================= ==================================

The round of four phase pulses in progress when ``scan_en`` falls finishes,
so every group gets the same number of shift pulses. From the change of
``scan_en`` to the capture pulse takes at most 7.95 ``scan_clk`` cycles. Edge
m is the first rising edge that samples ``scan_en`` high again.

================================================= ==================================
Edge                                              Step
================================================= ==================================
m                                                 Copy muxes select their own phase
m + 1                                             ``scan_en_int`` rises
First edge from m + 5 on where phase 0 falls      Stop gates of groups 0 and 1 open
One edge later                                    Stop gates of groups 2 and 3 open
================================================= ==================================

The first shift pulse after the return is on phase 0, and it comes at most
7.9 ``scan_clk`` cycles after the change of ``scan_en``. Because the phases
are stopped whenever ``scan_en_int`` or a mux select changes, no shift or
capture edge sees a changing enable, and the capture paths between phase
groups are aligned.

These flops are not on the scan chains, because they steer the test clocks
and resets: the two reset synchronizers, the phase divider, the capture
sequencer and the select synchronizers of the three phase-copy muxes.

Clock gating and budgets
~~~~~~~~~~~~~~~~~~~~~~~~

Each slice's tree and each top unit's tree starts at a clock gate that is
enabled while the unit has work or is in reset. The test enable of these
gates is ``scan_en_int``. The credit counters and input queues that must see
every pulse from across the boundary run outside the unit gates. So do the
port registers of ``u_xbar`` (its request queues) and ``u_inval`` (its
command register and ``cmd_ready``), because a unit gate at the head of a
tree is clocked about 230 ps before the registers, and a port's budget leaves
no room for that. The unit gates of these two units therefore open from their
own registers, the edge after a request or command is taken. The port
registers have small gates of their own near them, listed below.

At the top, every register group that holds its value most of the time has
a gate of its own below its branch's stop gate, 79 gates over 6,114 flops.
Each gate's enable is the group's write enable, or reset, and its test
enable is ``scan_en_int``.

======================================== ====== ============== ==============================
Group                                    Gates  Branch         Enable
======================================== ====== ============== ==============================
Response buffer entries                  32     slice k        slice k's ``rsp_valid`` into
(``u_xbar.g_buffer[k]``)                                       the entry at the write pointer
Lane registers (``u_xbar.g_arbiter[k]``) 8      slice k        a send to slice k
Boundary fetch registers                 8      slice k        slice k's ``fetch_valid``
(``g_boundary[k]``)
Fetch queue head and tail                16     core           the head's or tail's load
(``u_fetch.g_queue``)
Broadcast copies of fill and             4      core           ``fill_valid``, ``inv_valid``
invalidation (``g_broadcast``)
Request queue places, head and tail      8      core           a pop or a request written
(``u_xbar.g_port``)                                            into the place
Command register (``u_inval``)           1      core           an accepted command
Ring configuration and status copies     2      core           the handshake's load
(``u_ring``)
======================================== ====== ============== ==============================

The registers that must see every cycle stay on the free branches: the
valid, older and pointer bits of the queues and buffers, credit counters and
credit pulses, ``req_ready`` and ``cmd_ready``, the status copies from the
slices, the ring's activity counters and the reset synchronizers, 486 flops
on the slice and core branches. The request queue places and the command
register now load only on an accepted transfer, so their gates' enables come
from ``te<r>_req_valid`` and ``cmd_valid`` within the port budgets, while
the valid bits and ready registers stay on the free core branch.

Inside the slice, the register groups that hold their value most of the
time have gates of their own ahead of the root gate: each of the eight input
queue entries, the edge-2 slot, each of the two fill buffer entries, the
kept context and the kept descriptor of each kept slot, and the pending
invalidation register. Each gate's enable is the group's write
enable, which drove its hold multiplexers before, and its test enable is
``scan_en``. The enables from the slice's ports reach these gates within the
cycle with at least 231 ps of setup at SS (run idle_power_2). The pointers,
counters and credits of these units stay on the free clock, 71 flops in all.

Insertion delay and skew are measured over every core-clock sink through the
hierarchy, SRAM clock pins included, at SS with the 5% derates and with the
common path credited. The top's own sinks are balanced to the slices' sinks.

=========================== ========= ========================================
Budget                      Value     Share
=========================== ========= ========================================
Insertion, top to slice     300 ps    root, branch cells, spine branches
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

================= ========= ========= ========= ======================
Figure            Limit     Planned   Measured  Run
================= ========= ========= ========= ======================
Insertion delay   595 ps    583 ps    not yet   hierarchy clock script
Skew              100 ps    95 ps     not yet   hierarchy clock script
================= ========= ========= ========= ======================

No clock tree has been built yet, so neither figure has been measured.


Timing budgets
--------------

All targets hold at SS, 0.63 V, 100 C with OCV, hold at FF too, with 30 ps of
setup and 8 ps of hold uncertainty. A top port budget counts from the clock
arrival at one reference register, the register of the top's own that lies
nearest the clock's mean arrival at every corner, in every mode and for every
clock. The slices' registers are left out. The top's own runs and the flat run
take the same registers, so both see one reference. Until the top's
register-group gates, ``core_clk`` also left out the crossbar's lane and
response registers and the boundary registers on the slice branches. The
gates moved that narrower reference 4.0 ps off the sign-off's mean at FF
(``runs/signoff_top_8``), so it was dropped. A slice port
budget counts from the mean arrival at the slice's registers.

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
has a register on the block side, placed at its pin. The command port loads
``cmd_valid`` and ``cmd_data`` into a register before any decode, and the host
read request drives its pins straight from flops. Ports are driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. In shift and capture the chain
ports of slice s are timed against phase s mod 4 and every other port against
phase 0. These budgets count from the register nearest each phase's mean
clock arrival, not from ``scan_phase_out`` at its pin, so the integration
notes give the tester windows from that pin narrowed by the offset between
the two at every corner, which ``make scan-windows`` measures and checks.

The capture sequencer samples ``scan_en`` on ``scan_clk`` without a
synchronizer, so ``scan_en`` is a timed input. The path from the sequencer's
flop to ``scan_en_int`` at every scan flop would be checked against the next
phase edge, 1.25 ns later. No branch clock rises from one ``scan_clk`` cycle
before a change of ``scan_en_int`` to one cycle after it, which the RTL's
``enable_window`` assertion checks, so the first edge that can load the new
value comes 3.75 ns after the launch. The shift and capture constraints
bound the path by that figure, with both clock latencies counted. The same
window bounds its hold. The last branch edge that loads the old value comes
more than one ``scan_clk`` period before the launch, so the constraints let
the new value arrive up to 2.5 ns before the launching edge. The default
check at that edge found the scan enable 52.5 ps short at SS
(``runs/signoff_top_8``) once the crossbar's entries took their clock
through their register-group gates.

Slice ports
~~~~~~~~~~~

Every boundary signal is registered on both sides, and the top's lane and
response registers for a slice hang on that slice's own clock branch. A slice
input's path outside the slice is the top register's clock-to-output plus a
port buffer and the wire across the spine edge and the channel. Its estimate
at SS with derates is:

============================================== ========
Term                                           Estimate
============================================== ========
Clock offset of the top register against the   25 ps
slice's port registers
Clock to output of the top register            60 ps
Port buffer and up to 50 um of buffered wire   150 ps
Total                                          235 ps
============================================== ========

The slice's functional input and output delays are set to 300 ps in func and
mbist, which leaves the top 300 − 235 = 65 ps of margin for its placement.
The slice keeps 1,000 − 300 − 30 = 670 ps for the path between a pin and its
port register, which needs about 100 ps. An output path is symmetric: the
slice has 670 ps for clock-to-output and the wire to its pin, and the top has
300 ps for the channel wire, its setup and the clock offset.

The test ports (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` and the
MBIST ports) are set to 40% of the period of the clock that times them in
every mode, 400 ps in func and mbist. In shift and capture every port,
functional or test, is timed against the slice's phase at 40% of 5 ns,
2.0 ns, the budget that the top's own scan ports get at its pins.


Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through three-stage synchronizers in the top. In test mode the synchronizers
are bypassed from the pin by kit cells (``u_bypass_invert`` and ``u_bypass``),
so that a constant ``test_mode`` blocks the other path for the timer. Every
other flop has a synchronous reset, because ASAP7 has no scan flop with an
asynchronous one. Each slice's ``rst_n`` is the core reset copied by one
register on the slice's own branch, so it is synchronous to ``clk``. The clock
gates of the crossbar, the sequencer, the fetch engine and every slice are
enabled while their reset is asserted, so every ``ready`` output is low from
the first edge of a core reset.

Datapath registers (queue entries, the divide and split data, the response
and fill data, the broadcast copies' data) have no reset, because their
contents are used only under a valid or state flop that does. In the divide
and split alone this saves about 1,370 cells.

============================ ============================================================
Reset                        Effect
============================ ============================================================
``core_rst_n`` alone         Resets the crossbar, fetch engine, sequencer, the core side
                             of the ring handshakes and every slice. Requests and
                             commands accepted before it get no response and no
                             completion. The host drops every outstanding read. The
                             SRAMs keep their contents, so each slice then clears them.
                             The ring keeps the configuration, and its handshake
                             delivers it to the core again without software.
``ring_rst_n`` alone         Resets the ring nodes, the node 0 registers and the ring
                             side of the handshakes. Frames in flight are lost. The
                             configuration returns to 0, and once ``CONTROL.enable`` = 0
                             reaches the core no request is accepted. Requests already
                             accepted are answered, but a miss after the reset values
                             reach the core walks from address 0, so stop traffic before
                             a ring reset.
Both                         The effects of both rows. After release the core waits for
                             software to write ``CONTROL.enable``.
============================ ============================================================

The node 0 registers live in the ring domain. A toggle handshake runs
continuously and copies them into the core, and its hold register changes only
together with a request toggle, so the core never samples it while it moves.
A reset of one domain alone therefore can neither replay a write nor apply one
that the other side has cleared.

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
Reset register on the slice's branch                           1          none
Clock gate opens, resetting edge at every flop                 1          1
Sum                                                            3          2
Minimum length                                                 8          4
============================================================== ========== ==========

So ``core_rst_n`` must be low for at least 8 ``core_clk`` cycles and
``ring_rst_n`` for at least 4 ``ring_clk`` cycles. After power-up and after
test mode the branches start only when the exit sequence of section Clock
branches has run, up to six ``core_clk`` and five ``ring_clk`` edges later,
so a reset there must be 14 and 9 cycles long. The requester, command and
host outputs are closed by the core reset synchronizer, which asserts without
a clock, so they are inactive from the start of the reset. These lengths are kept from
the plan, which leaves 5 and 2 cycles over the path. The reset run of the
bench applies both at these lengths, alone and together, in mid-traffic and
from random states.

SRAM clear and ready
~~~~~~~~~~~~~~~~~~~~

After every core reset each slice writes zeros to all six SRAMs, one address
a cycle in parallel. The 256-word memories take 256 cycles and the 64x256
the first 64 of them. The slice's credits stay at zero until the clear has
finished. It then raises ``ready`` and returns its 8 request and 2 fill
credits, one a cycle.

================================================ =========== =========================
Event                                            Edge after  Measured
                                                 release
================================================ =========== =========================
Synchronizer output rises                        3
Slice reset released (branch register)           4
SRAM clear ends, slice ``ready``                 260
Top's copy of every slice's ``ready``            261
``te<r>_req_ready`` and ``cmd_ready`` rise        262
First request accepted                           263         263, reset run (bench)
================================================ =========== =========================

The requester ports also wait for ``CONTROL.enable``, which the ring's
handshake delivers well within this time after a core reset alone. The plan
estimated 266 edges for the same event.

A four-state simulation that starts with every flop and SRAM word unknown
(``make xcheck``) holds both resets for 40 core cycles and then watches the
idle block for 2,000 cycles. No control output of the top or of any slice
was unknown in any of them, on the RTL, with the slice's final netlist in
the top's RTL, and with both final netlists (commit 2d51f12, layouts of
signoff_slice_3 and signoff_top_5). Before the first edge 151 of the 152
control bits are unknown.

MBIST runs from ``mbist_en``, which the top copies on each slice's branch.
While it is high the slice's ``ready`` is low and the top accepts no request.
When ``mbist_en`` falls the clear runs again and ``ready`` rises, and credits
already held by the top are not returned a second time. Every accepted
request must have been answered and every command completed when ``mbist_en``
rises.

Nothing may be sent on the ring until four ``ring_clk`` cycles after
``ring_rst_n`` rises, three for the synchronizer and one for the first node.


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

In test mode every functional ready and valid output is held at 0 at the
pins, and every functional valid input is ignored, those of the ring
included. In capture the muxes of
phases 1 to 3 select phase 0. In shift the functional D pins see the phase
offsets as hold paths, because ASAP7's scan flops time D whatever SE holds.
The shift constraints except those paths with their reason, and the shift
simulation checks the chains.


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

Top chain 0 is the longest, because every top flop outside the slices' lane
and response registers is on phase 0.

A top chain visits its clock branches one after another: chain 0 takes the
lane and response registers of slices 0 and 4, then the core branch and
then the ring's, and chains 1 to 3 take their two slice branches. Within a
branch the flops follow their placement. The branches of a phase group
reach their flops through different trees in shift, so each of the six
crossings between branches has two HB4xp67 hold cells in front of the next
flop's scan input, about 70 ps at FF.

Each slice's MBIST engine runs March C- on its six SRAMs in parallel at the
core clock, started by the rising edge of ``mbist_en``. The test has 10
operations a word, so the 256-word memories take 10 × 256 = 2,560 cycles and
the 64x256 640 cycles. ``mbist_done`` and ``mbist_fail`` hold until
``mbist_en`` falls, and then the clear runs. Results for each memory are read
through the ring.

============================== ========== ============================ ============================
Figure                         Planned    Measured                     Run
============================== ========== ============================ ============================
Longest slice chain (flops)    1,600      3,142                        slice_route_3
Longest top chain (flops)      not        7,417 (chains 1 to 3: 960)   top_place_4
                               planned
Pattern through every chain    36 of 36   36 of 36 loaded, captured    shift_top_1
                                          and unloaded, both reset
                                          alignments
MBIST duration (cycles)        2,570      2,565 on the RTL and on      bench run mbist,
                                          both levels' netlists        signoff_slice_3,
                                                                       signoff_top_5
============================== ========== ============================ ============================

Shift power
~~~~~~~~~~~

The phase stagger spreads the shift current over the period. Each group's
flops, their logic and its clock branch switch in the quarter after the
group's edge, and only the falling half of each branch's clock lands in the
quarter two later. The bench's ``+test=shift_power`` case gives the activity:
it shifts alternating bits into every chain, timed from ``scan_phase_out``,
and its 2 us window starts once the longest chain has filled, so every flop
toggles in every round. The sign-off's power and IR checks run over that
window in shift mode (``make shift-power-slice`` and ``make shift-power-top``,
with ``signoff/gmtt_slice_shift.toml`` and ``signoff/gmtt_top_shift.toml``).

``make shift-charge`` then places each cell of the per-instance power in the
group whose edge switches it: a slice as a whole in group s mod 4, clock
cells by their stop gate, flops by their clock and logic by the flops that
feed it. A group's energy per period divided by the supply is the charge
that it draws in its quarter of 1.25 ns. The figures are at TT, 0.7 V, the
sign-off's power corner, and rest on typical SRAM models, so they are
estimates. They were taken on the final layouts by the release run
(release_1); the figures of the earlier layouts (shift_power_1) differ by
under 1.5%.

==================================== ================ =====================
Charge in a quarter period (pC)      Standard cells   With SRAMs at their
                                                      full-access power
==================================== ================ =====================
Group 0 (slices 0 and 4, top logic)  430.2            1,003.2
Group 1 (slices 1 and 5)             326.8            899.7
Group 2 (slices 2 and 6)             332.4            905.4
Group 3 (slices 3 and 7)             332.4            905.4
Peak quarter, staggered              430.2            1,003.2
Peak quarter, every chain at once    1,369.5          3,661.4
==================================== ================ =====================

With the stagger the worst quarter draws 430 pC, about 0.34 A over its
1.25 ns, against 1,370 pC when every chain is clocked on one edge, 3.18
times as much. In shift a slice takes 58.07 mW and the block 487.1 mW,
against 567.5 mW in the workload. The static drop in shift is 0.297% on VDD
and 0.304% on VSS in the slice, within its 0.6%, and 1.028% and 1.401% at
the top, within its 1.8%; at 1.25 times the shift power the levels sum to
1.66% and 2.13%, within 3% (run release_1, ``make ir-sum-shift``).


Floorplan
---------

Slices 0 to 3 form the north row and slices 4 to 7 the south row, each from
west to east. The south row is the north row mirrored about the x axis, so
every slice's port edge faces the central spine, which holds the top's logic.

Slice outline
~~~~~~~~~~~~~

The slice's SRAMs take 4 × 702.2 (256x64) + 1,404.5 (256x128) + 1,556.1
(64x256) = 5,770 um\ :sup:`2`. The plan estimated 26,000 cells in 3,900
um\ :sup:`2` and an outline of 190 × 95 um. The first synthesis gave more than
twice the cells (section Miss tracker). Most of them are registers and their
hold multiplexers, because ASAP7 has no flop with an enable.

The outline is derived from the routed slice of run slice_route_1, whose
standard cells, taps, clock tree and hold cells take 9,998.5 um\ :sup:`2`
without fill. At 54% utilization:

    (5,769.5 + 9,998.5) / 0.54 = 29,200 um\ :sup:`2`

A 2:1 rectangle of that area has a height of sqrt(29,200 / 2) = 120.8 um, so
the core is 241.7 × 120.8 um. On the placement grid (0.054 um sites, 0.27 um
rows) the core is 241.056 × 120.420 um, and with 1.08 um margins the slice
outline is 243.216 × 122.580 um. The routed slice fills 54.3% of that core.

The ports stand on the long edge toward the spine. The macros stand along the
far long edge and one short end with their pins toward the logic. The free
width is shared among the three pin channels by the signal pins that face
each one, so the channel between the context and descriptor SRAMs, which
faces 786 pins, is 68.26 um wide, and the two channels between the ways,
which face 276 pins each, are 23.92 um wide. The standard cells fill the half
next to the ports.

Die and spine
~~~~~~~~~~~~~

A row is four slices and three channels. With channels of 12 um, the largest
allowed, a row is 4 × 243.216 + 3 × 12 = 1,008.9 um. The flow uses 10 um
channels and 4 um at each edge, so the die is 4 + 4 × 243.216 + 3 × 10 + 4 =
1,010.9 um wide, 1,010.880 um on the placement grid.

The spine is sized by its east-west wires rather than by its cells. About
1,900 wires cross its centre. On the horizontal layers M4 (48 nm pitch) and
M6 (64 nm pitch) an 80 um spine has 80 / 0.048 + 80 / 0.064 = 1,667 + 1,250 =
2,917 tracks, so the wires take 65% of the raw tracks. Vias down to the slice
pins and the turns into them take more, so part of the wires run on M2. The
spine is 80 um. The die is then 4 + 2 × 122.580 + 80 + 4 = 333.16 um high,
333.180 um on the placement grid. The top's detailed route of run
top_route_1 finished with no markers on this spine.

=================== ==================== =============================== ============================
Item                Planned              Measured                        Run
=================== ==================== =============================== ============================
Slice cells         58,000               57,460 synthesized, 70,155      slice_route_3
                                         routed
Slice cell area     3,900 um\ :sup:`2`   10,414.8 um\ :sup:`2` routed     slice_route_3
Slice outline       190 × 95 um          243.216 × 122.580 um            slice_route_1
Slice utilization   54%                  55.8% routed                    slice_route_3
Top cells           37,500               37,406 synthesized, 64,238      top_route_1
                                         routed
Channels            at most 12 um        10 um                           top_route_1
Spine height        80 um                80 um                           top_route_1
Die                 820 × 300 um         1,010.880 × 333.180 um          top_route_1
=================== ==================== =============================== ============================

Pin sides and layers
~~~~~~~~~~~~~~~~~~~~

Requester ports are on the north edge, 812 pins. Host read and command ports
are on the west edge, 668 pins. Ring and test ports are on the south edge,
with ``core_clk`` and ``core_rst_n`` at its centre. The crossbar sits at the
centre of the spine below the requester pins, and the fetch engine and
sequencer at its west end beside their ports.

Slices route on M1 to M6 and the top on M1 to M7. Requester wires cross the
north row on M7, and test and ring wires cross the south row on M7.

Over the north row the slices' M7 supply straps take half of M7, and a track
must keep clear of them by its spacing, so about 5 free tracks remain per
micron. The requester pins are therefore spread evenly over a window of 320 um,
centred on the mean place that the pin placer gives them and in its order,
which holds 1,644 free tracks (figure ``requester_pin_tracks`` of the
placement), so the 812 wires take half of them. Packed into the 80 um above
the crossbar, as the pin placer left them, the wires detoured up to 54 um along
the edge, and one input broke the slew limit (run release_1).

The global route keeps half of every layer for the detailed router. The wires
that cross the spine take 65% of the raw M4 and M6 tracks, so the route counts
about 30,000 tracks of overflow at the crossbar, which the detailed route clears
without a marker. A reserve of a quarter on M4 to M7 cleared that overflow, but
the clock branch nets then lost their M6 routes and the skew through the
hierarchy grew by 49 ps (run top_route_8).


Power
-----

A slice's grid has M1 and M2 rails and M5 and M6 straps, and ends in 28 M6
straps of each rail that are its supply pins. The top adds M7 straps over the
whole block and M8 and M9 meshes under a bump array at a 50 um pitch. The
bumps stand on one 50 um grid from (25, 25) um, and VDD and VSS alternate in
both directions as a checkerboard, with VDD at (25, 25) um. No two bumps of
either rail stand closer than 50 um, and the nearest bumps of one rail are
70.7 um apart on the diagonal. The die of 1,010.880 × 333.180 um holds 20 × 7
sites, 70 of each rail, which ``flow/gmtt_top/bumps.csv`` lists. Rails on
alternate rows or columns would leave points 55.9 um from the nearest bump of
a rail, where the checkerboard leaves none farther than 50 um, and every slice
has bumps of both rails above it.

======= ============ ========== ============== ================ ====================
Layer   Direction    Width      Pitch per rail Metal per rail   Cuts to the layer
                                                                below
======= ============ ========== ============== ================ ====================
M9      vertical     2 um       6.25 um        32%              17 × 18 (V8)
M8      horizontal   2 um       6.25 um        32%              26 × 7 (V7)
M7      vertical     0.544 um   2.176 um       25%              3 × 7 (V6)
                                over slices,   over slices,
                                4.352 um       12.5% elsewhere
                                elsewhere
M6      horizontal   0.288 um   4.32 um        6.7%             slice pins
======= ============ ========== ============== ================ ====================

On M8 and M9, VDD and VSS straps alternate with gaps of 1.125 um, which keeps
the deck's 1 um between wide straps, and 2 um is the widest strap the layers
allow. Eight mesh pitches make one bump pitch, so every bump sees the straps
alike: a VDD strap runs through each bump centre and VSS straps pass 3.125 um
either side. A bump's pad of 16 um therefore covers three VDD straps at a VDD
site and two VSS straps at a VSS site, and the sign-off feeds each bump at
points 2 um apart along those straps under its pad (``make bumps``). Over the
slices, where the top routes on M7 alone, M7 gives half its tracks to supply.
Over the spine and the channels it gives a quarter, because the top's vertical
wires there would otherwise crowd onto M3 and M5. The floorplan check fails on
a bump map that breaks the 50 um pitch, a pad off the die or over no strap of
its rail, and a feed point outside its rail's pads.

Each SRAM counts at its full-access power: 5 mW for a 256x64 and 8 mW for a
256x128 or 64x256. A slice draws 4 × 5 + 8 + 8 = 36 mW in its SRAMs, about
36 / 0.0284 = 1.3 W/mm\ :sup:`2` over its outline. The eight slices draw 288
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

The top's grid is sized for the workload's power in the top's sign-off, 567.1
mW at TT: 8 × 68.3 mW in the slices and 20.7 mW in the top's own cells. That
is 810 mA in each rail, or 11.6 mA for each of a rail's 70 bumps. The slices
draw 68.3 mW / 0.7 V over 243.2 × 122.6 um, which is 3.27 uA/um\ :sup:`2`, and
a bump of one rail serves 50 × 100 = 5,000 um\ :sup:`2`, so a bump above the
slices carries I = 16.4 mA. The sign-off uses these resistances:

=============== ==================
Layer           Resistance
=============== ==================
M6              0.38 Ω/sq
M7, M8, M9      0.401 Ω/sq
V6, V7          8.2 Ω a cut
V8              6.3 Ω a cut
=============== ==================

The drop from a bump to the slice pins below it is taken segment by segment:

#. M8 and M9. A rail's 2 um straps every 6.25 um give each layer 0.401 × 6.25
   / 2 = 1.25 Ω/sq along its straps, and the two layers together act as a sheet
   of R\ :sub:`s` = 1.25 Ω/sq. A bump feeds its 5,000 um\ :sup:`2`, taken as a
   disc of radius R = 39.9 um, from its pad, taken as a disc of r = 9.0 um:
   I × R\ :sub:`s` / 2π × (ln(R / r) − (1 − r\ :sup:`2` / R\ :sup:`2`) / 2) =
   16.4 mA × 1.25 Ω / 2π × 1.02 = 3.3 mV.
#. V8. A crossing of a rail's M8 and M9 straps holds 306 cuts, 0.021 Ω, and
   serves 6.25 × 6.25 = 39 um\ :sup:`2`, 0.13 mA: 3 uV.
#. V7. A crossing of a rail's M7 and M8 straps holds 182 cuts, 0.045 Ω, and
   serves 2.176 × 6.25 = 13.6 um\ :sup:`2`, 45 uA: 2 uV.
#. M7. A strap has 0.401 / 0.544 = 0.74 Ω/um. Between two M8 straps of its
   rail, 6.25 um apart, it feeds the slice pins it crosses, 3.27 × 2.176 × 4.32
   = 31 uA at each. A crossing at the strap's midpoint takes half of that from
   each end over 3.1 um: 15.5 uA × 3.1 × 0.74 Ω = 0.04 mV.
#. V6. A crossing with a slice pin holds 21 cuts, 0.39 Ω, at 31 uA: 0.01 mV.

The sum is about 3.4 mV, 0.5% of 0.7 V, against the top's 1.8%.

The sign-off's analysis draws the current of a hardened block elsewhere. It
joins each slice into one node, which connects to the centre of each of the
slice's pin shapes. A slice's pins are straps that span its width, so all of
its 97.6 mA per rail is drawn at 28 points on its centre line, and the grid
must bring about 0.8 mA per um of that line down through the V6 crossings
next to it and along the M6 pins from those crossings to the centre. That
path, not the mesh, sets the measured drop. It is the reason for the dense M7
straps and the full 3 × 7 V6 arrays: the nearest crossing of each rail then
stands at most 1.1 um from a slice's centre and holds 21 cuts, where the first
grid had 6 cuts up to 2.1 um away. The sign-off measures 8.15 mV (1.16%) on
VDD and 11.1 mV (1.59%) on VSS, both at the centre line of ``u_slice7``, and
slice and top together reach 1.89% and 2.43% at 1.25 times the workload's
power, against 3% (run signoff_top_11 and ``make ir-sum``).

=========================== ============ ============ ================ ============================
Figure                      Limit        Planned      Measured         Run
=========================== ============ ============ ================ ============================
Static IR, slice, workload  0.6%         0.6%         0.36% VSS        signoff_slice_7
Static IR, top, workload    1.8%         0.5%         1.59% VSS        signoff_top_11
Static IR, shift            as above     as above     slice 0.30%,     shift-power runs on the
                                                      top 1.43% (VSS)  layouts of 41795d1
Idle standard-cell power    15% of full  under 15%    7.2%, block;     idle-power on signoff_top_11
                            load                      top's own 50.8%
SLVT cells, slice           28%          under 28%    8.6% routed      check-final at 41795d1
SLVT cells, top             28%          under 28%    15.5% routed     check-final at 41795d1
Slice cells                 116,000      58,000       57,460           slice_route_3
Top cells                   75,000       37,500       31,269           top_route_11
Slice area (um2)            29,900       29,813       29,813           slice_route_1
Die area (um2)              343,000      336,805      336,805          top_route_1
Miss tracker depth M        8 to 24      16           8                first synthesis
=========================== ============ ============ ================ ============================

The first plan estimated 26,000 cells for a slice and 17,000 for the top's
own logic. Both were exceeded by more than twice at the first synthesis, so
the planned sizes were reset to what that synthesis measured, and the limits
are twice these. The outlines are frozen at RTL freeze: a change that needs
more area must find it inside them. No function was cut or padded to reach a
size.

Idle power is held down by the clock gates at the root of every slice and top
unit, and at both levels by the gates of the register groups. With no requests
only the ungated branches, the gate enables, the credit counters and the
clock-domain handshakes toggle.


RTL freeze
----------

The RTL is frozen at commit b8eb108, the last commit that changed ``rtl/``. The
slice outline of 243.216 × 122.580 um and the die of 1,010.880 × 333.180 um,
derived in section Floorplan, are frozen with it. A later change to ``rtl/``
needs a reason from a sign-off report, a review finding or a failing test,
and the commit that makes it must quote that reason.

One change followed the freeze. The top's first sign-off timed the command
port into ``u_inval``'s root clock gate at -121.0 ps (setup, func, SS:
``u_test.u_inval_gate.u_cell/ENA`` from ``cmd_valid``) and the request ports
into ``u_xbar``'s at -54.9 ps, so the port registers of both units were moved
onto the ungated core branch (section Clock gating and budgets). The same sign-off
timed ``core_rst_n`` into the phase divider at -1,667.2 ps (setup, shift, SS:
``u_test.divider_b$_SDFF_NP0_/D``), because the divider is clocked at the
root of ``scan_clk``'s tree, so the pin is now registered on ``scan_clk``
before it starts the divider and the sequencer (section Phase divider). The
sequencer also keeps its own copy of the divider's first stage, because it
read that stage at -382.8 ps of hold (shift, SS: ``u_test.run[3]`` from
``u_test.divider_a``), being clocked with the phase registers.

Three more changes followed. The slice's register groups and then the top's
were given clock gates (section Clock gating and budgets), because with no
requests the slice drew 17.8% of its full-load standard-cell power, 1.07 mW
of it in the 872 flops of the input queue, and the top's own cells 76.4%,
7.41 mW of it in the clock tree and 5.22 mW in the crossbar (run
idle_power_1). The test side of every clock
branch became a clock gate and the divider was given its complement flops
(sections Clock branches and Phase divider), because leaving test mode with
``scan_clk`` running cut the phase pulse that was high (``clk_slice[2]`` high
for 0.250 ns against 0.500 ns, ``make bench-clock-switch``).


Protocol models
---------------

The invalidation and replay rules were model-checked in Murphi before the
slice RTL was written, in a message model and a slice pipeline model (``make
model``). Their sizes, results, counterexamples and what they leave out are
given in the Protocol models document, and the rules that they established
are cited by number in this one. Each counterexample is reproduced at the top
ports by a bench run: the stale mark on a tracker entry by the inval run, and
the fault after a replayed split by the faults run.
