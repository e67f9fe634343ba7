The top's views on the forwarded clock outputs
==============================================

clp_top divides clk_core (941.0 ps) by two at the central clock gate and forwards the result, clk_dram, on clk_dram_ch0 to clk_dram_ch3 and clk_dram_rm. The functional SDC defines clk_dram as a generated clock on the gate's output and each forwarded port as a generated clock of clk_dram. The views stage writes one Liberty view per corner with write_timing_model from that SDC, without the driving cell and with scan_en free. All runs below read a copy of the routed top (the balanced top's final.odb, the same layout as the release build's) with the partitions' views beside it, one corner per session at 4 threads, as make runs the stage. Their folders (build/top_before, build/top_after, build/topb_after and the like) are scratch folders under /var/cache and are not kept.

Cause
-----

write_timing_model takes every clock edge that reaches an output port and makes an arc to the port from each pin of that edge's clock. Three things follow for the forwarded clocks.

* The clock that reaches clk_dram_chN is the generated clock defined on the port itself, so the arc is related to the port. Its values are the clock's arrival less the time of its own edge, so they hold the whole insertion from clk_core but name no pin that a chip can drive.
* clk_dram has no pin on the block's boundary, so every arc that it launches is dropped. This is why the DRAM channel and backing store ports (2,460 of them) and scan_out carried no arc at all.
* Under each edge both transitions of the port are written. A clock has one transition for each edge, and the table of the other is filled from a value that was never set. On the same database, clk_dram_ch1's rising_edge cell_fall at SS read 3.1 ps in the release build and 1,397.8 ps in the rerun below. The falling_edge cell_rise tables read -468 ps. The release build's SS view and the rerun differ in these tables and the order of the arcs only (48 lines). The 1.7e31 ps values of earlier builds sat in such a table (a rising_edge cell_fall). The spread of 2,137 ps between views was not seen again here.

Tries
-----

Each try is flow/lib/views.tcl with the clocks removed by delete_generated_clock after read_sdc, at TT, compared port by port with the rerun of the unchanged script (build/top_before).

.. list-table::
   :header-rows: 1

   * - clocks of the views' SDC
     - forwarded outputs
     - channel, backing store and scan_out ports
     - every other port
   * - as handed over (release build, rerun)
     - rising_edge and falling_edge related to the port itself, one unset table in each
     - no arcs
     -
   * - without the generated clocks on output ports
     - no arcs
     - no arcs
     - unchanged
   * - without every generated clock
     - rising_edge and falling_edge from clk_core, one unset table in each
     - arcs from clk_core
     - unchanged (within 0.01 ps)
   * - as above, report_arrival asked before write_timing_model
     - as above
     - as above
     - 3,842 tables up to 46.8 ps later (scan_out[39]), derated latencies taken up

A toy design in sta (one ICG dividing a clock, a buffer to an output port) gave the same three results, which places the cause in write_timing_model rather than in the top.

Fix
---

The top's views are written by a script of their own, flow/clp_top/views.tcl, which make runs in place of flow/lib/views.tcl (the view stages take the level's own script where there is one). It deletes every generated clock before the model is written, so the forwarded ports and the clk_dram registers are timed from the clk_core port, and it stops if the SDC forwards no clock. After the model is written, report_arrival on each forwarded port gives the transitions that each clk_core edge causes there, the stage stops if a port has none, and the tables of the other transition are removed from the view. The partitions keep flow/lib/views.tcl unchanged, so their view stages are not run again. flow/clp_top_b/views.tcl has the same change. scripts/check_top_views.py runs in make own-checks on both revisions (check-top-views) and rejects tests/cases/top_views_bad_SS.lib, a hand-written view with a self-related arc, a negative and an unset table, a falling table and missing arcs (test-bad-top-views). The handed-over SDC (clp_top.func.sdc) keeps its generated clocks for the chip's own timing.

clk_dram_ch0 at the lightest and heaviest load of the table (5.76 and 368.64 fF), before (build/top_before) and after (build/top_after):

.. list-table::
   :header-rows: 1

   * - corner
     - before, rising_edge from clk_dram_ch0 (ps)
     - before, falling_edge from clk_dram_ch0 (ps)
     - after, rising_edge from clk_core (ps)
     - after, falling_edge from clk_core (ps)
   * - SS
     - cell_rise 856.2 to 1,019.9, cell_fall 3.1 to 130.6
     - cell_rise -467.2 to -303.4, cell_fall 927.2 to 1,054.7
     - cell_rise 856.2 to 1,019.9
     - cell_fall 927.2 to 1,054.7
   * - TT
     - cell_rise 665.9 to 775.3, cell_fall 2.2 to 94.5
     - cell_rise -468.2 to -358.9, cell_fall 713.1 to 805.4
     - cell_rise 665.9 to 775.3
     - cell_fall 713.1 to 805.4
   * - FF
     - cell_rise 556.3 to 636.0, cell_fall 1.6 to 73.1
     - cell_rise -468.9 to -389.2, cell_fall 590.3 to 661.8
     - cell_rise 556.3 to 636.0
     - cell_fall 590.3 to 661.8

The kept tables are those of the rerun within 0.001 ps. Every other port keeps its arcs within 0.01 ps at TT and FF. At SS one table moves: scan_en's hold (rise) goes from 855.15 to 856.06 ps, since its margin now counts the clk_dram registers too. The LEF is byte-identical to the release build's. scripts/check_top_views.py, given the three views of a build, fails the release build's views of both revisions (forwarded outputs with no arc from clk_core, arcs related to themselves, negative cell_rise) and passes the new ones::

  CHECK PASS: forwarded clock outputs sane in 3 views

A chip netlist that drives clk_core from a port and defines clk_dram_ch0 as a generated clock of it (-edges {1 2 5}) on the model's pin was timed in sta on the TT views with 4 fF on the port. On the release build's view the clock arrives with no latency::

  Warning 1062: generated clock ch0 source pin u_top/clk_dram_ch0 missing paths from master clock clk.
  (ch0 ^) r 0.00:0.00 f ---:---
  (ch0 v) r ---:--- f 470.50:470.50

On the new view it rises 665.3 ps after clk_core and falls 712.5 ps after clk_core's fall::

  (ch0 ^) r 665.32:665.32 f ---:---
  (ch0 v) r ---:--- f 1183.01:1183.01

flow/clp_top_b/views.tcl was run the same way on the release build's clp_top_b database, with revision B's lane views and revision A's remap views of the release build (build/topb_after). The check passes its three views, and the port-by-port comparison with the release build's revision B views gives the same result as for revision A: the forwarded outputs' arcs are from clk_core, the kept tables are within 0.001 ps of the release build's, the channel ports gain arcs, scan_en's hold at SS moves by 0.91 ps, and nothing else moves by more than 0.01 ps. The forwarded outputs' tables are within 0.06 ps of revision A's at every corner, and the LEF is byte-identical to the release build's.

The DRAM channel and backing store ports now carry arcs from clk_core (clock-to-output 881 to 1,225 ps, setup -683 to -384 ps and hold 623 to 725 ps at TT). Their registers run on clk_dram, so each arc stands for a path of two clk_core cycles.

Not checked
-----------

* write_timing_model writes the late delay of each clock-to-output arc only, so a chip's hold analysis on these views takes the forwarded clocks' late latency, as it does for every other clock-to-output arc.
* clp_lane at FF from a copy of its final.odb gave the same file with a form of this change in flow/lib/views.tcl that acts only where a clock is forwarded (tried, not kept) and with the unchanged script (cmp, at 2, 4 and 8 threads). That file has the same lines as make's clp_lane_FF.lib in another order (the arcs of rst_core_n and the places of rst_dram_n and scan_en move), also at make's 8 threads, so the order of write_timing_model's arcs is not fixed by the thread count alone; the cause was not found. Since the partitions now keep flow/lib/views.tcl as it was, their view stages do not run again. clp_remap was not run.
* make, the hand-off and the sign-off were not run. The channel ports' arcs were not compared with the partitions' own views, and no chip-level timing of the channels was done.
