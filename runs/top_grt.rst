Top global route over the partitions
====================================

The top's vertical wires can cross the row of partitions only on M7, because the partitions' abstracts obstruct M1 to M6. On the third layout the global router left most of M7 over the partitions unused and sent north-to-south wires through the 10.8 um channels, with detours of up to 75 um at each end (Top placement around the data flow). The placement gate read -517.9 ps at SS on that route. This record finds the cause in the router's treatment of blocks and routes over the partitions as plain obstructions. All figures come from the third layout's place.odb and from cts.odb of the trial with the kept cells freed (Third top layout, section Trial), on the flow of this branch with 4 threads.

Cause
-----

OpenROAD's global router halves the capacity of the layer just above a block's top obstruction, over the whole of the block. This was measured on the installed OpenROAD (26Q2), whose source is not on the machine. The lane and remap abstracts obstruct up to M6, so M7 over every partition keeps 4 of the 9 tracks of a 0.57 um gcell before the top's straps and the 10% layer adjustment are taken off. The partitions bring no shape on M7, and their pins are on M5 at the north and south edges, so nothing over them needs that reserve. The halving was isolated with the partitions' signal nets held back, so that the router's usage is its blockage alone (scratch runs on place.odb):

.. list-table::
   :header-rows: 1

   * - trial
     - M7 blocked over a partition (tracks of 8.91 a gcell)
     - over the bands
   * - as placed
     - 6.4 (72%)
     - 2.2 (24%)
   * - supply shapes removed
     - 5.8 (66%)
     - 1.0 (11%)
   * - supply shapes removed, M7 layer adjustment 0
     - 4.8 (54%)
     - 0
   * - supply shapes removed, abstract without its M6 obstruction
     - 1.0 (11%)
     - 1.0 (11%)
   * - supply shapes removed, M6 obstruction over half the partition's height
     - 5.8 over that half, 1.0 over the other
     - 1.0 (11%)
   * - supply shapes removed, partitions of class CORE
     - 1.0 (11%)
     - 1.0 (11%)

A gcell column of 9 tracks keeps 4 and one of 8 keeps 4, which is a halving rounded down. Neither the M6 to M7 vias, the region adjustments of flow/clp_top/grt.tcl, M8 open or closed, M9 in the range nor the clock's layer range changes it. With M7 as the top routing layer the router closes M7 over the partitions altogether, which is what the M8 layer in grt.tcl already avoids.

Fix
---

flow/clp_top/grt.tcl gains global_route_top, which the placement gate, the routing stage and the fix rounds now call in place of global_route (the fix rounds for both the start and the end of the incremental route). It sets the partitions' masters to class CORE for the call and back to BLOCK after it, so that the router takes their obstructions as those of any cell. M2 to M6 stay closed over the partitions by those obstructions and by the region adjustments of the same file. Pin access, placement checks, the detailed router and the databases written by the stages see blocks as before. As cells the partitions also lose the spacing margin that the router adds round a block's obstructions, which changes the resources of M2 to M6 by less than 1% (M4 from 1,913,191 to 1,919,808).

The M7 capacity that the router is then given is there for the detailed router. flow/clp_top/grt_capacity.tcl counts the M7 tracks over each partition that keep the wide-wire spacing (0.072 um) to every M7 supply shape: over the remap the top's straps and spine take 430 of its 2,376 tracks (18.1%) and leave 1,946, over the lanes 16.2% to 16.9%. The router counts 74% of M7 free over the remap after the fix, below the 82% of the tracks that are clear, the difference being its 10% adjustment. The abstracts hold nothing on M7. flow/clp_top/grt_m7_trial.tcl routes place.odb globally with global_route_top, keeps the first NETS nets with an M7 guide across the remap's whole height, removes every other signal net and runs the detailed router on what is left. With 24 nets (build/m7_trial) the detailed router laid each of them on M7 over the remap's full 96.1 um, with 25 violations after its first iteration and none after the second. With 300 (build/m7_trial300) it laid all 300 on M7 across the remap, 28,836 um over it, with 104, 1 and then no violations in its first three iterations (the 104 counted 14 shorts, 13 end-of-line and 3 spacing misses on M2). That is 300 of the remap's 1,946 clear tracks, against 3.07 wires a gcell (about 820 across the remap's width) in the gate's route. A trial of 600 stopped at the script's check, since only 339 nets with plain names cross the remap on one M7 guide. With SELECT=pins the script keeps the nets on a partition's own pins instead: the 60 first nets on lane 0's pins (build/m7_trial_pins, two or three pins each) were all routed, with no violation after the fourth iteration, so the partitions' M5 pins stay reachable when the global router takes the partitions as cells.

Figures
-------

M7 over each region from flow/clp_top/grt_capacity.tcl on place.odb (tracks a gcell, blockage from a route without signal nets, wires from the placement gate's route; the channels include both ends of the row):

.. list-table::
   :header-rows: 1

   * - region
     - free before
     - wires before
     - free after
     - wires after
   * - u_lane0
     - 2.49 (28%)
     - 0.18
     - 6.68 (75%)
     - 0.18
   * - u_lane1
     - 2.48 (28%)
     - 0.06
     - 6.70 (75%)
     - 0.06
   * - u_remap
     - 2.42 (27%)
     - 0.50
     - 6.57 (74%)
     - 3.07
   * - u_lane2
     - 2.53 (28%)
     - 0.12
     - 6.73 (76%)
     - 0.12
   * - u_lane3
     - 2.47 (28%)
     - 0.23
     - 6.67 (75%)
     - 0.26
   * - channels
     - 7.00 (79%)
     - 1.49
     - 7.00 (79%)
     - 0.14
   * - north band
     - 6.72 (75%)
     - 0.09
     - 6.72 (75%)
     - 0.25
   * - south band
     - 6.72 (75%)
     - 0.16
     - 6.72 (75%)
     - 0.09

.. code-block:: text

   layer  region      gcells     tracks    blocked       free      wires    use %
   M7     u_remap      45123       8.91       6.49       2.42       0.50     20.6   (before)
   M7     channels     19773       8.90       1.90       7.00       1.49     21.2   (before)
   M7     u_remap      45123       8.91       2.33       6.57       3.07     46.7   (after)
   M7     channels     19773       8.90       1.90       7.00       0.14      2.0   (after)
   M7 tracks over u_remap: 2376, 1946 clear of the supply shapes (18.1% taken)

   Layer     Direction    Resources     Resources    Reduction (%)
   M7         Vertical      2414535       2010119          16.75%   (before)
   M7         Vertical      3619674       3196330          11.70%   (after)

The placement gate (flow/clp_top/gate.tcl, SS, folders build/gate_base_place, build/gate_grt, build/gate_base_cts and build/gate_grt_cts of this branch's build, the runs before the fix on the flow of commit abcef3c):

.. list-table::
   :header-rows: 1

   * - database
     - router
     - overflow
     - wirelength (um)
     - M7 resource
     - setup WNS / TNS (ps)
     - hold WNS at SS (ps)
     - slew and capacitance misses
   * - place.odb
     - partitions as blocks
     - 0
     - 1,112,309
     - 2,010,119
     - -517.9 / -17,552.9
     -
     - 14,204
   * - place.odb
     - global_route_top
     - 0
     - 1,005,947
     - 3,196,330
     - -53.8 / -1,891.4
     -
     - 13,131
   * - cts.odb
     - partitions as blocks
     - 0
     - 1,032,295
     - 2,010,119
     - -103.4 / -10,746.6
     - -61.0
     - 235
   * - cts.odb
     - global_route_top
     - 0
     - 998,736
     - 3,196,330
     - -67.4 / -5,846.8
     - -31.7
     - 66

Before the fix the worst paths at placement were the response outputs, whose wires went up a channel:

.. code-block:: text

   hr_data[352] (output)                 531.00 1048.95 -517.95 (VIOLATED)
   hr_status[0] (output)                 531.00 1001.45 -470.45 (VIOLATED)
   hr_data[286] (output)                 531.00  921.72 -390.72 (VIOLATED)

   u_read_hub.hr_data[352]_reg/QN (SDFHx1_ASAP7_75t_L)   59.36 fF  266.50 ps
   u_read_hub.cell161/Y (INVx2_ASAP7_75t_R)              61.73 fF  408.81 ps
   port_buffer_102/Y (BUFx2_ASAP7_75t_L)                  4.48 fF  372.97 ps

After it, no response output is among the 40 worst endpoints. The worst paths are lane 0's read link through the read hub's merge into the order queue, which the placement record already named (the path's larger stages shown):

.. code-block:: text

   u_lookup.u_order.entry[21]_reg/D (SDFHx1_ASAP7_75t_L)  887.00  940.78  -53.78 (VIOLATED)
   u_lookup.u_order.entry[22]_reg/D (SDFHx1_ASAP7_75t_L)  887.05  938.78  -51.73 (VIOLATED)
   u_lookup.u_order.entry[23]_reg/D (SDFHx1_ASAP7_75t_L)  887.06  938.06  -51.00 (VIOLATED)

   g_lane[0].u_links.hub_lr_last_reg/QN (SDFHx1_ASAP7_75t_L)  16.68 fF  130.04 ps
   g_lane[0].u_links.cell166/Y (INVx2_ASAP7_75t_L)             8.52 fF   62.65 ps
   place8155/Y (BUFx3_ASAP7_75t_L)                            23.41 fF   67.11 ps
   place8154/Y (BUFx3_ASAP7_75t_L)                            26.61 fF  133.87 ps
   u_read_hub.cell6434/Y (AND4x1_ASAP7_75t_L)                  6.01 fF  115.75 ps
   u_read_hub.cell6442/Y (OA211x2_ASAP7_75t_L)                10.34 fF   61.37 ps
   u_lookup.cell242/Y (AO31x2_ASAP7_75t_L)                    18.75 fF   84.86 ps
   place6399/Y (BUFx2_ASAP7_75t_L)                            25.49 fF   71.23 ps
   u_lookup.cell702/Y (NAND2x2_ASAP7_75t_L)                    6.57 fF   84.47 ps

On cts.odb the worst setup path is the ICG enable of lane 0's read-link skid (-67.4 ps), and the worst hold path at SS is still hr_ready into the response skid (-31.7 ps against -61.0).

.. image:: img/clp_top_grt_before.png

.. image:: img/clp_top_grt_after.png

The placement gate's congestion maps of place.odb before and after (resized). The partitions read as full because M2 to M6 are closed over them. The channels beside the remap, red before, carry little after the fix.

What is left
------------

The gate at placement is missed by 6.8 ps, on the read link's round trip and not on the route. The gain shows on the same place.odb because the placement's own repair works on placement parasitics, which assume straight wires, and the new global route comes close to them. The floorplan, however, was shaped round the detour: the response pins stand in two groups at the remap's edges, next to the channels, and not over its middle. The top's placement has to be run again to use M7 over the remap's middle and to meet the gate, and the tree and the route must follow from it. The tree on cts.odb is that of the reverted trial and was not rebuilt.

Not checked: a detailed route of the whole top on the new guides, and the fix rounds' incremental route with global_route_top, which ran in neither the gate nor any stage here. tree_report.tcl still calls global_route and keeps the old view of M7.
