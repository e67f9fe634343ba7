--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -7,17 +7,19 @@
 
 The workload data mix, mix-a, is 10% zero lines, 10% repeated words, 20% code 2, 15% code 5, 15% code 3, 10% code 6, 10% code 4 and 10% raw.
 
+The sign-off allows twelve runs, so the cases of revision B are phases of the corners run and follow it in its test plusarg. Each phase starts from a reset with the next seed, as a run of its own would, so its lines are the ones it had as a run.
+
 .. list-table:: Runs
    :header-rows: 1
 
    * - plusargs
      - content
    * - +test=workload
-     - mix-a; a warm-up writes all 1,024 lines of the window, then 8,192 reads and writes with no read of a line written in the last 192 operations. Prints FIGURE lines_per_kcycle and words_per_cycle
+     - mix-a at a seal residue of 16 bytes (+residue=N sets another); a warm-up writes all 1,024 lines of the window, then 8,192 reads and writes with no read of a line written in the last 192 operations. Prints FIGURE lines_per_kcycle and words_per_cycle
    * - +test=basic +seed=1
      - register reset values and unlisted registers; every encoding, the edge of each delta range and one value past it; compression disabled; read-after-write and write-after-read back to back; neighbouring lines of all four lanes (DR-01); 288 reads on one lane (DR-09); a page filled to exactly 32,768 bits and read while open, while draining and from DRAM; the raw-alignment seal; exact counters; the mapping credits of each lane, with its page reads accepted and never answered, so that exactly 12 requests go out on ``pgN_rq_`` before ``hw_`` stops
    * - +test=stress +seed=1, +seed=2
-     - random gaps, ``hr_`` stalls, DRAM and backing-store back-pressure and latencies; hot lines; configuration reads and writes in mid-traffic; one lane starved of pages; flushes
+     - random gaps, ``hr_`` stalls, DRAM and backing-store back-pressure and latencies; hot lines; configuration reads and writes in mid-traffic, with SEAL_RESIDUE written only after a flush; one lane starved of pages; flushes
    * - +test=rates
      - a raw stream written and read back, and lines of codes 4 and 6 read from DRAM, each with its rate
    * - +test=remap +seed=3
@@ -32,15 +34,17 @@
      - from a random start state, resets at their minimum length, core alone, DRAM alone and both together, started just after a page-write, page-read or backing-store beat, in both clk_dram phases and both release phases
    * - +test=directed +seed=8
      - a lane's free list filled to 64 pages and one push dropped, pages used in push order through a wrap of the list, exact FREE_PAGEn and STATUS; pseudo-LRU victims of two sets predicted and checked on ``rm_``; CNT_HITS, CNT_MISSES and CNT_WRITEBACKS exact
-   * - +test=corners +seed=9
+   * - +test=corners,seal_residue +seed=9
      - a 64-bit delta that misses a wide code at each of the 32 positions of its high half, with and without a borrow, on every lane; a 32-bit delta that misses code 5 or 6 at one bit of its fit test (bits 7 to 31 and 15 to 31: all ones but that bit, or all zeros but that bit), at each position, as the even and as the odd half of a 64-bit word, on every lane; a page filled to exactly 32,768 bits and read while open, draining and from DRAM; reads of a draining page answered before its last beat; a flush held by pg0_wr_ready low for 3,000 cycles; hits of every lane answered with the write-back buffer full, and younger updates held behind an allocation that waits for buffer room; 40 pages pushed to lane 0 and 34 used in push order
+   * - seal_residue, a phase of the corners run (seed 10)
+     - one lane at a time, from a page filled with raw and zero lines: a raw line at 32,000 at a residue of 40 bytes; a raw line that fills the page at 1 byte; residue 0 on an exactly full page and on a raw line at 32,000; 256 bits left at 32 bytes, then 252; zero lines around 504 bits left at 63 bytes, the last page left to the flush; the residue raised and lowered between two lines. Every line's offset is checked, and after each line exactly the pages that it seals reach DRAM. A page short of the residue stays open until the next line, which starts a new page, or until the flush. Every mapping is checked in the backing store. Revision A's RTL fails it, and so does a packer that takes the residue at the next line's seal decision instead of the one registered with the line (applied by hand)
 
-Unit benches under tb/unit/ test each unit against a reference written in the bench: the compressor and decompressor at W = 1 and 2 with a round trip (the compressor also with the 168 narrow-delta lines of the corners run's kind, each missing code 5 or 6 at one bit of its fit test), the read side at every alignment and source, the lane's write side and the whole lane, the remap (including the 5-edge hit under allocating updates), and the top's units with stand-ins for the partitions. `make unit` runs them.
+Unit benches under tb/unit/ test each unit against a reference written in the bench: the compressor and decompressor at W = 1 and 2 with a round trip (the compressor also with the 168 narrow-delta lines of the corners run's kind, each missing code 5 or 6 at one bit of its fit test), the read side at every alignment and source, the lane's write side and the whole lane at seal residues of 0 to 63 bytes, the remap (including the 5-edge hit under allocating updates), and the top's units with stand-ins for the partitions. `make unit` runs them.
 
 Checks that the bench leaves loose
 ----------------------------------
 
-Some outcomes depend on timing that the interface document leaves free, and the bench checks them only within bounds. A read outstanding within 64 cycles of a DRAM-side reset may return ABORTED, except in the directed case of reset_alone: there ``hr_`` is held until the lane's reads stop moving, and a read whose last beat was accepted on ``pgN_rd_`` before rst_dram_n fell must return its line while every later read of the lane returns ABORTED. FREE_PAGEn and STATUS are compared exactly only when traffic has settled, since the prefetched page may lower a count by one. Outside the directed run, CNT_HITS has an upper bound only and CNT_MISSES a lower bound of the fetch count. The ECC counters are exact once traffic has settled, since every entry response taken on ``rm_rsp_`` is decoded once. A transfer first offered on ``rm_`` before rst_core_n reached the remap belongs to the state before the reset, so its write-back is finished but not counted and the response to its fetch is discarded. The order in which a lane uses its free pages is checked in the directed run only. Before pushing pages to an empty lane, the bench waits for the lane's last line to be answered, because which line a push serves is open while earlier lines are in flight. The latency table of the interface document is not checked by the bench; the hit latency has its own check (scripts/check_hit_latency.sh).
+Some outcomes depend on timing that the interface document leaves free, and the bench checks them only within bounds. A read outstanding within 64 cycles of a DRAM-side reset may return ABORTED, except in the directed case of reset_alone: there ``hr_`` is held until the lane's reads stop moving, and a read whose last beat was accepted on ``pgN_rd_`` before rst_dram_n fell must return its line while every later read of the lane returns ABORTED. FREE_PAGEn and STATUS are compared exactly only when traffic has settled, since the prefetched page may lower a count by one. Outside the directed run, CNT_HITS has an upper bound only and CNT_MISSES a lower bound of the fetch count. The ECC counters are exact once traffic has settled, since every entry response taken on ``rm_rsp_`` is decoded once. A transfer first offered on ``rm_`` before rst_core_n reached the remap belongs to the state before the reset, so its write-back is finished but not counted and the response to its fetch is discarded. The order in which a lane uses its free pages is checked in the directed run only. The interface document does not state which residue a line in flight goes by, so the stress runs write SEAL_RESIDUE only after a flush, the seal_residue phase only once the last line's read has been answered, and the lane's unit benches only between flushes. Before pushing pages to an empty lane, the bench waits for the lane's last line to be answered, because which line a push serves is open while earlier lines are in flight. The latency table of the interface document is not checked by the bench; the hit latency has its own check (scripts/check_hit_latency.sh).
 
 Mutants
 -------
