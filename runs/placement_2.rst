Placement 2
===========

The top was placed again after its ingress and dispatch were pipelined (commit "Top: ingress and dispatch pipelined for 941 ps"), with the project's make rules writing into a separate build folder and the partition abstracts of placement 1. The remap was placed again on the RTL with the throughput change; the lane's synthesized netlist did not change, so its placement stands.

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - utilization
     - WNS (ps)
     - TNS (ps)
   * - clp_remap
     - 15,958
     - 49.6%
     - +32.2
     - 0
   * - clp_top
     - 39,439
     - 68.4%
     - -52.3
     - -113.7

In placement 1 the top's worst path ran from the ingress skid register through the head mux, the scoreboard's address compare over every entry and the dispatch decision into the order FIFO's write enables: 33 cells and 1.54 ns. A check register now holds the head op with its hazard, credit and buffer flags computed as it enters, with a bypass compare against the write leaving in the same cycle, and the order FIFO is written a cycle after dispatch. That path now has +99.4 ps over 16 cells, and the worst path in the top's own units has +46.0 ps.

.. list-table:: worst paths
   :header-rows: 1

   * - path
     - placement 1 (ps)
     - placement 2 (ps)
   * - ingress skid through scoreboard compare to the order FIFO
     - -656.6
     - +99.4
   * - ingress to credits, configuration, write hub, scoreboard
     - -642.9 to -379.4
     - +46.0 or better
   * - order FIFO to read hub hr_data
     - -62.1
     - +87.2
   * - lane 3 scan_out to the west-end scan_out ports (functional mode)
     - -2.6
     - -52.3
   * - scan_in[24] to lane 3 (functional mode)
     - not in the report
     - -31.7

Every remaining failing endpoint is a scan feedthrough between lane 3 and the west-end scan ports, held to one clk_core cycle in functional mode across about 800 um. These ports carry data only while shifting. A pipeline flop per chain at the west end, or a functional-mode exception with a proof, would clear them; neither is in yet. Placement moves these figures by about 50 ps between runs.

The cost is 1,747 synthesized cells in the ingress, scoreboard, lookup and configuration units. The read and lookup latencies grow by one cycle each (``hw_`` read to ``lk_`` 3 cycles, a write to its first ``lw_`` beat 5, a configuration read to hr_valid 3), and the workload stays at 512 lines per 1,000 cycles.

The layout picture shows the partitions only; the top's cells in the bands are too small to show at this scale.

.. image:: img/clp_top_place.png

Not checked: hold, the fast corner, clock trees, routing.
