Verification
============

The system testbench (tb/clp_tb.sv) drives clp_top at its ports and checks every response against the reference model (model/clp_ref_pkg.sv), which was written from the interface document. The DRAM channel models and the backing-store model run on the forwarded clocks clk_dram_ch0 to clk_dram_ch3 and clk_dram_rm, answer after 4 clk_dram cycles, and are reset with rst_dram_n. The bench does not reach inside the design.

On every run the bench checks each ``hr_`` response and its status in order, each page written to DRAM against the reference packing in beat order, that each DRAM read asks for exactly the beats of one stored line, every write-back record with its check bits, that valid and payload hold until a transfer, that ports go quiet within 10 clk_core cycles (20 on the DRAM side) of a reset, and the phase and period of the forwarded clocks.

The workload data mix, mix-a, is 10% zero lines, 10% repeated words, 20% code 2, 15% code 5, 15% code 3, 10% code 6, 10% code 4 and 10% raw.

.. list-table:: Runs
   :header-rows: 1

   * - plusargs
     - content
   * - +test=workload
     - mix-a; a warm-up writes all 1,024 lines of the window, then 8,192 reads and writes with no read of a line written in the last 192 operations. Prints FIGURE lines_per_kcycle and words_per_cycle
   * - +test=basic +seed=1
     - register reset values and unlisted registers; every encoding, the edge of each delta range and one value past it; compression disabled; read-after-write and write-after-read back to back; neighbouring lines of all four lanes (DR-01); 288 reads on one lane (DR-09); a page filled to exactly 32,768 bits and read while open, while draining and from DRAM; the raw-alignment seal; exact counters; the mapping credits of each lane, with its page reads accepted and never answered, so that exactly 12 requests go out on ``pgN_rq_`` before ``hw_`` stops
   * - +test=stress +seed=1, +seed=2
     - random gaps, ``hr_`` stalls, DRAM and backing-store back-pressure and latencies; hot lines; configuration reads and writes in mid-traffic; one lane starved of pages; flushes
   * - +test=rates
     - a raw stream written and read back, and lines of codes 4 and 6 read from DRAM, each with its rate
   * - +test=remap +seed=3
     - 4,096 lines, beyond the cache, with the write rate and the mixed rate; a read that hits the write-back buffer while the backing store stalls; back-to-back updates and lookups on one set (DR-02); the cross-set replay case (R2-2)
   * - +test=poison +seed=4
     - writes before any page is configured (DR-05), refill, a seal with an empty list, pages pushed during traffic, STATUS flags, CNT_POISONED
   * - +test=persist +seed=5
     - 1,536 lines, some poisoned; flush, with pages and mappings checked in DRAM and the backing store; core reset; every line read back (R2-1); 12 stored headers overwritten with reserved codes; in fetched entries a single-bit error at each of the 64 bit positions, data and check bits, each read back exactly, and 8 double errors; exact ECC counters
   * - +test=reset_alone +seed=6
     - rst_core_n alone in mid-traffic with an operation waiting at ``hw_`` and a write-back held on ``rm_`` until after the reset; rst_dram_n alone during drains and DRAM reads; operations from the first cycle after each reset (R2-3); six rst_dram_n pulses with 12 reads of one lane held behind a stalled ``hr_``, each read's outcome exact; then, from a joint reset (the part that +test=reset_owed runs alone), 100 raw lines flushed; rst_core_n alone for 12 cycles, each pulse as soon as the fetch of a read that misses has been taken on ``rm_req_``, while the backing store answers 1,500 clk_dram cycles after a fetch, so that a remap that sends each fetch at once owes 4 and then 8 answers at the last pulse; then 8 reads that miss, with the backing store answering in 1 cycle, each read's line and status exact
   * - +test=reset_min +seed=7
     - from a random start state, resets at their minimum length, core alone, DRAM alone and both together, started just after a page-write, page-read or backing-store beat, in both clk_dram phases and both release phases
   * - +test=directed +seed=8
     - a lane's free list filled to 64 pages and one push dropped, pages used in push order through a wrap of the list, exact FREE_PAGEn and STATUS; pseudo-LRU victims of two sets predicted and checked on ``rm_``; CNT_HITS, CNT_MISSES and CNT_WRITEBACKS exact
   * - +test=corners +seed=9
     - a 64-bit delta that misses a wide code at each of the 32 positions of its high half, with and without a borrow, on every lane; a 32-bit delta that misses code 5 or 6 at one bit of its fit test (bits 7 to 31 and 15 to 31: all ones but that bit, or all zeros but that bit), at each position, as the even and as the odd half of a 64-bit word, on every lane; a page filled to exactly 32,768 bits and read while open, draining and from DRAM; reads of a draining page answered before its last beat; a flush held by pg0_wr_ready low for 3,000 cycles; hits of every lane answered with the write-back buffer full, and younger updates held behind an allocation that waits for buffer room; 40 pages pushed to lane 0 and 34 used in push order

Unit benches under tb/unit/ test each unit against a reference written in the bench: the compressor and decompressor at W = 1 and 2 with a round trip (the compressor also with the 168 narrow-delta lines of the corners run's kind, each missing code 5 or 6 at one bit of its fit test), the read side at every alignment and source, the lane's write side and the whole lane, the remap (including the 5-edge hit under allocating updates), and the top's units with stand-ins for the partitions. `make unit` runs them.

Checks that the bench leaves loose
----------------------------------

Some outcomes depend on timing that the interface document leaves free, and the bench checks them only within bounds. A read outstanding within 64 cycles of a DRAM-side reset may return ABORTED, except in the directed case of reset_alone: there ``hr_`` is held until the lane's reads stop moving, and a read whose last beat was accepted on ``pgN_rd_`` before rst_dram_n fell must return its line while every later read of the lane returns ABORTED. FREE_PAGEn and STATUS are compared exactly only when traffic has settled, since the prefetched page may lower a count by one. Outside the directed run, CNT_HITS has an upper bound only and CNT_MISSES a lower bound of the fetch count. The ECC counters are exact once traffic has settled, since every entry response taken on ``rm_rsp_`` is decoded once. A transfer first offered on ``rm_`` before rst_core_n reached the remap belongs to the state before the reset, so its write-back is finished but not counted and the response to its fetch is discarded. The order in which a lane uses its free pages is checked in the directed run only. Before pushing pages to an empty lane, the bench waits for the lane's last line to be answered, because which line a push serves is open while earlier lines are in flight. The latency table of the interface document is not checked by the bench; the hit latency has its own check (scripts/check_hit_latency.sh).

Mutants
-------

The sign-off mutant check catches 28 of 30 drawn mutants and 20 of 20 in control logic on the system bench (run of commit "Bench: tests for five surviving mutants", and again in make check at commit 21f768d, with the same two survivors). Two survive, and no test at the top's ports can reach them. In clp_lane_update, up_valid stuck at 0 in the queue's empty test changes only when cfg_flush_done fires, but the top sends cfg_flush only after every write has been acknowledged, when that queue is always empty. In clp_remap_freelist, an fp_page loaded on an empty answer is never used, because the lane takes a page only when fp_empty is clear. A bench of the partition could reach both once the interface document fixes those two behaviours.

The remap's own whole sign-off run drew other mutants and caught 24 of 30 (80%): the hit event stuck at 0, two faults in the free list's tail beyond 32 pages, two in the pseudo-LRU state and one inverted clock at a lookup queue's clock gate survived. The directed run (+test=directed +seed=8) reads CNT_HITS, CNT_MISSES and CNT_WRITEBACKS exactly over a sequence whose hits and victims it predicts, fills a lane's free list to 64 pages and checks the pages in push order on the DRAM channel, and checks each dirty victim of two sets that differ in set-address bit 5 against the write-backs on ``rm_``. Each of the first five survivors, applied by hand to a copy of the RTL, fails it. The clock-gate inversion is not caught. A run of the remap's mutant check that included the directed run (signoff --only mutants at commit d304482's parent) caught 28 of 30 and 18 of 20 in control logic.

Four of those and five survivors of the lane's whole run were then taken on by the corners run (+test=corners +seed=9). Applied by hand to a copy of the RTL, seven fail it: the free count's bit 5 where a push is placed, '!hit' stuck at 1 in the update retry, the retry terms stuck at 0 in the wait for write-back room, a fit step stuck at 1, cfg_flush_done inverted, the drain's yield to reads stuck at 0, and the pack's spill term stuck at 1. Two are equivalent in practice and have no test. An inverted clock at a lookup entry's clock gate loads the entry on the falling edge of the push cycle from rising-edge flops, and the entry is never read while it is written, so only a half-cycle timing path and scan shift could show it. early_close stuck at 0 writes the partial row one cycle later through the alignment write ahead of the raw line, which a lane hides at one word a cycle (8 cycles a line, a raw line needs 5); it must be looked at again if two words a cycle return. No whole sign-off run has yet included the corners run. In clp_lane_compress_fit, code 5's all-ones test of the even word without bit 31 (``&low[30:7]`` for ``&low[31:7]``) takes a line whose even word lies 2^31 - 128 to 2^31 - 1 above the base word as code 5 and keeps only the low byte of that delta. The narrow-delta lines of the corners run and of the compressor's unit bench hold such a word. Applied by hand to a copy of the RTL, the fault fails both: the corners run stops after 42 failures, the first on the lane 0 page beat that holds line 0b080188, a raw line in the model, and the compressor's unit bench fails at W = 1 and 2 on the same kind of line. Without the fault, all 12 runs of the system bench and the six datapath unit benches pass. The rules it pins down (first-in first-out free lists that drop a 65th push, one prefetched page, a tree pseudo-LRU of three bits a set with the lowest invalid way taken first, and exact hit and miss counts) are the ones the specification states or that the run asserts, and the last two need a sentence each in the specification.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - script
     - checks
     - bad input that it rejects
   * - scripts/check_reset_x.sh
     - four-state Icarus simulation of clp_top from unknown state with both resets held 64 cycles from time 0: no valid, ready or forwarded clock is unknown from 10 cycles after the release for 400 cycles
     - tests/cases/reset_x_no_assert.sv (release without a reset)
   * - scripts/check_hit_latency.sh
     - whole-top simulation: every remap hit reaches its lane's ``mp_`` within 7 cycles of ``lk_`` under a stream of updates
     - the same run held to 5 cycles
   * - scripts/check_slvt.tcl
     - SLVT share of the standard cells of a placed or routed level, at most 25%
     - tests/cases/slvt_bad.def
   * - scripts/check_scan_shift.sh
     - a pattern shifted through every chain of the stitched netlist returns after exactly the chain's length with the chain's inversion
     - the netlist with two scan connections swapped
   * - scripts/check_floorplan.tcl
     - utilization, keep-outs, channel width, pin sides and layers, macro orientation, chain count and routing layers of a placed level
     - tests/cases/floorplan_bad.def with tests/cases/floorplan_bad.tcl
