Top placement around the data flow
==================================

The top's third layout was planned at placement and judged at global route, before any clock tree. Each run below was synthesized once (make synth-clp_top, 36,039 cells), floorplanned and placed by the stage scripts on the partition views of build_next (lane and remap LEF, Liberty at SS, TT and FF), and measured by the placement gate (flow/clp_top/gate.tcl): the routing stage's global route with its layers and adjustments, overflow by layer, and setup at SS with ideal clocks on the global route's parasitics, against no overflow and a worst slack of -47 ps. The cut counts come from flow/clp_top/cuts.tcl on the same databases. All runs used 4 threads on a machine shared with other runs. The gate runs as ``DESIGN=clp_top OUT=folder DB=database THREADS=4 openroad -no_init -exit -threads 4 flow/clp_top/gate.tcl`` and leaves gate.rpt, its reports and its pictures in the folder; it exits 1 when the gate is missed.

Global router's view
--------------------

The partitions are now closed on M2 to M6 for the global router by a region adjustment of 1.0 over each partition's box, in one file sourced by the routing stage, the fix rounds and the gate. It changed nothing measurable: a probe global route of run 0 without congestion iterations left guides inside the partitions on M7 (582) and a handful on M3, M5 and M6 at their edges (17), against 576 and 20 without the adjustment. The partitions' obstructions already close them; the 12% of the router's resource report counts only the layer adjustments.

The router does, however, treat most of M7 over the partitions as taken. Its congestion map of run 0, with few wires across the partitions, reads 73% of M7 taken over the lanes and 87% over the remap, against 22% in the free bands (M7 map dumped from the offscreen GUI, mean over each region). Vertical wires therefore go through the channels. In run 2 only 154 of the 512 response wires crossed the remap on M7, while 161 went up a channel on M3 or M5 and 197 took other routes (those inspected went up a channel on M7), with detours of up to 75 um at each end. With the channels beside the remap closed on M3, M5 and M7 in a trial, still only 290 crossed the remap on M7.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells
     - overflow (by layer)
     - WNS at placement (ps)
     - WNS / TNS at global route (ps)
   * - 0
     - present floorplan, bands 33.48 / 20.52 um
     - 42,061
     - 0
     - +26.8
     - -115.6 / -427.0
   * - 1
     - fences: write side north and read hub south about the remap, each lane's link stages by the edge of their pins; ``hr_`` on M7 and ``hw_`` on M5 in word-interleaved order
     - 41,449
     - 240 (M2 62, M4 59, M5 2, M6 115, M7 2)
     - -57.9
     - -370.7 / -35,953.2
   * - 2
     - bands 29.16 / 24.84 um from the cuts of run 1; the order queue and credit returns with the read hub; hubs at a fill of 0.5
     - 43,019
     - 0
     - -89.6
     - -436.9 / -8,230.2
   * - 3
     - the response's data registers north under their pins
     - 41,487
     - 5 (M3 1, M4 2, M6 2)
     - -55.9
     - -798.7 / -97,753.4
   * - 4
     - response back south; ``hr_`` in two groups at the remap's edges; the value queue south; link fences over the whole lane; votes weighted by net size
     - 40,943
     - 1 (M6 1)
     - -0.9
     - -568.9 / -19,408.2
   * - 5
     - scan chains as serpentines
     - 40,985
     -
     - -4.8
     - not run

Run 0 is the gate's failing input: no overflow at placement, as in the record of the first two layouts, but -115.6 ps, on the read links from lane 2 in the south band to the read hub in the north band (478 ps on one NAND2 at the end of the wire). The gate also failed on overflow in run 1, where the south band overflowed in the read hub's middle (south x 400 to 600 um: 135 places) and wires escaped into the remap's edges.

The cuts of run 1 set the split of run 2 (specification, Floorplan, Cuts): the busiest north cut carried 628 nets and the busiest south cut, across the remap's west quarter, 546, at the same 34.2 usable tracks per um. Run 2 removed the overflow. Its worst paths were the response's output wires, which the global router took through the channels (INVx1 into 54 fF, 333 ps, then 390 ps in the port buffer), and the order queue's pointers behind lane 0's read link.

Run 3 put the response's data registers under their pins, and its merged bits then took the channel detour instead: up to 72 fF on one OA31x2 (460 ps) and -798.7 ps. Run 4 went back to the response in the south and put the response pins over the remap's edges, next to the channels:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1141587        277002           24.26%             0 /  0 /  0
   M4             1913367        535305           27.98%             0 /  0 /  0
   M6             1350214        258007           19.11%             1 /  0 /  1
   M7             2094323        104335            4.98%             0 /  0 /  0
   Total         10348057       1750644           16.92%             1 /  0 /  1

   hr_status[0] (output)                 531.00 1099.90 -568.90 (VIOLATED)
   u_read_hub.hr_valid_reg/D             887.23 1118.88 -231.64 (VIOLATED)
   g_lane[0].u_links.u_lr.g_skid.u_skid_gate.u_icg/ENA  872.46 1014.15 -141.69 (VIOLATED)
   u_lookup.u_order.entry[22]_reg/D      887.08 1017.33 -130.24 (VIOLATED)

The worst response output is loaded twice: its register's QN also feeds the scan input of a write-hub register in the north band, and both nets take the channel. The top's four scan chains are cut by height and run as loops; with the read hub in the south band, the chain that holds the south band's top registers and the north band's bottom ones pairs neighbours in x from both bands, so hundreds of its links cross the partition row. Run 5 tried the serpentine order instead: within each strip of 128 um it orders the registers by height alone, and the crossings at the channel cuts of the north band rose from 591 to 2,022 and 2,230 nets. It was reverted without a global route. hr_ready reaches the response's control in the south through a channel (port buffer into 70 fF, 543 ps), and lane 0's read link loses 140 ps in the round trip through the read hub's merge and the order queue.

.. image:: img/clp_top_place3_density.png

.. image:: img/clp_top_place3_congestion.png

Placement density in 4 um tiles and the global router's congestion map of run 4 (the gate's pictures, resized). The partitions read as fully congested because they are closed.

What limits the result
----------------------

The gate is not met: run 4 has one overflow and -568.9 ps. Two causes lie outside the top's floorplan. The global router treats most of M7 over the partitions as taken, so the read side's vertical wires (response, hr_ready, queue pushes, credit returns) detour through the channels, and the placement's repair, which sees straight wires, leaves them unbuffered. The scan chains are ordered in flow/lib/scan.tcl, and neither of its two orders keeps the top's chains within one band; a chain order that cuts by band would need a change there or a hook in flow/lib/place.tcl. Within the top, the read links' handshake is a round trip through the merge, which costs lane 0 and lane 3 about 140 ps with their link stages under their lanes.

Not checked: clock tree, detailed routing and everything after them on this layout; hold; the check_floorplan and scan-shift checks on the new placement. The timing of run 5 was not measured.
