Placement 1
===========

The first placement of every level, with WORDS_PER_CYCLE at 1, ran with `make -j2 place` at 4 threads a level on the RTL of commit "WORDS_PER_CYCLE set to 1 after the first synthesis". Each level was placed on its designed floorplan: the lane west to east with the compressor column, the SRAM pair facing across the shifter channel, and the read side east; the remap with its tag SRAM west, the four way SRAMs back to back in the middle and the free-list SRAM east; the top as a strip of the five partitions between two bands of 22.68 um.

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - die (um)
     - utilization
     - WNS (ps)
     - TNS (ps)
   * - clp_lane
     - 33,615
     - 198.72 x 96.12
     - 43.4%
     - +16.6
     - 0
   * - clp_remap
     - 15,836
     - 152.06 x 96.12
     - 49.6%
     - +54.2
     - 0
   * - clp_top
     - 43,014
     - 1014.34 x 143.64
     - 69.0%
     - -656.6
     - -177,058

The partitions meet the placement goal of -47 ps. The top does not. Its worst paths are logic in the top's own RTL and not wire: from the ingress skid register through the scoreboard compare into the order FIFO (about 1.4 ns and over 30 cells), inside the write hub, and from the lookup path into the read hub. A flow setting cannot recover 650 ps, so the fix is a pipeline stage in the ingress and the hubs (open).

The top also synthesizes to 39,275 cells, above 1.5 times its planned 20,000, mostly in the read hub (12.6k) and the write hub (12.2k), which hold four 512-bit line buffers each plus their slices. This is open.

The outline is 1014 um long, not the plan's 830 um, because a lane at 44% is 199 um wide with 33,615 cells instead of the planned 25,000. The ratio is 7.1:1, which meets the requirement's 7:1 that the plan's 5.8:1 did not.

.. image:: img/clp_lane_place.png

.. image:: img/clp_remap_place.png

.. image:: img/clp_top_place.png

Not checked at this stage: hold, the fast corner, clock trees, routing congestion.
