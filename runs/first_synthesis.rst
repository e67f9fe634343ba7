First synthesis and the choice of WORDS_PER_CYCLE
=================================================

The first synthesis of each level ran with the flow's synthesis script (Yosys with read_slang, hierarchy kept per unit, ASAP7 LVT at SS, SRAMs as black boxes) on the full RTL, with WORDS_PER_CYCLE at 2 and then, for the lane, at 1. Cells are counted from the unit statistics that the script writes (build/flow/LEVEL/synth_stat.txt).

.. list-table:: clp_lane cells by unit
   :header-rows: 1

   * - unit
     - W = 2
     - W = 1
   * - compressor (with the write input buffer)
     - 6,727
     - 5,607
   * - packer
     - 6,490
     - 6,492
   * - read side (queue, issue, DRAM port, extractor)
     - 16,539
     - 16,539
   * - decompressor
     - 4,414
     - 2,931
   * - drain
     - 2,261
     - 2,261
   * - page buffers, update queue, free page, flush
     - 1,625
     - 1,625
   * - lane total
     - 38,065
     - 35,464

Both widths are above the estimate of 25,000 cells. W = 1 comes nearer, so WORDS_PER_CYCLE is set to 1, and the throughput goal scales with it (lines per 1,000 cycles over words per cycle at least 475). The read side dominates and does not depend on W: its extractor shifts a 512-bit window of four rows, and its queue holds twelve mappings, the credits that cover the read loop. The count is recorded as it is. Nothing was added or cut to move it toward the estimate.

.. list-table:: other levels, W = 2
   :header-rows: 1

   * - level
     - cells
     - estimate
     - largest units
   * - clp_remap
     - 16,518
     - 19,000
     - pipeline 9,842 (of which pseudo-LRU flops and their update), write-back buffer 1,864, free lists 1,064
   * - clp_top
     - 31,762
     - 12,000
     - read hub 8,808, write hub 5,801, four lane link stages 7,604, ingress 2,931, scoreboard 2,797

The top is far above the estimate. Its storage is what the plan asks for (four 512-bit write buffers, four read buffers, the ``hr_`` register and its skid entry, a 32-entry address scoreboard, register slices on every link), and every ASAP7 flip-flop has an inverting output, which adds about one inverter for every two flops. At W = 1 the lane links halve in width. The top's count at W = 1 is recorded in the run table once the flow has run it.

The bench results at W = 1 (build/lead/bench, the system bench on this commit's RTL): every run passed but poison (a packing mismatch in lane 3), and the workload gave 399 lines per 1,000 cycles against the goal of 475. Both are open.
