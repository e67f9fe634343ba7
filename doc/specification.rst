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

Clock tree of the top
---------------------

clk_core enters at the west end and runs on a trunk of BUFx16f buffers, one every 60 um, up into the north band and east to the central tap above the remap. The divider's clock gate and the test clock mux stand at the tap on the trunk's end, so clk_dram starts where clk_core is distributed. From the tap, each partition's clk_core and clk_dram pins are driven by twin spines of BUFx12 buffers along the north band, every spine with as many stages as the farthest partition needs. Each partition pin is then padded up to the latest pin, counted with the partition's insertion delay (max_clock_tree_path of its slow view), so that the registers inside every partition, on both clocks, see one edge.

The top's own registers are grouped into clusters by the logic they exchange data with. The clusters are found by query on the placed netlist, by instance name and by connectivity:

.. list-table::
   :header-rows: 1

   * - cluster
     - registers
     - partition
   * - host
     - every register that takes data from hw_* or hr_ready, or gives it to hw_ready or hr_*
     - u_remap
   * - centre
     - write hub, ingress, scoreboard, lookup, configuration, divider
     - u_remap
   * - read hub
     - read hub
     - u_remap
   * - remap links
     - the remap's link stages and its reset fan-out
     - u_remap
   * - lane N
     - lane N's link stages in both bands (lw\_, mp\_, cfg\_, lr\_, up\_, fp\_) and its reset fan-out
     - u_laneN

A register that no rule names joins the cluster that most of the registers it exchanges data with belong to, so the reset synchronizers join lane 0. The clusters of one partition share a root for each clock, fed from the last stage of that partition's spine that lies within half a stage of their centre along the strip.

Below a root, every cluster's registers stand on branches. A branch is a clock gate, or a buffer for a part of a cluster's ungated registers. A part spans at most 100 um, holds at most 64 registers and never reaches across the partition row, where a clock wire could only run on M7 over a partition. A clock gate whose registers belong to two clusters or form more than one part is copied once for each part, and each copy stands at the centre of its registers. The branches of a root stand in regions of one band and 100 um along the strip, each region behind a buffer of its own, so that neighbouring branches part only at their region's buffer. A tree is built below every root, region, gate and branch buffer.

After the tree is built, every branch is delayed at its entry to the latest branch of its root, and a delay that all branches below one buffer of the tree need stands in front of that buffer. The root is then delayed as a whole, or fed from an earlier stage of its spine, until its registers' mean arrival matches the arrival at its partition's registers. The arrivals are those of the slow corner, measured with that corner alone, since a clock generated at the divider takes latencies that mix the corners when two are loaded. The divider's register has a branch of its own that runs 150 ps ahead of the others: the divider's gate stands a clk_dram spine and a lane's insertion delay ahead of the registers, and the register's output must reach the gate's enable within one cycle.

The tree stage balances on placement estimates, and its padding of a partition's pins counts each clock with that clock's own insertion delay, which puts a partition's clk_dram pin behind its clk_core pin by the difference (86 ps in the remap). A partition's constraints take both its clocks at its ports with no latency between them, and the paths between them are timed inside it on that, so the routed top drives a partition's two clock pins together. The fix stage therefore begins with a balance round on the routed clock, with the routing's extracted parasitics at SS: every clk_core group (each partition's registers, its pin's arrival plus its insertion delay, and each cluster root's registers) is brought to the median of those groups; each partition's clk_dram pin to its clk_core pin as that then stands; and each clk_dram root to its partition's clk_dram registers. A group moves by whole delay buffers (BUFx8, about 23 ps at SS) added in front of its pin or root, or taken from the delay buffers already there; the layout is then routed again from its placement, and the repair rounds follow. On the fourth run of the third attempt, without this round, the remap's clk_dram pin stood 90 ps after its clk_core pin and flat timing read hold -83.8 ps at SS inside the remap, and the centre's registers and lane 3's link stages stood 59 ps apart. The tree stage's own padding rule is not yet changed to match.

A closing stage (make close-clp_top) follows the fix stage, and the top's final stage reads its database. Its rounds take one corner and one mode each (setup, slew and capacitance at SS in function mode twice, then hold at FF in function and in shift mode, then a last look at SS), and a round repairs only where setup at SS misses 3 ps or hold at FF 10 ps. It then repairs setup to 20 ps and slew and capacitance to 20% under their limits, since the routes of the repaired nets come out longer than their estimates. The parasitics are read before the constraints, because the port budgets count from the register whose arrival is nearest the mean, found when the constraints are read: found on unextracted wires, as in the fix stage's rounds, it was a register 18 ps earlier than the sign-off's, and every input path read 18 ps better than at sign-off. Hold buffers on setup paths that miss their margin are taken out in the first round at SS, and the fast rounds put hold delay back with the nets of the setup paths under 50 ps closed to their first repair, because the hold repair inserts at the first driver on a path whose loads miss hold, which for an input is the port's own net, ahead of every other load. After a repair the touched nets are routed again globally by an incremental route, and the detailed router routes the whole layout on the guides. An incremental detailed route stopped on DRT-1231 on a flop that had not changed. In its first round at SS the stage delays the clock of each clock gate whose enable has less than 20 ps of setup by up to two BUFx8 in front of the gate's clock pin, within the setup that the gate's registers launch with less 100 ps, because these enables' data paths cross the north band and every route moved them; a gate over a partition's pin, the clock mux or a macro, or whose registers take or drive a port (the host's port registers stand on one target), keeps its clock. The hold that the skew takes from the paths into the gated registers is repaired at SS to 5 ps in the slow rounds, with the setup-critical nets closed, and at FF by the fast rounds. The repairs time each net that they change on its placement estimate and every other net on the extraction, because without a parasitics source they fell back to wire-load models and timed a new buffer's net with no wire. After the rounds a last step swaps threshold voltage only, with no routing, since the kit's R, L and SL cells of one function share pins and obstructions: the data-path cells of the paths under 5 ps of setup at SS, and the drivers of nets over their slew or capacitance limit, go to their SL twins; cells on the clock network, hold buffers and registers keep their flavour; swaps on hold paths under 0 ps at SS or 3 ps at FF in either mode are undone, and a last look at SS gives the stage's figures. Every full route of the rounds moved the long paths across the north band by 10 to 40 ps, which no repair before the route could foresee.

The host's port registers must lie within 5% of the period (47.05 ps for clk_core) of the mean arrival of all the top's registers of their clock at every corner, and no clock pin may see more than 60 ps of slew at TT.

The top's four scan chains are stitched again once the tree is built: the flops follow each other cluster by cluster and, within a cluster, clock leaf by clock leaf. Each chain keeps its ports and its length. The chain that passes from clk_core into clk_dram runs its clk_core part towards the west end, where its lockup latch stands on the clock leaf of its last clk_core flop, and then takes the clk_dram flops.

The forwarded clocks (clk_dram_ch0 to clk_dram_ch3, clk_dram_rm) are driven from the net that clocks their partition's clk_dram pin, through a buffer beside the pin and one beside the port.

Modes
-----

func is the functional mode. shift is the scan shift mode at 10 ns, in which test_mode is held at 1 by case analysis, so that clk_dram is clk_core through the test mux. scan_en is left free in the shift constraints, so that both the shift paths and the functional capture paths are timed for hold with the test clock selected.

Full scan uses SDFH flip-flops, which have a QN output only, so each chain inverts at every stage. Every clock gate is a clp_clock_gate wrapper around an ICG cell whose SE pin is driven by scan_en. There are 8 chains in each lane, 6 in the remap and 4 in the top's own logic, 42 in all, each with its own top ports (scan_in[41:0], scan_out[41:0]). A chain that changes clock domain does so once, through a lockup latch, and no chain ends on a synchronizer's first stage.

Resets
------

rst_core_n and rst_dram_n are asynchronous, active-low top inputs. Each is synchronized in its own domain at the west end and reaches each partition's rst_core_n or rst_dram_n port as a synchronous, pipelined reset. No ASAP7 scan flop has an asynchronous clear, so every flop has a synchronous reset or none. The clock divider is never held in reset, so clk_dram runs through every reset. A clk_core synchronizer of both resets being asserted clears the divider for one cycle, which fixes the phase of clk_dram after a joint reset.

While a domain is in reset, every port whose logic lies in that domain holds its valid and ready low. SRAM contents are not reset, so after rst_core_n the remap writes every tag row invalid, one row a cycle for 256 cycles, and ``hw_`` is not ready until that sweep has ended. A core reset therefore discards every mapping that was not written back, and a flush must precede a planned core reset. The outcome of a reset of one domain alone, and each reset's minimum length, are given in the interface document.

Lane
----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - write input
     - receives ``lw_`` beats into a two-entry line buffer
   * - compressor
     - an analysis pass finds, as the line streams in, which encodings fit; select picks the smallest; an emit pass streams header, base and deltas to the packer in chunks of up to 128 bits
   * - packer
     - the fill pointer and seal decision in one cycle, a funnel shifter that places each chunk at the fill offset, a residue register for the partial row, full-row writes to the open page, the remap update, and a prefetched free page
   * - page buffers
     - two fakeram_256x128, one open and one draining, swapped at each seal. The packer has priority on the open buffer. Reads come before the drain on the draining buffer, and the drain skips each cycle that a read takes, so a page that no read touches drains in 256 cycles
   * - drain
     - reads the sealed page a row a cycle and writes two rows per beat on ``pg_wr_``, 128 beats a page
   * - read issue
     - takes each mapping in order, picks its source (open page with the residue register, draining page, or DRAM) and reads 1 to 4 rows or requests 1 to 3 beats
   * - extractor
     - funnel-shifts rows or beats so that the line's first bit is bit 0
   * - decompressor
     - expands WORDS_PER_CYCLE words a cycle (one at the delivered setting) onto ``lr_``, in mapping order

The seal decision is the carry out of the fill pointer plus an operand computed a stage earlier from the line's size and, for a raw line, its alignment to 256 bits. The loop from the fill register through the adder back to the fill register is the lane's one-cycle loop, and nothing else is added to it.

A raw line takes exactly four rows and two DRAM beats. At WORDS_PER_CYCLE = 1 a page of 64 raw lines fills in 512 cycles and drains in 256. Every encoding but codes 4 and 6 fits in two beats wherever it lies. A line of code 4 or 6 can span three beats, and a lane reading only such lines from DRAM reads one line every 8 cycles at WORDS_PER_CYCLE = 1.

Remap
-----

Lookups from the top (``lk_``) and updates from the four lanes (``upN_``) enter one op queue, and the remap takes one op a cycle. Lookups go ahead of waiting updates. This keeps the hit latency under load and is safe because the top holds a read while a write to its address is in flight. An update is never taken ahead of a lookup that entered the queue before it.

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
     - correction, mapping out to the lane's ``mpN_`` port

The tag SRAM has one port and no write mask, so its row is written only when a way is allocated, and an update that hits writes only its data way. An allocation takes a bubble for its tag write and another for reading its victim. On an allocation or a lookup miss every younger op is replayed or stalled in its original order, whatever its set, so that the mappings for one lane leave in lookup order. An update hits and rewrites its entry in place, or allocates a way with no fetch and puts a dirty victim in the write-back buffer, which holds four entries. An update that hits needs no room in that buffer. An allocation that finds the buffer full waits until an entry has left on ``rm_``, and every younger update of every lane waits behind it in order, while lookups go on. A lookup that misses blocks the queue, checks the write-back buffer, fetches the entry over ``rm_``, fills it and returns it. ``rm_`` carries a write-back in two beats, so streaming writes beyond the 1,024 resident lines run at a quarter of a line a cycle.

The fakeram7_256x32 holds four free-page lists of 64 entries, one for each lane, written by configuration and popped by the lanes over ``fpN_``. Each list is first in, first out over all 64 entries, so a lane uses its pages in the order in which they were pushed.

A hit must reach the farthest lane's ``mp_`` input within 7 clk_core cycles of its arrival at ``lk_``, the top's repeater included.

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
   * - north band, 29.16 um
     - whole length
     - host ingress, write hub, scoreboard, lookup register and credits, configuration at the middle; each lane's write, mapping and configuration stages over that lane
   * - partition row, about 96 um
     - lane 0, lane 1, remap, lane 2, lane 3, west to east
     - channels of at most 12 um between partitions, kept free of cells
   * - south band, 24.84 um
     - whole length
     - read hub with the order and value queues at the middle; each lane's read, update and free-page stages under that lane; port buffers of the ``pgN_`` and ``rm_`` ports
   * - west end
     -
     - clk_core, resets and scan ports, reset synchronizers, start of the clock trunk

The partition height follows from the SRAMs: a fakeram_256x128 is 84 um tall, and 6 um above and below it leave room for the power rails and the pins, so a partition is 96.12 um tall. Only M7 crosses the partitions, so every horizontal wire of the top runs in a band. The outline is 1021.25 x 152.28 um: the five partitions and four channels of 10.8 um are 997.1 um long, with an end of 10.8 um and the core margin at each end. Its aspect ratio is 6.7:1 against the requirements' 7:1. A strip of 7:1 at this length would be about 145 um tall and leave bands of about 23 um.

Placement follows the data flow. Each cluster below is a fence for global placement only, found by instance name, and is released before legalization:

.. list-table::
   :header-rows: 1

   * - cluster
     - fence
     - reason
   * - write side: ingress, write hub, scoreboard, configuration, remap links, lookup register and credit counters
     - north band, centred on the remap, as wide as its cells at a fill of 0.5 (380.5 to 640.7 um)
     - a lane's write buffer and the ingress share single-cycle handshakes, so the hub stays whole
   * - read side: read hub, order queue, value queue, credit returns
     - south band over the remap (434.6 to 586.7 um)
     - the read links arrive in the south band; the queues' heads feed the merge and their pops return from it in the same cycle
   * - each lane's ``lw_``, ``mp_`` and ``cfg_`` stages and its reset pipeline
     - north band over that lane, up to the write side
     - their pins are on the lane's north edge
   * - each lane's ``lr_``, ``up_`` and ``fp_`` stages
     - south band under that lane, up to the read side
     - their pins are on the lane's south edge

The gates of the link stages and of the lookup take the fence of the registers they connect to. The host pins stand in word-interleaved order (bit j of each of the eight 64-bit words side by side), so that the write hub's beat multiplexers and the read buffers' slot shifts stay within a few microns. ``hw_`` pins are on M5 over 219 um about the remap's middle, with the control pins at the middle. The merged 512-bit response rises from the south band to ``hr_`` on M7, one pin per bit, in two groups of 36 um over the remap's west and east edges (bits 0 to 31 of each word with hr_valid, hr_ready and hr_status, then bits 32 to 63). The pins were placed at the edges while the global router still halved M7 over every partition, as it does over a block for the layer above the block's top obstruction, and sent vertical wires through the channels with detours of up to 75 um at each end. The top's global route now takes the partitions as plain obstructions, which leaves M7 over them to the top's straps and the layer adjustment (run record Top global route over the partitions). Each lane's ``pgN_`` ports sit on the south edge below that lane, and ``rm_`` below the remap.

Cuts
~~~~

The split of the 54 um between the bands follows from the wires across each band's busiest cut. A net crosses a cut in a band when it has pins on both sides of the cut in that band, counted on the placed netlist. The tracks are those of the track grid over the band's height that no supply shape on their layer comes within spacing of, within one strap pitch (5.4 um) of the cut: M2 loses the rail track of each row, M4 the tracks under the via stacks from the M2 rails to the M5 straps (about 42%), and M6 the tracks under its straps (14%). The usable share applies the global router's adjustments (half of M2, 90% of M4 and M6). The cuts are the middles of the channels on each side of the remap, and the busiest of three cuts across the remap.

.. list-table::
   :header-rows: 1

   * - placement
     - band
     - cut
     - nets crossing
     - M2 / M4 / M6 tracks
     - usable
     - share
   * - present (bands 33.48 / 20.52 um, run 0)
     - north
     - lane 1 / remap
     - 727
     - 746 / 406 / 451
     - 1,144
     - 64%
   * -
     - north
     - remap / lane 2
     - 855
     - 746 / 406 / 451
     - 1,144
     - 75%
   * -
     - north
     - across the remap, east quarter
     - 1,110
     - 746 / 408 / 451
     - 1,146
     - 97%
   * -
     - south
     - lane 1 / remap
     - 365
     - 458 / 250 / 273
     - 700
     - 52%
   * -
     - south
     - across the remap, west quarter
     - 457
     - 458 / 252 / 273
     - 702
     - 65%
   * - data flow, old bands (run 1)
     - north
     - lane 1 / remap
     - 628
     - 746 / 406 / 451
     - 1,144
     - 55%
   * -
     - south
     - across the remap, west quarter
     - 546
     - 458 / 252 / 273
     - 702
     - 78%
   * - data flow, bands 29.16 / 24.84 um (run 4)
     - north
     - lane 1 / remap
     - 591
     - 650 / 354 / 396
     - 1,000
     - 59%
   * -
     - north
     - across the remap, west quarter
     - 661
     - 650 / 356 / 396
     - 1,002
     - 66%
   * -
     - south
     - lane 1 / remap
     - 360
     - 554 / 302 / 328
     - 844
     - 43%
   * -
     - south
     - across the remap, west quarter
     - 664
     - 554 / 304 / 328
     - 846
     - 78%

Runs 0, 1 and 4 are those of the top placement record (Top placement around the data flow). Both bands give 34.2 usable tracks per um of height, so each band takes rows in proportion to its busiest cut of run 1: 54 um x 628 / (628 + 546) is 28.9 um for the north band and 25.1 um for the south band. These are 107 and 93 rows of 0.27 um. The north band takes one row more (108 rows, 29.16 um, and 92 rows, 24.84 um), because the write side also needs the area for its 3,800 um2 of cells. With the data flow the north band no longer carries the read hub, and the south band's busiest cut is across the remap's west quarter, where the update links of all four lanes meet the remap's up pins and the read links enter the hub.

Two arrangements were reviewed against these cuts and are not used:

- Write buffers over each lane, with the host line broadcast to them. The netlist has 620 nets from the ingress into the registers of the write buffers of lanes 0 and 1 (512 data bits, 30 address bits and inverted copies). In place of the 134 write-link wires, these would cross the lane 1 / remap cut in the north band together with its other 242 nets of run 4 (mapping links, scan, configuration, scoreboard), about 860 nets against 750 M4 and M6 tracks of the 29.16 um band (857 in a 33.48 um band). Besides, a write buffer and the ingress share a single-cycle handshake.
- Read buffers laid out word by word. Each read buffer shifts its beats from slot to slot, and every slot boundary carries 256 nets (64 bits of each of the four lanes, counted from the netlist). Words side by side along the south band put them across each word boundary, which at the channel cuts of the present placement (365 and 394 nets) makes 621 and 650 nets against 523 M4 and M6 tracks of the 20.52 um band. The word-interleaved pin order keeps each shift within its bit's column.

Inside a lane the SRAMs take almost the full height, so the lane is laid out west to east. The compressor column lies west, under the ``lw_`` pins. The two SRAMs stand in the middle with their pin edges facing each other (one mirrored, one not) across a full-height channel that holds the packer's and extractor's shifters. Drain, read issue and decompressor lie east, above the ``pg_`` pins. The remap places its SRAM columns so that the tag and data pins face the pipeline logic between them.

Power
-----

The partitions carry M1 and M2 rails and M5 and M6 straps, with their supply pins on M6. The top has the same rails and straps in its bands and channels, and adds M7 straps over the whole strip, which are its supply pins and are joined to the partitions' M6 pins by macro grids. The static drop limit of 3% per rail is shared as 2.0% for the top and 1.0% for each partition, because their drops add. The top's feed points are the crossings of its M7 straps with the chip's M8 grid at the pitch stated in the integration notes. For analysis a fakeram_256x128 counts 6 mW and the smaller SRAMs 4 mW each.

.. list-table::
   :header-rows: 1

   * - top's layer
     - direction
     - strap width and VDD to VSS spacing (um)
     - pitch of a VDD and VSS pair (um)
     - extent
   * - M1, M2
     - east-west
     - 0.018
     - 0.54, on the row edges
     - rows of the bands
   * - M5
     - north-south
     - 0.12, 0.072
     - 5.4
     - bands and channels
   * - M6
     - east-west
     - 0.288, 0.096
     - 5.4
     - bands and channels
   * - M7
     - north-south
     - 0.544, 0.096
     - 10.8
     - whole strip
   * - M7 spine
     - north-south
     - 0.544, 0.096
     - 1.344
     - three pairs on each side of the 10.8 um pair nearest the middle of each partition's supply pins

Every crossing of an M6 and an M7 strap or pin of one net is joined by six V6 cuts at a pitch of 0.34 by 0.08 um, which meets the V6 spacing of the kit's deck where pdngen's own arrays do not. The grid keeps 0.54 um from the east and west edges of the partitions and 0.27 um from their north and south edges, so that the M5 straps of the bands reach the ground rail of the row next to each partition.

The M7 straps are derived as follows. The drop analysis takes the whole current of a partition at the middle of its M6 supply pins, 69.8 mA for the remap (48.86 mW at 0.7 V) and 33.9 mA for a lane. A 0.288 um M6 pin has 1.32 ohm per um, a 0.544 um M7 strap, the widest that the M7 width table allows, 0.74 ohm per um, and six V6 cuts 1.37 ohm. With straps at a 10.8 um pitch alone, a pin reaches the next strap of its net through 14 ohm of M6, so the one strap that crosses near the middle of the remap's pins carries about half of the remap's current, over up to 20 um from a feed point, and the drop there is 3.2%. The spine spreads that current over seven straps of each net. Three pairs on each side bring the remap to 1.5% on VDD and 1.3% on VSS and every lane below 0.9%, and a fourth pair would gain less than 0.1% (run record Top power grid). The spine pitch of 1.344 um (21 M7 tracks) leaves 0.16 um between a spine strap and a 10.8 um strap, because pdngen drops a strap that comes within 0.096 um of a strap of another set. Over the remap the grid takes 430 of the 2,376 M7 tracks (18.1%), and the read response needs 516 of the rest.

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
