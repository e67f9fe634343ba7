Third top layout: first integrated run to the gate after the tree
=================================================================

The three parts of the top's re-implementation were joined on main and run by make from its clock-tree stage's inputs: the grid of flow/clp_top/pdn.tcl (Top power grid), the floorplan around the data flow of run 4 (Top placement around the data flow), and the clustered tree of trial t10 (Top clock tree by clusters), on the views of revision A (flow of commit 1dc192d; make cts-clp_top THREADS=8, then flow/clp_top/gate.tcl on place.odb at SS and on cts.odb at SS and FF, build/gate). The gates were missed, so the layout was not routed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - overflow
     - setup at SS (ps)
     - hold (ps)
     - slew and capacitance misses
   * - placement, global route, ideal clocks
     - 40,938
     - 0
     - -517.9 (TNS -17,553)
     -
     - 14,204 (global-route wires, before any repair that sees them)
   * - after the tree and hold repair, placement parasitics
     - 55,273 (5,317 hold buffers)
     -
     - -80.1
     - +4.2 at SS
     -
   * - after the tree and hold repair, global route
     - 55,273
     - 0
     - -154.6 (TNS -22,611)
     - -14.5 at SS, -28.2 at FF
     - 178 at SS, 94 at FF

The second layout had 14,790 hold buffers in 59,930 cells after its tree. The clusters hold their registers together: every cluster below 71 ps of spread but the centre's (954.5 to 1,194.1 ps over 7,236 registers), and host port skew at the tree stage at most 14.4 ps from the mean (0 over 47.05 ps).

.. code-block:: text

   cluster: read_hub clk_core, 2306 registers from 1073.8 to 1108.8 ps, mean 1090.2, target 1092.0
   cluster: host clk_core, 1065 registers from 1080.9 to 1104.3 ps, mean 1093.0, target 1092.0
   cluster: centre clk_core, 7236 registers from 954.5 to 1194.1 ps, mean 1095.3, target 1092.0
   port skew cts: clk_core mean 1095.3 ps, 1065 port registers, worst -14.4 ps at u_read_hub.out_ready_reg/CLK, 0 over 47.05 ps

Causes found in this run
------------------------

- The fast hold session stopped at -106.7 ps on u_core_sync.u_sync.stage[0]_reg/SE, the scan enable of the core reset synchronizer's first stage, and reported RSZ-0064. It inserted its buffers elsewhere (TNS from -46,844 to -1,410 ps) but could not mend that pin.
- Setup repair stopped twice with ODB-0370 on the ENA pin of a clone of the read hub's skid clock gate (u_read_hub.u_response.g_skid.u_skid_gate.u_icg_part3), which the stage holds dont_touch. The stage went on, so setup at SS was left at -80.1 ps on placement parasitics.
- The worst setup path runs from hr_ready, at the north edge, to the enables of the read hub's response gates in the south band (-80.14 ps, 84 ps in one OA21 driving ten gate clones). The placement puts the read hub south and its host port north, so the ready crosses the partition row, and the clone count multiplies its load.
- The placement's -517.9 ps at global route is the detours of vertical wires round the partitions: the global router treats 73% of M7 over the lanes and 87% over the remap as taken (Top placement around the data flow).
- The top's scan chains are cut by height in the library's stitching, so chains join neighbours of both bands across the partition row.

Trial: kept cells freed for repair
----------------------------------

A second run of the tree stage freed the kept cells (clock gates and their clones, synchronizers, lockup latches) for setup and hold repair, with gate cloning off (commit c973b6b, reverted by 2db1ed7). Setup repair then ran to its end, but the fast hold session still stopped at -106.7 ps on u_core_sync.u_sync.stage[0]_reg/SE, so the dont_touch was not its cause. On the global route setup improved and hold got worse at both corners, so the change was taken back:

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
     - slew and capacitance misses (SS)
   * - kept cells held (first run)
     - -154.6
     - -14.5
     - -28.2
     - 178
   * - kept cells freed
     - -103.4
     - -61.0 (hr_ready into the response skid)
     - -114.5 (hr_valid_reg into hr_data[28]_reg, inside the read hub)
     - 235

The worst hold paths of the second run lie inside the read hub's cluster, between registers of one tree, which points at the clock paths below the freed gate clones; that was not traced further in this session. In the slow corner's session the setup repair also runs after the hold repair, and undid hold on hr_ready's paths.

Next run
--------

Each item is a fix at its cause, for the second attempt of this structure: the synchronizer's scan-enable pin gets its hold from a buffer on its own SE net, or the synchronizers' first stages take scan_en through a cell the repair may size; setup repair runs with the gate clones free of dont_touch; the read response's ready path is registered where hr_ready enters, or the response slice stands at the north edge with the merge's data rising to it; the global router's M7 capacity over the partitions is found and corrected; the top's chains are stitched by band.
