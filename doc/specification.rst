Tonguefish-CLP specification
============================

Tonguefish-CLP is the compressed line packer of a CXL memory-expansion controller. It stores the host's 64-byte lines compressed in the DRAM behind the expander. A written line is compressed, packed bit-aligned into the open 4 KB page of the lane that its address selects, and the page is written to that lane's DRAM channel once it is sealed. A remap cache records the page, bit offset and size of every line. A read looks its line up in the remap cache, takes the line's bits from the open page, the page being drained, or DRAM, expands them, and returns the line in request order.

The block is implemented in ASAP7 with a core clock of 1.0625 GHz. What is seen at the ports and registers, with the outcome of every collision, is given in the interface document. This document gives the structure, clocking, floorplan and budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - function
     - SRAMs
     - planned cells
   * - clp_top
     - 1
     - host ingress, configuration, write hub, hazard scoreboard, lookup path, read hub, link repeaters, clock and reset
     - none
     - 36,000
   * - clp_lane
     - 4 (u_lane0 to u_lane3)
     - compressor, packer, page buffers, drain, read issue, extractor, decompressor
     - 2 fakeram_256x128
     - 50,000 each
   * - clp_remap
     - 1 (u_remap)
     - remap cache, free-page lists, miss fetch and write-back
     - 4 fakeram_256x64, 1 fakeram_256x128, 1 fakeram7_256x32
     - 38,000

clp_lane and clp_remap are hardened partitions routed on M1 to M6. clp_top holds them as macros and routes on M1 to M7. The planned cells are synthesized cells, buffers and ties aside, and the sign-off limits allow each level 1.5 times its planned size (75,000, 57,000 and 54,000 cells). The top's planned size is its size as designed at WORDS_PER_CYCLE = 1: each lane link carries 64 bits a beat, so the write hub buffers two 512-bit lines for each lane and the read hub one, and the ingress holds a 548-bit check register.

The sizing parameter is clp_pkg::WORDS_PER_CYCLE, the number of 64-bit words that the compressor and decompressor handle in a cycle. It is 1, which makes each lane link 64 bits wide and lets a lane take one line every 8 cycles in each direction, so four lanes carry half a line a cycle in each direction. It was set to 1 after the first synthesis, because the lane at 2 exceeded its cell budget; the throughput goal is met at 1 (512 lines per 1,000 cycles per word in the workload run).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func period
     - shift period
   * - clk_core
     - top input port at the west end
     - 941 ps
     - 10 ns
   * - clk_dram
     - clock-gate cell at the central tap of the top, enabled by a divide-by-2 register, then the test clock mux; input port of each partition
     - 1,882 ps
     - 10 ns (the test mux selects clk_core)
   * - clk_dram_ch0 to clk_dram_ch3, clk_dram_rm
     - top output ports, clk_dram forwarded to each channel front end and to the backing store
     - 1,882 ps
     - 10 ns

The period of 941 ps gives 1.0627 GHz, within the requirement of 1.0625 GHz. The two clocks are synchronous: every rising edge of clk_dram coincides with a rising edge of clk_core, and a path between them is a single-cycle path of clk_core. clk_dram is created as a generated clock on the clock-gate cell's output and not on the divider register, because the register's output is the gate's enable and not a clock. Only rising edges are used, so the 25% duty cycle of the gated clock is of no consequence.

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% derates on cells and nets, 10% on the SRAMs (which have a typical view only), 30 ps of setup uncertainty and 8 ps of hold uncertainty in both modes.

Modes
-----

func is the functional mode. shift is the scan shift mode at 10 ns, in which test_mode is held at 1 by case analysis, so that clk_dram is clk_core through the test mux. scan_en is left free in the shift constraints, so that both the shift paths and the functional capture paths are timed for hold with the test clock selected.

Full scan uses SDFH flip-flops, which have a QN output only, so each chain inverts at every stage. Every clock gate is a clp_clock_gate wrapper around an ICG cell whose SE pin is driven by scan_en. There are 8 chains in each lane, 6 in the remap and 4 in the top's own logic, 42 in all, each with its own top ports (scan_in[41:0], scan_out[41:0]). A chain that changes clock domain does so once, through a lockup latch, and no chain ends on a synchronizer's first stage.

Resets
------

rst_core_n and rst_dram_n are asynchronous, active-low top inputs. Each is synchronized in its own domain at the west end and reaches each partition's rst_core_n or rst_dram_n port as a synchronous, pipelined reset. No ASAP7 scan flop has an asynchronous clear, so every flop has a synchronous reset or none. The clock divider is never held in reset, so clk_dram runs through every reset. A clk_core synchronizer of both resets being asserted clears the divider for one cycle, which fixes the phase of clk_dram after a joint reset.

While a domain is in reset, every port whose logic lies in that domain holds its valid and ready low. SRAM contents are not reset, so after rst_core_n the remap writes every tag row invalid, one row a cycle for 256 cycles, and hw_ is not ready until that sweep has ended. A core reset therefore discards every mapping that was not written back, and a flush must precede a planned core reset. The outcome of a reset of one domain alone, and each reset's minimum length, are given in the interface document.

Lane
----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - write input
     - receives lw_ beats into a two-entry line buffer
   * - compressor
     - an analysis pass finds, as the line streams in, which encodings fit; select picks the smallest; an emit pass streams header, base and deltas to the packer in chunks of up to 128 bits
   * - packer
     - the fill pointer and seal decision in one cycle, a funnel shifter that places each chunk at the fill offset, a residue register for the partial row, full-row writes to the open page, the remap update, and a prefetched free page
   * - page buffers
     - two fakeram_256x128, one open and one draining, swapped at each seal. The packer has priority on the open buffer. Reads come before the drain on the draining buffer, and the drain skips each cycle that a read takes, so a page that no read touches drains in 256 cycles
   * - drain
     - reads the sealed page a row a cycle and writes two rows per beat on pg_wr_, 128 beats a page
   * - read issue
     - takes each mapping in order, picks its source (open page with the residue register, draining page, or DRAM) and reads 1 to 4 rows or requests 1 to 3 beats
   * - extractor
     - funnel-shifts rows or beats so that the line's first bit is bit 0
   * - decompressor
     - expands two words a cycle onto lr_, in mapping order

The seal decision is the carry out of the fill pointer plus an operand computed a stage earlier from the line's size and, for a raw line, its alignment to 256 bits. The loop from the fill register through the adder back to the fill register is the lane's one-cycle loop, and nothing else is added to it.

A raw line takes exactly four rows and two DRAM beats, and a page of raw lines fills and drains in 256 cycles. Every encoding but codes 4 and 6 fits in two beats wherever it lies. A line of code 4 or 6 can span three beats, and a lane reading only such lines from DRAM reads one line every 6 cycles.

Remap
-----

Lookups from the top (lk_) and updates from the four lanes (upN_) enter one op queue, and the remap takes one op a cycle. Lookups go ahead of waiting updates. This keeps the hit latency under load and is safe because the top holds a read while a write to its address is in flight. An update is never taken ahead of a lookup that entered the queue before it.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - op queue head, set index
   * - 2
     - tag SRAM read (fakeram_256x128, four 32-bit way tags of a 24-bit tag, a valid bit and spare bits)
   * - 3
     - tag compare, way select, pseudo-LRU (3 flops a set)
   * - 4
     - one data-way SRAM read or write (fakeram_256x64, one a way, 57 data bits and 7 check bits of a SEC-DED code)
   * - 5
     - correction, mapping out to the lane's mpN_ port

The tag SRAM has one port and no write mask, so its row is written only when a way is allocated, and an update that hits writes only its data way. An allocation takes a bubble for its tag write and another for reading its victim. On an allocation or a lookup miss every younger op is replayed or stalled in its original order, whatever its set, so that the mappings for one lane leave in lookup order. An update hits and rewrites its entry in place, or allocates a way with no fetch and puts a dirty victim in the write-back buffer, which holds four entries. An update that hits needs no room in that buffer. An allocation that finds the buffer full waits until an entry has left on rm_, and every younger update of every lane waits behind it in order, while lookups go on. A lookup that misses blocks the queue, checks the write-back buffer, fetches the entry over rm_, fills it and returns it. rm_ carries a write-back in two beats, so streaming writes beyond the 1,024 resident lines run at a quarter of a line a cycle.

The fakeram7_256x32 holds four free-page lists of 64 entries, one for each lane, written by configuration and popped by the lanes over fpN_. Each list is first in, first out over all 64 entries, so a lane uses its pages in the order in which they were pushed.

A hit must reach the farthest lane's mp_ input within 7 clk_core cycles of its arrival at lk_, the top's repeater included.

Ordering
--------

A read after a write to the same address returns that write's line, and a read before a write returns the older line. Reads return in request order across lanes. The top holds a read while its address matches a write in flight, the remap never lets an update pass an earlier lookup, and a lane serves reads in mapping order, keeps the draining page readable until every read that chose it has finished, and sends a read for a page whose drain has completed to DRAM. The DRAM channel is assumed to serve a page read after every page-write beat that it accepted earlier.

The messages between top, lanes, remap and DRAM, and the remap pipeline with its tables, are model-checked in Murphi (make model). The models, what they leave out and what they found are described in the models document.

Floorplan
---------

The die is a strip between the CXL transaction layer to the north and the four channel front ends to the south. The partitions stand in one row, lane 0, lane 1, remap, lane 2 and lane 3 from west to east, between a north band and a south band that hold the top's own logic and the links.

.. list-table::
   :header-rows: 1

   * - region
     - place
     - content
   * - north band, 33.48 um
     - whole length
     - host ingress, write hub, scoreboard, lookup path and order FIFO at the middle; write links and mapping links with their repeaters toward each lane
   * - partition row, about 96 um
     - lane 0, lane 1, remap, lane 2, lane 3, west to east
     - channels of at most 12 um between partitions, kept free of cells
   * - south band, 20.52 um
     - whole length
     - read hub at the middle, read and update links with repeaters, port buffers of the pgN_ and rm_ ports
   * - west end
     -
     - clk_core, resets and scan ports, reset synchronizers, start of the clock trunk

The partition height follows from the SRAMs: a fakeram_256x128 is 84 um tall, and 6 um above and below it leave room for the power rails and the pins, so a partition is 96.12 um tall. The busiest cut of a band must carry the 548-bit host write channel or the 516-bit read response besides the link, scan and test wires of two partitions. The plan's bands of about 22 um give about 540 usable tracks on M4 and M6 together, but a trial global route of the placed top with 22.68 um bands left overflow in the north band's middle, where the hubs, the scoreboard and the lookup path meet the host ports. With 27 um bands (100 rows) at a placement density of 0.5 the same trial came within 145 overflows of a clean route. The make run of the placed top with 27 um bands and a density of 0.45 left 5,813 overflows at placement, 3,086 of them on M6, and 44,773 once the clock tree and hold buffers were in, nearly all in the north band's middle, while the south band stayed almost empty. The bands therefore share their 54 um unequally: the north band is 33.48 um (124 rows) and the south band 20.52 um (76 rows), which left no overflow in the global route of the placed top, and the top is placed at a density of 0.45. Only M7 crosses the partitions, so every horizontal wire of the top runs in a band.

The outline is 1021.25 x 152.28 um: the five partitions and four channels of 10.8 um are 997.1 um long, with an end of 10.8 um and the core margin at each end. Its aspect ratio is 6.7:1 against the requirements' 7:1. A strip of 7:1 at this length would be about 145 um tall and leave bands of about 23 um, which did not route.

Host ports sit on the north edge above the remap. The merged 512-bit read response rises from the south band to hr_ on M7 over the remap. Each lane's pgN_ ports sit on the south edge below that lane, and rm_ below the remap.

Inside a lane the SRAMs take almost the full height, so the lane is laid out west to east. The compressor column lies west, under the lw_ pins. The two SRAMs stand in the middle with their pin edges facing each other (one mirrored, one not) across a full-height channel that holds the packer's and extractor's shifters. Drain, read issue and decompressor lie east, above the pg_ pins. The remap places its SRAM columns so that the tag and data pins face the pipeline logic between them.

Power
-----

The partitions carry M1 and M2 rails and M5 and M6 straps, with their supply pins on M6. The top adds M7 straps over the whole strip, joined to the partitions' M6 pins by macro grids. The static drop limit of 3% per rail is shared as 2.0% for the top and 1.0% for each partition, because their drops add. The top's feed points are the crossings of its M7 straps with the chip's M8 grid at the pitch stated in the integration notes. For analysis a fakeram_256x128 counts 6 mW and the smaller SRAMs 4 mW each.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - lane
     - remap
     - top
   * - starting utilization (cells and macros over core)
     - 44%
     - 50%
     - from the bands
   * - routing layers
     - M1 to M6
     - M1 to M6
     - M1 to M7
   * - static drop per rail
     - 1.0%
     - 1.0%
     - 2.0%
   * - SLVT share of cells
     - at most 25%
     - at most 25%
     - at most 25%

LVT is the primary threshold voltage and gives the flops and clock buffers.

The host ports have 380 ps of clk_core outside the block, the lane ports 850 ps of clk_dram and the remap port 940 ps of clk_dram, counted from the mean clock arrival at the port registers.

ECO readiness
-------------

The seal residue reaches every lane in this revision as cfg_seal_residue[5:0] and is not read there. The first ECO keeps the overflow carry of the seal and ORs it with a parallel carry from the registered fill plus 8 times the residue, which adds nothing to the one-cycle loop. Header codes 7 to 15 are reserved, so the zero-base format of the second ECO needs no change of the header width. Spare cells are placed after global placement around the compressor select, the decompressor expansion and the seal logic. Each ECO is a scripted stage on the routed lane database, with its RTL change as a patch in eco/, and the top is signed off again with the revised lane views.
