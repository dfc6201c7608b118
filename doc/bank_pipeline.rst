Bank pipeline
=============

A bank looks up one partition per cycle in two tag arrays, reads the descriptor and the sampler state, decodes them and queues the record until the spine takes it. Partitions that miss wait in a miss queue and pass the tag pipeline again once their lines have been filled. This document states the bank's cycle-by-cycle behaviour and the rules of its replay protocol. The ports are listed in the design plan (Bank ports), and the record layout in the interface specification (Records).

Pipeline
--------

Edges are numbered as in the design plan, where edge 3 is the first bank edge of a partition that the spine dispatched at edge 2.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - edge
     - register
     - work done in the cycle that ends at this edge
   * - 3
     - request FIFO
     - the request ports are written into one of four FIFO entries
   * - 4
     - tag stage
     - the issue multiplexer picks a replay or the FIFO head, and both tag macros capture its set index
   * - 5
     - data stage
     - tag compare, allocation and miss-queue decision; the descriptor macro and both sampler-state macros capture ``{set, way}``
   * - 6
     - RAM data register
     - 256 descriptor bits, 128 sampler bits and the 24 header bits
   * - 7
     - decode stage 1
     - first half of the decoder
   * - 8
     - decode stage 2
     - the record is complete in the decoder's output register, and ``rec_announce`` is high in the next cycle
   * - 9
     - bank output register
     - loaded from the queue head when ``rec_take`` is high

``req_credit`` pulses in the cycle after a request leaves the FIFO for the tag stage. With the spine's four credits this sustains one partition per cycle.

The handles are split as follows. Bits [2:0] of the resource handle select the bank and are not stored.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - array
     - set index
     - tag
     - data address
   * - resource
     - handle[7:3]
     - handle[19:8]
     - ``{set, way}`` in the descriptor macro
   * - sampler
     - handle[4:0]
     - handle[11:5]
     - ``{set, way}`` in both sampler-state macros

Each tag word holds way 0 in bits [22:0] and way 1 in bits [45:23], with the tag in the low bits of its field and zeros above. A tag is written with the bit mask of its own way, so the other way is never disturbed. Valid, pending and LRU bits are flip-flops, one each per way and set (LRU one per set).

Lookup
------

A way matches when it is valid and its tag equals the handle's. A match on a way whose pending bit is clear is a hit. A match on a pending way joins the outstanding line request. No match is a miss. A lookup whose two handles both hit, while the miss queue is empty, goes on to the data stage and produces its record five edges later.

Every other lookup enters the tail of the miss queue at edge 5. This includes a lookup that hits both handles while the queue holds older partitions, because records must leave in the order that the partitions arrived.

A queued partition pins each way that it hit, joined or allocated. A missing line is allocated as follows:

- The candidate ways are the unpinned ways of the set. An invalid candidate is taken first, and otherwise the LRU way if it is a candidate, and otherwise the other way.
- A line request slot must also be free. A partition that misses both handles needs two slots.
- If every missing line of the partition finds a way and a slot, the new tags are written into the tag macros at edge 5 and the ways are marked valid and pending. The slots record the array, set, way and handle, and join the send queue, resource line first.
- If any missing line finds no way or no slot, nothing is allocated. The partition enters the miss queue as a waiting entry, which pins nothing.

The LRU bit of a set is pointed away from a way that hits, joins or is allocated.

Because the tag is written at allocation, a later lookup of the evicted line misses, and a later lookup of the new line joins its request (design review, finding R2). Every pending way is pinned by the partition that requested it, so a pending way is never chosen again before its fill.

Tag forwarding
~~~~~~~~~~~~~~

The tag macros return the old word when a word is read at the same edge as it is written. The lookup that enters the tag stage at the edge of an allocation can therefore read the evicted tag. The bank keeps the last allocation's set, way and tag in a forwarding register for one cycle, and the compare takes the forwarded tag in place of the macro's for that way. Without it, a lookup of the same line directly behind its miss would miss again and allocate the line into the second way, and a lookup of the evicted line would join the new line's request and miss on replay.

Miss queue and replay
---------------------

The miss queue holds four partitions in arrival order, each with its request, the way of each handle and a waiting flag. A queued partition is ready when the pending bits of both of its ways are clear. Each entry keeps its own copy of that condition, set when the entry is written with a pending way and cleared by the fill of that way, so that the issue does not have to read the pending bits. A ready partition replays: it passes the tag pipeline again as a lookup, hits both handles because its ways are pinned, and leaves the queue at edge 5. That a replay hits is a property of the model below. The RTL carries no assertion of it, because the bank's reset comes from a synchronizer whose stages are unknown for the first edges after power-up, and an assertion would judge the random state before reset has acted.

Replays issue in queue order, one per cycle, and take the tag stage ahead of the FIFO. The next entry may issue when it is ready and every older entry has left the queue or is a replay now in the tag stage. A waiting entry repeats its lookup when it reaches the head, since only then are all the partitions older than it gone. If the repeated lookup allocates or joins, the entry stays at the head as an ordinary entry and waits for its fills. No entry issues behind a repeated lookup until it has compared.

A FIFO lookup enters the tag stage only when all of these hold:

- no replay issues in that cycle,
- no waiting entry is in the miss queue (design review, finding R1),
- the miss queue has room for this lookup and for a FIFO lookup already in the tag stage.

The waiting check acts one cycle late, because a lookup decides to wait in the same cycle as the next issue. At most one lookup therefore follows a waiting partition, and it pins at most one way in each array. When the waiting partition reaches the head, at most one way of its set is pinned and at most two slots are in use, so its repeated lookup always succeeds.

Line requests
-------------

The four line request slots are the line request indices sent on ``miss_index``. A slot is outstanding from allocation until its fill. The slot's handle and way and the send queue are written one edge after the allocation, to keep them out of the compare cycle, so ``miss_valid`` is high at the earliest in the cycle after edge 7. Allocated slots leave the four-entry send queue in allocation order, one ``miss_valid`` pulse at a time. The bank holds one miss credit after reset, spends it on each pulse and gets it back with ``miss_credit``. ``miss_handle`` carries the resource handle, or the sampler handle in bits [11:0] with zeros above, and ``miss_sampler`` tells which.

Fills
-----

A fill is taken into the port register at one edge and written at the next, whatever the rest of the bank is doing. The slot named by ``fill_index`` gives the array, set and way:

- A resource fill writes ``fill_data`` into the descriptor macro.
- A sampler fill writes ``fill_data[127:0]`` for an even handle, or ``fill_data[255:128]`` for an odd one, into the two sampler-state macros.
- The way's pending bit is cleared and the slot is freed at the same edge.
- A fill to a slot that is not outstanding writes nothing and pulses ``fill_dropped``.

The spine passes a fill to its bank only if the L1 holds a request with its ID, that is, once the L1 has taken the slot's request and until the fill that answers it. A slot therefore stays outstanding until that answer, and a fill that arrives before the L1 has taken the request never reaches the bank.

The descriptor macro has a single port, and a fill always gets it. When a fill writes it, the data stage loses its read and repeats it at the next edge, which holds the tag stage and the issue for one cycle. The sampler-state macros have a separate write port, so sampler fills take nothing from lookups. A fill writes only a pending way, which no partition in the data stage can have hit.

A fill needs no bypass. A lookup that compares in the cycle before the fill's edge sees the pending bit, joins and enters the miss queue, and is ready as soon as it is queued. A lookup that compares after the edge hits, and reads the data at least one edge after it was written.

Output queue
------------

The decoder's output register is the queue's input stage. A record is announced when it is written there (edge 8) and can be taken from it in the next cycle. If it is not taken, it moves into one of the ``OUTPUT_QUEUE_DEPTH`` entries at the next edge. ``OUTPUT_QUEUE_DEPTH`` is a localparam, 6 in this design and valid from 2 to 6. The output register loads from the oldest entry, or from the decoder when no entry is occupied, and holds its record until the next take.

When every entry is occupied and the decoder holds a record, the decoder does not advance, and the RAM data register, the data stage, the tag stage and the issue hold with it. The condition uses registers only, so a take in that cycle still costs one cycle. A hit never reserves a queue entry in advance, so a spine that takes each record in its announce cycle sees one record per cycle at any depth.

While the pipeline holds, the tag stage reads its set again at every edge and the data stage reads its address again whenever a fill does not take the descriptor macro. The RAM data register loads only after a read at the previous edge. Fills, line requests and miss credits go on during the hold.

Invalidate and reset
--------------------

``inv_clear`` clears every valid, pending and LRU bit at one edge. It must come only while ``inv_idle`` is high, which the spine's drain ensures.

``inv_idle`` is registered. It is high when the FIFO, the tag and data stages, the RAM data register, the decoder, the output queue, the output register, the fill port register and the miss queue are empty, no slot is outstanding, and no request was written into the FIFO at the same edge.

``rst_n`` is synchronous. It empties the FIFO, the pipeline, the miss queue, the slots, the send queue and the output queue, clears the valid, pending and LRU bits and returns the miss credit to the bank. The tag and data macros are not cleared, and nothing reads them as valid.

BIST
----

The BIST sequencer drives the macros' test multiplexers while it runs. The spine drains the bank and holds the traffic off for the whole March, and clears the tags with ``inv_clear`` when it ends.

Model
-----

The replay protocol is checked with a Murphi model of the tag pipeline (``formal/tag_pipeline.m``), one rule per clock cycle. It has one set, two ways, four miss-queue entries, two line request slots, three lines and one output-queue entry behind the decoder (one fewer than the smallest depth, so that holds come sooner), and the environment sends six partitions. In each cycle the environment may offer a partition, deliver a fill for either slot (outstanding or not) and take a record, and it may clear the tags while the bank is idle. The tag stage sees the old word when a tag is written at the edge of its read, as the macro does, and the forwarding register corrects it. ``formal/run_tag_pipeline.sh`` generates, compiles and runs the model, and with ``--self-test`` also runs the broken variants, each of which must fail.

The model checks:

- ownership: a line is held by one way at most, a pending way is pinned and has exactly one outstanding slot, and an outstanding slot names a pending way,
- data: the data stage reads the line that its partition asked for, a fill writes only a pending way, and a replay hits,
- order: records enter the data stage in arrival order,
- deadlock: from every state, a state with all six records delivered and the bank idle can be reached.

Six cover properties (a full miss queue, a waiting partition, a repeated lookup, the hold from the output queue, a read lost to a fill and a forwarded tag) must each be reached, or the run fails.

The model leaves out the following:

- The second tag array. With one array a partition has one line, so it pins one way, needs at most one slot, and never runs out of slots. The all-or-nothing allocation across two arrays is covered by the unit bench only.
- The sampler-state macros, whose separate write port only removes conflicts.
- The send queue and the miss credit. The L1 may answer any outstanding slot in any later cycle, which covers every order of sending.
- The request FIFO. The environment offers a partition in any cycle in which the bank would issue one.
- Resets, which return the model to its start state.
- The per-entry copies of the ready condition, which the model reads from the pending bits directly, and the one-edge delay before a slot's handle and way are written, which no fill can see because the request has not been sent yet.

Model results
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - model
     - result
     - shortest counterexample
   * - as written
     - no error, 392,943 states, about 60 s on four threads
     - 
   * - waiting gate removed (finding R1)
     - deadlock
     - P0 misses A (way 0), P1 misses B (way 1), P2 misses C and waits. A is filled and P0 replays. P3 joins B and P4 hits A, so both ways are pinned by partitions younger than P2. B is filled and P1 replays, and P2 can never allocate.
   * - tag written at the fill (finding R2)
     - replay missed
     - A way is allocated to a new line but still holds the old tag. A lookup of the old line matches it and joins the new line's request. The fill writes the new tag, and the replay of the old line misses.
   * - tag forwarding removed
     - a line held by two ways
     - P0 misses A and allocates way 0. P1 looks up A in the next cycle, reads the tag word written at that edge, misses and allocates A into way 1.

The model was the reason for two rules above: the forwarding register, and the repeated lookup at the head rather than a second pinning allocation. It also showed that a fill needs no bypass of its own.

Tests
-----

Each case comes from the design review or from a counterexample of the model. The unit bench (``tests/unit/bank``) runs them at the bank ports under the names given, and the top-level bench should run the same sequences through the block's ports. Handles A, B and C share one resource set, and X, Y and Z are sampler handles.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - case
     - sequence
     - expected
   * - ``hits``
     - four pairs primed, then 64 partitions on them back to back, then one alone
     - no line request, 64 records in 64 consecutive cycles, and the lone record taken in the cycle after edge 8, so that the output register loads at edge 9
   * - ``misses``
     - 12 partitions on 6 descriptors and 4 sampler states, none cached
     - exactly 10 line requests, records in order
   * - ``review_r1``
     - A and B cached in both ways. (A, X), (B, Y), (C, Z), (A, ...) and (B, ...) back to back, with the fill of Y held for 80 cycles
     - (C, Z) waits for a way and repeats its lookup, all five records in order after Y is filled
   * - ``review_r1_joins``
     - the model's deadlock: A, B, C, B, A on one set, none cached, with the fill of B held
     - all five records in order; the bank without the waiting gate never drains
   * - ``review_r2``
     - A and B cached with A least recently used, then C (miss) and A directly behind it
     - two line requests (C, then A again), each record with its own line
   * - ``same_line``
     - three partitions on one uncached pair, back to back
     - two line requests in all (forwarding)
   * - ``sampler_halves``
     - sampler handles 2k and 2k + 1 after each other
     - one line request each, each record with its own half
   * - ``unknown_fill``
     - fills to slots that were never used or were already filled
     - each dropped with a ``fill_dropped`` pulse, nothing written
   * - ``queue_full``
     - takes stopped, one hit for each output-queue entry and three misses, fills arriving while the pipeline holds
     - exactly ``OUTPUT_QUEUE_DEPTH`` + 1 records announced before the pipeline holds, fills written during the hold (one of them while the data stage waits for the descriptor macro), all records correct once takes resume
   * - ``random``
     - 400 partitions on 12 descriptors and 6 sampler states in few sets, fill latency 4 to 34 cycles, takes at 60 %
     - all records correct and in order
   * - ``invalidate``
     - ``inv_clear`` while idle, then a pair that was cached
     - two line requests
   * - ``bist``
     - March C- on clean memories, ``inv_clear``, then a pair that was cached before
     - no fail bit, two line requests
   * - ``reset``
     - ``rst_n`` with six misses outstanding, then a partition in the first cycle after reset
     - the partition misses and its record is correct

In every case the bench also checks at the ports that ``inv_idle`` is low while a partition is in the bank or a fill is in the port register.

``tests/unit/bank/run.sh`` runs every case at the design's depth of 6 with three seeds. For each other accepted depth (2 to 5) it changes the localparam in a copy of the RTL, lints it and runs every case once. The bench is given the depth it runs at, because the ``queue_full`` expectations depend on it.

The script also runs the bench on a corrupted fill and on four variants of the RTL, each of which must fail. A run that fails counts only when it reports the error that its variant is meant to cause.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - variant
     - cases
     - expected error
   * - corrupted fill (one bit of one fill inverted by the bench)
     - all
     - a record differs from the reference
   * - waiting gate removed (finding R1)
     - ``review_r1``, ``review_r1_joins``
     - the bank does not drain
   * - tag forwarding removed
     - ``same_line``
     - the bank does not drain, or the wrong number of line requests
   * - data stage advancing without a fresh read
     - all
     - a record differs from the reference
   * - ``inv_idle`` without ``pipe_idle``, so that it ignores the tag pipeline
     - ``same_line``
     - ``inv_idle`` high with partitions in the bank
