Protocol models
===============

Two Murphi models check the ordering protocol of Tonguefish-CLP. The message model (model/clp_messages.m) follows every message between the host, clp_top, two lanes, clp_remap, the DRAM channels and the remap's backing store, and an unexpected message is an error. The pipeline model (model/clp_remap_pipeline.m) follows the remap's op queue and stages 1 to 5 cycle by cycle, with its tag rows, data ways, pseudo-LRU and write-back buffer. Both are written at the smallest size at which requests collide and are checked with rumur.

``make -C model all`` generates each verifier, compiles it with ``gcc -O2 -mcx16`` and runs it on one thread with a limit of 300 s. A run that checks the rules of the specification must finish with no error. A run in which a rule is switched back to the one it replaced must stop with that rule's counterexample, and make fails if it does not. Output goes to build/model. The fourteen runs take about 17 minutes in all and are not part of CI.

Message model
-------------

Contents
~~~~~~~~

Lane 0 holds two lines (0x000 and 0x100 in the testbench cases) and lane 1 holds one (0x001). All three lines fall into one remap set of two ways, so they evict each other. The remap's tag is the whole line address, as it is on rm\_. Lane 0 is given two pages of two slots each and lane 1 none, so a write of the lane 1 line is always poisoned. Lane 1 serves to check the remap with lines of two lanes and the in-order merge of read responses, while lane 0 carries the pages, the drain and the DRAM reads. The free-page lists start empty, so writes are poisoned until the host pushes a page, and a page is pushed only to an empty list, as a refill.

.. list-table::
   :header-rows: 1

   * - unit
     - held in the model
   * - host
     - write, read, free-page push, FLUSH, a planned core reset after a flush, one rst_core_n or rst_dram_n alone in mid-traffic
   * - top
     - order FIFO of 2 reads, 2 mapping credits per lane, a scoreboard of 2 writes per lane, one write-hub line per lane, the flush sequence
   * - lane
     - two page buffers (open and draining) with a fill count, a mapping queue of 2 reads served in order, a clk_dram side that counts beats to discard
   * - remap
     - op queue of 3 ops, one set of two ways with dirty bits and pseudo-LRU, one write-back buffer, one lookup miss at a time, the free-page list of each lane
   * - DRAM channel
     - up to 2 read requests in order, the pages written
   * - backing store
     - an entry per line, up to 2 fetch responses owed

A write of a line is followed through the write hub (lw\_), the packer, the update (up\_) into the op queue, and the remap's acknowledgment (ack\_) to the scoreboard. A read is followed through the lookup (lk\_), the remap, its mapping (mp\_) to the lane, the lane's read of the open page, the draining page or DRAM (pg_rq\_, pg_rd\_), and the read hub (hr\_). The remap's fetch, write-back and fetch response stand for rm\_.

Abstractions
~~~~~~~~~~~~

A step of the model is one message taken by its receiver. Steps that the specification makes one action, or whose split the rest of the design cannot see, are merged:

* the remap's acknowledgment reaches the scoreboard in the step that writes the update;
* a lane's update enters the op queue in the step that packs the line;
* a sealed page is written to DRAM as one message, taken by the channel in one step;
* a lane reads a page buffer in the step that issues the read;
* a page write taken by the channel is in DRAM at once, and a read request is answered after it, which is the channel ordering that the specification assumes;
* a write-back reaches the backing store when it leaves the buffer, and a fetch takes the store as it is when the fetch is sent, which is the in-order rm\_ that the specification assumes;
* a lane gets a page from its free list in the step that needs one, and a page is sealed whenever it is full or, at any fill, when the next line is taken not to fit.

A copy of a line is held only as new or superseded against the host's last write of that line, and bits that no mapping or read in flight can reach are forgotten, so that states differ only in what a read can still see. A run is bounded by a budget of host operations.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - for every line with no write in flight, the remap's mapping (cached way, write-back buffer or backing store) points at a slot that holds the line's newest bits, in the page buffer that the lane would read or in DRAM, or is poisoned for the newest write, or is the zero entry for a line never written; no two lines own one slot
   * - data
     - a read returns the last write before it, zero for a line never written, or POISON for a write that found no free page. A read that misses the remap is checked in the same way
   * - order
     - responses leave hr\_ in request order; read-after-write and write-after-read on one line follow from the data check; acknowledgments of a lane free its oldest write
   * - messages
     - a mapping that finds its lane's queue full, an acknowledgment with no write in flight, a DRAM beat taken by a read that did not request it, and a fetch response taken by a lookup that did not send it are errors
   * - resets
     - ABORTED only for a read in flight at rst_dram_n; after rst_core_n alone the data check is dropped for lines written before it until they are written again
   * - deadlock
     - no state without a move unless the run's budget is spent and every unit is idle, and from every state a state with no read outstanding and no write in flight can be reached (a rumur liveness property)

Switches
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - constant
     - rule of the specification
     - false (or true) restores
   * - FLUSH_DRAINS_LANES
     - a flush seals and drains every open page before the remap writes back
     - a flush that only writes back mappings
   * - FRONT_END_SHARES_DRAM_RESET
     - the channel front ends share rst_dram_n, so read beats owed at the reset are lost with it
     - a front end that still returns them
   * - BACKING_STORE_SHARES_DRAM_RESET
     - the same for fetch responses owed by the backing store
     - a backing store that still returns them
   * - DRAM_SIDE_DISCARDS_OWED
     - after rst_core_n alone, a lane's clk_dram side discards the beats owed to reads made before it
     - a clk_dram side that hands them to later reads
   * - REMAP_DISCARDS_OWED
     - the same for the remap's fetch responses
     - a remap that takes them for a later fetch
   * - RESETS_ALONE (true)
     - one rst_core_n or rst_dram_n alone may come at any step
     - no reset of one domain alone

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - writes, reads, flushes, resets alone
     - states
     - rules fired
     - time
     - result
   * - messages
     - 2, 2, 1, none
     - 241,102
     - 686,703
     - 28 s
     - no error
   * - messages_reads3
     - 2, 3, 1, none
     - 632,503
     - 1,854,351
     - 76 s
     - no error
   * - messages_writes3
     - 3, 2, 0, none
     - 324,154
     - 1,072,194
     - 41 s
     - no error
   * - messages_resets
     - 2, 2, 1, one
     - 1,655,995
     - 5,201,268
     - 202 s
     - no error
   * - messages_no_drain
     - 2, 2, 1, none
     - 17,181
     - 39,476
     - 1 s
     - ownership invariant fails (M1)
   * - messages_front_end
     - 2, 2, 1, one
     - 606,518
     - 1,722,342
     - 38 s
     - owed DRAM beat taken as data (M2)
   * - messages_backing_store
     - 2, 2, 1, one
     - 6,415
     - 12,739
     - 0 s
     - owed fetch response taken by a later lookup (M3)
   * - messages_owed_beats
     - 2, 2, 1, one
     - 1,332,417
     - 4,032,125
     - 98 s
     - owed DRAM beat taken as data (M4)
   * - messages_owed_response
     - 2, 2, 1, one
     - 7,280
     - 14,540
     - 0 s
     - owed fetch response taken by a later lookup (M5)

A state takes 526 bits. Three writes with three reads did not finish within the limit, and a page for lane 1 multiplied the states by about three.

Left out
~~~~~~~~

* Lane 1 has no pages, and a page is handed out once, so page reuse by firmware is not modelled.
* Compression, line sizes and the residue register are not modelled. A page holds two lines.
* The page write is one message, so a rst_dram_n in the middle of a page write and the restart of a drain are not covered, and neither is the draining page's hold for reads that chose it, because a buffer read is one step.
* Configuration reads, counters, the low-water flag, SEC-DED, link latency and repeaters are not modelled.
* A run has at most the budget in the table, one flush and one reset of one domain alone.

Pipeline model
--------------

Contents
~~~~~~~~

Each rule firing is one clk_core cycle, in which at most one lookup or update arrives, a waiting write-back may leave and a fetch response may arrive. Three lines of lane 0 share set 0 and a fourth is alone in set 4, so every mapping goes to one lane. A set has two ways and one pseudo-LRU bit. The model holds the op queue (3 ops), a replay queue (2 ops), stages 2 to 5, the tag row of each set (valid and tag per way, written whole), the data ways (entry and dirty bit), the write-back buffer, one fetch and the backing store. At most 2 lookups and 2 updates are in the remap at once. A lookup may arrive only while no update of its line is in the remap, as the scoreboard ensures.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - stage 1
     - the first waiting lookup, else the oldest update, moves to stage 2. A replayed op goes first. No op leaves the queue while a lookup miss waits for its fetch
   * - stage 2
     - the tag row is read in the cycle the op moves to stage 3, never in a cycle in which the row is written
   * - stage 3
     - compare, way select and pseudo-LRU. A miss takes the pseudo-LRU way as victim. A lookup miss takes its entry from the write-back buffer if the buffer holds the line, else sends a fetch
   * - stage 4, hit
     - one data-way read (lookup) or write (update, dirty)
   * - stage 4, allocation
     - first cycle: victim read and tag row write, held while a dirty victim finds the write-back buffer full. Second cycle: data-way write, dirty for an update and clean for a fill. A lookup miss waits here for its fetch first
   * - stage 5
     - mapping to the lane, or acknowledgment to the scoreboard
   * - replay
     - in a tag-row write cycle, an op of the same set in stage 3 read its row too early and goes to the replay queue, and so does the op in stage 2, behind it, whatever its set. An op of another set in stage 3 stalls

A lookup's cycle count starts at 1 in the first cycle after its lk\_ handshake. It reaches stage 5 in cycle 5 when it never waits, and one repeater later the lane's mp\_ input sees the mapping in cycle 7.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - mapping order
     - mappings of the lane leave stage 5 in lookup order
   * - acknowledgment order
     - acknowledgments leave in update order
   * - data
     - a lookup returns the entry of the last update before it, including an update that arrived after the lookup and must not pass it
   * - no tag lost
     - for every line with no update in the remap, the entry found by tag, else in the write-back buffer, else in the backing store, is the newest; a set never holds one tag twice; a clean way matches the backing store
   * - hit latency
     - a hit with no allocation, miss or replay ahead of it in the remap reaches its lane by cycle 7
   * - deadlock
     - from every state, a state with no op in the remap can be reached

Switches
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - constant
     - rule of the specification
     - false (or true) restores
   * - REPLAY_STALE_OPS
     - an op that read its tag row before an allocation's tag write is replayed
     - the pipeline before the design review, in which it went on
   * - REPLAY_IN_ORDER
     - every younger op is replayed or stalled in its original order, whatever its set
     - replay of the allocating set's ops only, so that an op of another set already in stage 2 goes first
   * - HIT_BOUND_STRICT (true)
     - the 7-cycle bound applies to hits with nothing ahead that allocates, misses or replays
     - the bound for every hit

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - states
     - rules fired
     - time
     - result
   * - pipeline
     - as committed
     - 928,425
     - 4,566,440
     - 178 s
     - no error
   * - pipeline_no_replay
     - REPLAY_STALE_OPS false
     - 2,824
     - 6,773
     - 1 s
     - tag lost (P1)
   * - pipeline_replay_acks
     - REPLAY_IN_ORDER false
     - 25,800
     - 54,828
     - 2 s
     - acknowledgments out of update order (P2)
   * - pipeline_replay_mappings
     - REPLAY_IN_ORDER false, one update
     - 5,354
     - 10,441
     - 1 s
     - mappings out of lookup order (P3)
   * - pipeline_strict_hit
     - HIT_BOUND_STRICT true
     - 32,339
     - 73,778
     - 2 s
     - hit after cycle 7 (P4)

A state takes 383 bits. Lines of set 0 and the ways are scalarsets, and rumur's symmetry reduction keeps the run under the limit.

Left out
~~~~~~~~

* One lane, two sets, two ways and one pseudo-LRU bit instead of four ways and three bits.
* The backing store's timing is free but in order. A write-back is applied when it leaves the buffer, and the two rm\_ beats are not modelled.
* SEC-DED, the free-page lists, the flush, the tag sweep and the resets are not modelled. mp\_ has no back-pressure, as in the specification.
* An entry is held as new or superseded, so an entry two updates old is not told apart from one a single update old.

Counterexamples
---------------

Each counterexample is kept as a case of host operations for the system testbench, named as below, with the cycle at which each op reaches the remap where the model gives it.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - sequence
     - decision
   * - M1
     - messages_no_drain
     - Line A is packed into an open page, FLUSH writes back A's mapping, a core reset clears the lane, and a read of A goes to a page that was never written.
     - A flush seals and drains every open page before the remap writes back.
   * - M2
     - messages_front_end
     - Two reads of lane 0 go to DRAM. rst_dram_n comes while the first one's beats are owed, that read returns ABORTED, and the second read takes the first one's beats.
     - The channel front ends share rst_dram_n and lose the beats owed at the reset.
   * - M3
     - messages_backing_store
     - A lookup misses and fetches. rst_dram_n aborts it, and the next lookup's fetch takes the old response.
     - The backing store shares rst_dram_n in the same way.
   * - M4
     - messages_owed_beats
     - A read's request is accepted on pg0_rq\_, then rst_core_n alone. A read after the reset takes the old beats.
     - After rst_core_n alone, a lane's clk_dram side discards as many beats as it was owed.
   * - M5
     - messages_owed_response
     - A lookup's fetch is outstanding, then rst_core_n alone. The next fetch takes the old response.
     - After rst_core_n alone, the remap's clk_dram side discards the responses it was owed.
   * - P1
     - pipeline_no_replay
     - Updates of two lines miss in set 0 one cycle apart. The second one writes back the row it read before the first one's tag write, and the first tag is lost.
     - Confirms the replay of the design review (DR-02).
   * - P2
     - pipeline_replay_acks
     - A lookup miss of line X is followed by an update of X and an update of the set 4 line. At the fill, the update of X is replayed and the set 4 update, already in stage 2, passes it, so the acknowledgments of lane 0 leave out of order and the scoreboard frees the wrong write.
     - Every younger op is replayed or stalled in its original order.
   * - P3
     - pipeline_replay_mappings
     - Update U allocates in set 0, lookup L1 of set 0 and lookup L2 of set 4 follow a cycle apart. L1 is replayed, L2 goes on, and L2's mapping leaves first, so the lane returns swapped lines.
     - As P2.
   * - P4
     - pipeline_strict_hit
     - A hit behind a lookup miss reaches its lane after cycle 7. With the miss excluded, a hit behind two allocating updates reached its lane in cycle 11, and behind one in cycle 9.
     - The 7-cycle figure is stated for a hit with no allocation, miss or replay ahead of it, and each allocation ahead adds 2 cycles.

The P4 figures come from runs in which only misses and write-back waits excuse a hit and the bound is raised. With at most one update in the remap, 9 cycles held and 8 failed. With two, 11 cycles held and 10 failed.

Decisions for the specification
-------------------------------

The models needed the following rules, which the interface document states:

#. A flush waits for every write in flight to be acknowledged, then seals and drains every open page, then writes back every dirty entry. A core reset after the flush loses no line.
#. The DRAM channel front ends and the backing store share rst_dram_n. Read beats and fetch responses owed at the reset are lost with it. Page-write beats and write-back beats accepted before the reset are kept, which the integration notes state as an assumption about the channel and the backing store.
#. A read waiting for DRAM beats at rst_dram_n returns ABORTED. The write-back buffer keeps its entry through rst_dram_n and sends it afterwards.
#. After rst_core_n alone, each lane's clk_dram side discards as many pg_rd\_ beats as were owed to reads made before the reset, a request whose valid was already high included, and the remap's clk_dram side discards the fetch responses owed. No read accepted before rst_core_n is answered on hr\_.
#. A lane takes a free page when a line needs one. If the prefetched answer was empty, it asks again, so the line after a refill is stored.
#. The op queue takes the first waiting lookup, else the oldest update. A lookup miss blocks the queue until its fill. It takes the entry from the write-back buffer if the buffer holds the line, fills it clean and leaves the buffer to write it back, and otherwise sends a fetch.
#. The scoreboard frees the oldest write of a lane at each acknowledgment of that lane, and the remap acknowledges the updates of a lane in the order in which they entered the op queue.

Where the RTL differs from the models
-------------------------------------

The pipeline model was written before the remap's RTL and keeps its own issue rules. The RTL differs in three points, none of which the models check:

#. A lookup waiting for a fetch at rst_dram_n is not answered with ABORTED. The remap's core side is intact, so it sends the fetch again once rst_dram_n is released.
#. The RTL has no replay queue. An allocation replays every younger update in its order whatever its set, and a waiting lookup issues ahead of an update's allocation write pass, reading the old tag row as the lookups already in the pipe do. With this rule a hit reaches its lane within 7 cycles also behind allocating updates (scripts/check_hit_latency.sh), where the model's rule gives 9 or 11 cycles (P4). Behind a lookup miss, during the tag sweep and during a flush the 7-cycle bound does not hold in either.
#. The RTL gives each lane 12 mapping credits and 8 scoreboard entries; the models use 2 of each.
