Back-end trial
==============

The clock-tree, routing and final stages (flow/lib/cts.tcl, route.tcl, final.tcl, views.tcl, gds.py, mk/backend.mk) were first run outside make, on copies of the lane's and remap's placed databases from before the throughput and ingress changes, and on the top with views of those partitions. Nothing here comes from the current RTL through make, so the figures show what the stages can do, not the state of the design.

.. list-table::
   :header-rows: 1

   * - level
     - stage reached
     - WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
     - overflow
     - router DRC
     - cells / utilization
   * - clp_lane
     - GDS
     - +7.1 / 0
     - +3.4
     - 0 after 17 iterations
     - 0
     - 46,704 / 48.7%
   * - clp_remap
     - GDS
     - +20.7 / 0
     - +0.4
     - 0 after 6 iterations
     - 2 (M4 spacing)
     - 21,124 / 52.9%
   * - clp_top
     - clock tree; global route did not converge
     - -843 / -417,000
     - -32.6
     - 666,908 after 5 iterations (M2 68% used, M7 3%)
     - not run
     - 56,329 / 69%

A trial sign-off of the lane's timing, layout and decks groups on this scratch layout passed every slack item in both modes at every corner, and routing, KLayout DRC, LVS, grid, placement and clocks (clock slew 49.6 ps at TT against 60, port skew 40.9 ps against 47). It failed on eight ports without a buffer. The remap's two DRC markers come from its stacked way SRAMs abutting, so that the upper way's rd_out[0] pin lies 48 nm from the lower one's edge. A gap of 2.16 um between them is the fix.

The lane carries 8,126 hold buffers, 17% of its cells, most of them on scan hops between flops of different clock branches. Ordering each chain by clock leaf is the fix. The top does not route: M2 and M4 overflow in the 22 um bands at 69% utilization, and its reset inputs are timed from the tree's mean arrival, about 1.1 ns, so their 941 ps bound can never be met. Both need floorplan and constraint work before the first full pass.

A make run of the current remap reached the clock tree (3,290 hold buffers, hold +4.96 ps, setup +11.0 ps) and was stopped in routing, which needed 25 global-route iterations and then showed -125 ps of hold in repair. The cause is not diagnosed.

The stages are not yet included by the Makefile, whose placement-based partition abstracts duplicate the rule in mk/backend.mk.
