Protocol models
===============

The invalidation and replay rules of the slices are checked in two Murphi
models before the slice RTL is written. The message model follows the
messages between the transport engines, the invalidation sequencer, the
slices and the fetch engine. The slice pipeline model follows one slice cycle
by cycle, with its context entry, translation lines, miss tracker, pending
invalidation register, return queue and registered stall. Both are checked
with Rumur (Debian package ``rumur``, version 2025.02.02).

Running the models
------------------

``make model`` calls ``models/run.sh``, which you can also run directly:

.. code-block:: sh

   apt-get install -y rumur
   models/run.sh
   models/run.sh --expect-fail models/faults/stale_mark_on_entry.m

The script generates each verifier with ``rumur --deadlock-detection stuck``,
compiles it with ``cc -O2 -mcx16 -lpthread``, runs it with four threads and a
limit of 300 s, and writes the verifier, its C source and its log to
``build/models/``. It exits with a non-zero status when a model reports an
error, a violated property, an unreached cover point or a deadlock, when the
time limit is reached, or when a tool is missing. With ``--expect-fail``
every model named must report an error. ``MODEL_THREADS`` and
``MODEL_TIME_LIMIT`` change the thread count and the limit.

``models/faults/stale_mark_on_entry.m`` is a deliberately faulty copy of the
message model that puts the stale mark on the tracker entry instead of on the
outstanding fetch. It must fail, and it does (see Results).

Properties
----------

Both models check the same four properties. A message or pipeline item that
a state does not expect stops the verifier with an error.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - A response reaches an engine only for an outstanding request, each
       request is held in exactly one place, and ``_last`` ends it once
   * - Data
     - A request accepted after an invalidation never gets the mapping that
       the invalidation removed (context and translation generations are
       compared with the commands accepted before the request)
   * - Order
     - The completion reaches the command port only when every request
       accepted before the command has responded, and each piece starts at
       the first byte not yet answered
   * - Deadlock
     - From every reachable state a state with no request outstanding and no
       command waiting can still be reached (Rumur liveness), and no state is
       stuck

Message model
-------------

``models/messages.m`` covers requests and piece responses, miss and fetch
requests, fills with an ok or fault status, the stale mark on an outstanding
fetch, the invalidation broadcast, the applied and complete messages of each
slice and the completion on the command port. Lines can be evicted at any
time by other traffic. The host table changes when a command is accepted, so
a fetch served before that returns the old mapping.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Engines
     - 2, one request outstanding each, two requests each in all
   * - Keys, pages, slices
     - 1, 2, 1
   * - Miss tracker
     - 2 entries
   * - Slice input queue
     - 2 requests
   * - Request
     - one or two pieces (one per page)
   * - Commands
     - 2, each invalidating the key or one page

Cover points show that the model reaches a later request waiting on a stale
fetch (the case that deadlocked before the stale mark moved to the fetch),
two requests waiting on one fetch, a replay of a second piece and an older
request still waiting after the invalidation was applied.

The message model leaves out the descriptor and the byte layout of pieces,
2 MiB pages and their sweep, parity errors, resets, a full tracker (two
requests cannot fill two entries), and more than one slice. Larger sizes
were tried with one command: two keys on one slice took 187 s, one key over
two slices took 76 s, and two requests outstanding per engine passed 400 s
without finishing.

Slice pipeline model
--------------------

``models/slice_pipeline.m`` advances every stage of one slice in one clock
rule, while the crossbar, the fetch engine, the command port and the egress
drain act between clocks. The pipeline is reduced to its ingress and three
registers: context check, splitter and tag compare. The SRAM read stages and
the divide stages add latency but no rule, so they are left out. The
descriptor is folded into the context entry, so a key invalidation that
refills the context also changes the pattern.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Requesters
     - 3 (one request each, so that the tracker can be full)
   * - Context entries, translation lines
     - 1, 2 (one per page)
   * - Miss tracker
     - 2 entries
   * - Return queue
     - 2 places
   * - Egress queue, fill buffer
     - 2 entries each
   * - Request length
     - 3 units, cut at unit 2 by the page and at unit 1 or 2 by the pattern
   * - Piece limit
     - 2 pieces a request (4 in the design)
   * - Commands
     - 1, invalidating the key or one page

The model also checks that the tag-compare stage never finds the egress queue
or the return queue full, that the splitter is never overwritten while it
emits pieces, and that every return place is reserved before a request is
admitted. Cover points show a miss going back to the ingress, a descriptor
change between two pieces of one request, both stalls and a discarded stale
fill.

The pipeline model leaves out more than one command, 2 MiB pages, parity
errors, resets, the descriptor cache as a separate memory and more than one
key. With one key and the descriptor folded into the context, no other key
can evict a line between the fills of one request, so the model does not
show the loop that the kept lines of rule 8 prevent, and it has no kept
lines. The completion condition reads the requesters' state instead of a
counter in the slice, so the slice's own bookkeeping of older requests is
checked only in the message model.

Results
-------

The figures come from ``models/run.sh`` and
``models/run.sh --expect-fail models/faults/stale_mark_on_entry.m`` with four
threads. Times are the verifier's own, and the whole ``models/run.sh`` run
took 2 min 13 s of wall time including the C compilation.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 997,083
     - 3,751,668
     - 29 s
     - no error
   * - slice_pipeline
     - 2,405,257
     - 5,256,445
     - 51 s
     - no error
   * - faults/stale_mark_on_entry
     - 987,949
     - 3,701,893
     - 44 s
     - liveness violated, as expected

Counterexamples
---------------

Each counterexample below is a case that the testbench must reproduce at the
top-level ports.

Fault after a replayed split
   The pipeline model answered a request twice. A request of three units
   missed its context, replayed with the filled context, and was split into
   two pieces in one page. Its first piece missed the translation and its
   walk ended in a fault. The replay was split again, the first piece was
   answered with the fault and ``_last``, and the second piece, already in
   the tag-compare register, missed and took a tracker entry for a finished
   request. The fix is rule 9 below. Test: send a strided request whose
   first two pieces lie in one 4 KiB page, with its context not cached, and
   return ``host_rd_rsp_error`` for the page walk of the first piece. Exactly
   one response with ``_fault`` and ``_last`` must come back for the tag,
   and afterwards M misses must be able to wait at once.

Stale mark on the tracker entry
   The faulty variant violates liveness. In its trace both engines send
   requests on one key, a page invalidation marks the tracker entry that
   waits on that page, and the mark stays on the entry. Every refetch for
   the entry is then discarded, so neither its request, nor a request
   waiting on the same fetch, nor the completion can ever come. Test: hold the host read response for a key's
   context, invalidate that key on the command port, send a second request
   on the key from another engine, then release the response. You must see
   exactly one more host read for that context, both requests answered with
   the new context, and the completion only after the first request's
   response.

Rules for the specification
---------------------------

The models had to decide the following rules, and the specification must
state each of them.

#. The sequencer runs one invalidation at a time. It broadcasts the next
   command only after the previous completion.
#. The broadcast sets the pending register of every slice before any request
   accepted one cycle or more after the command reaches its context check.
#. The completion waits for every request accepted before the command, in
   every slice and whatever its key. Each request carries the command epoch
   of its acceptance so that a slice can tell older requests from newer ones.
#. Each slice reports applied when the invalidation step has left the
   tag-compare stage, and complete when it has no older request left. The
   sequencer accepts complete only after applied from the same slice.
#. The stale mark is on the outstanding fetch. A stale fill is discarded
   whatever its status, the mark is cleared with it, and every waiter
   checks the caches again and fetches again.
#. A fetch started while an invalidation is pending is not marked stale,
   because it reads the table after the change.
#. A miss on a line with a fetch outstanding waits on that fetch, stale or
   not.
#. A replay carries the filled line and its status, uses it without the
   pending compare for its first piece only, and later pieces look up the
   caches as usual. A tracker entry that owns one of the two kept slots
   keeps there the context and descriptor lines that its replays have
   carried, and later replays of the entry use them instead of the caches,
   with the pending compare as for a cache hit. A pending invalidation drops
   the kept lines that it covers. A free slot goes first to the entries that
   replayed with a line and found none, in round-robin order.
#. A replay that carries a fault is not split. It passes the splitter as one
   item and is answered with the fault and ``_last``.
#. Every miss, context or translation, takes its tracker entry at the
   tag-compare stage. A miss there squashes the request's later pieces in
   the splitter and in the tag-compare register in the same cycle.
#. The invalidation step clears the context entry at the context stage and
   the translation entry at the tag-compare stage, and the pending register
   is cleared when the step leaves the tag-compare stage.
#. The stale decision is taken when a fill enters the ingress, and the
   fetch's tracking is freed there.
#. The ingress takes fills first, then replays, then the invalidation step,
   then the return queue, then new requests. A new request is admitted only
   when a return place is free for it.
#. The splitter raises the registered stall in the cycle in which it will
   hold a request that still has more than one piece to emit.
#. The egress stall holds every stage up to and including tag compare. It
   is raised when the egress queue has no free entry at the end of a cycle,
   because tag compare sends at most one response a cycle.
#. A replay restarts the split at the original offset plus the bytes already
   answered, with the remaining length, and keeps the piece count for the
   limit of four pieces.
