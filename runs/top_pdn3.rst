Top power grid
==============

The first whole sign-off run of the top found a static drop of 4.39% on VDD (30.8 mV at the remap's centre) and 29.5% on VSS, against the top's 2.0%. Both come from the top's grid. The grid of flow/clp_top/pdn.tcl meets 2.0% on both rails at the feed points of the integration notes. The figures below come from the top routed on the rebuilt partitions (the second layout, run record Top, first full pass, section Top on the rebuilt partitions), with the grid rebuilt on a copy of its final database. Sign-off figures are those of `signoff run signoff/clp_top.toml --only ir`, with the lane's views and power (23.74 mW) from its signed-off run, whose LEF is the one that the top was routed with, and the remap at 48.86 mW. Own estimates come from scripts/top_drop.tcl, which runs OpenROAD's analyze_power_grid at the same feed points with the instance power of the sign-off run on the same grid (build/so_ir_0 for the old grid, build/so_ir_2 for the new). The currents, the layer trials and the choice of the spine come from scratch variants of the grid and of that script, with the instance power of an earlier partial sign-off run of this layout.

Cause of the VDD drop
---------------------

The drop analysis sees a partition through its LEF, so it draws the partition's whole current at the middle of each of its M6 supply pins. For the remap that is 69.8 mA at x = 510.62 um on the second layout. The top's M7 straps cross those pins every 10.8 um for each net.

.. list-table::
   :header-rows: 1

   * - element of the path
     - resistance
   * - M6 supply pin of a partition, 0.288 um wide
     - 1.32 ohm per um, 14.2 ohm from one strap of a net to the next
   * - M7 strap, 0.544 um wide
     - 0.74 ohm per um, 14.7 ohm over the 20 um from a feed point to the middle between two
   * - joint of an M7 strap and an M6 pin, six V6 cuts
     - 1.37 ohm

Going along a pin to the next strap costs ten times a joint, so the remap's current crowds into the one VDD strap that passes 0.30 um from the middle of its pins (x = 510.32 um). With the old grid that strap took 37.3 mA of the 69.8 mA through its 18 joints, each neighbour 10.8 um away 10.0 mA and the next ones 3.6 mA, and its segments next to the feed points at y = 52 and 92 um carried 10.5 and 10.8 mA. With each layer's resistance set near zero in turn, the drop at the remap fell from 21.9 mV to 4.5 mV (M7), 15.4 mV (V6) and 3.1 mV (M6). The drop therefore arises in that one M7 strap and its joints, because the pins bring the current to no other strap. The remap's grid inside its pins is not part of the analysis. On the first top the middle of the remap's pins lay 3.15 um from the nearest VDD strap, so more of the path ran along the pins, and the drop was 4.39% where the second layout has 3.17%. Lanes 1 and 2 were over 2.0% as well (2.13% and 2.18%), for the same reason.

Cause of the VSS drop
---------------------

The VSS drop is not caused by the router's short. The worst point of the first top, (337.18, 118.26), and that of the second layout, 328 mV at clkbuf_0_u_lane2_clk_core_local_regs (697.84, 21.06), both lie on the ground rail of the row next to a partition. The partitions' macro grid kept a halo of 0.54 um, which cut the bands' M5 straps at y = 21.06 and 118.26 um, right on those two rails, and pdngen trimmed the VSS straps back to their last via at y = 20.54 and 118.78 um. Each of the two rails kept 13 via stacks to M5, in the channels and at the ends, against 189 on the power rails beside them, and was fed along up to 100 um of M1 and M2 rail.

Fix
---

flow/clp_top/pdn.tcl builds the top's whole grid. It keeps the partitions' rails and straps and the 10.8 um M7 straps, and adds an M7 spine over each partition: three VDD and VSS pairs on each side of the 10.8 um pair nearest the middle of the partition's supply pins, at a pitch of 1.344 um. The partitions' macro grid keeps 0.27 um from their north and south edges, so that the M5 straps reach the rails next to the partitions (189 via stacks on each), and 0.54 um from their east and west edges as before, so that the straps in the channels stay as they were. The derivation is in the specification, section Power. The number of pairs was chosen from these own estimates:

.. list-table::
   :header-rows: 1

   * - spine pairs on each side
     - VDD at the remap
     - VSS at the remap
     - M7 tracks over the remap taken by the grid
   * - none (old grid)
     - 21.9 mV, 3.13%
     - 21.9 mV, 3.13%
     - 304 of 2,376 (12.8%)
   * - 1
     - 13.3 mV, 1.90%
     - 12.0 mV, 1.71%
     - 346 (14.6%)
   * - 2
     - 11.1 mV, 1.58%
     - 9.8 mV, 1.41%
     - 388 (16.3%)
   * - 3 (chosen)
     - 10.2 mV, 1.45%
     - 9.1 mV, 1.30%
     - 430 (18.1%)
   * - 4
     - 9.7 mV, 1.39%
     - 8.7 mV, 1.25%
     - 472 (19.9%)

With the spine the remap's seven VDD spine straps take 61.0 mA of its 69.8 mA, the central one 17.0 mA, and no M7 segment carries more than 4.9 mA (sign-off run build/so_ir_2, ir/VDD.current.csv). The feed points in signoff/clp_top.toml were written again by scripts/feed_points.tcl from the new grid: 500 for VDD and 375 for VSS, four and three on each strap. The old list was that of the first top's narrower die and missed the last strap of each net.

Results
-------

.. list-table::
   :header-rows: 1

   * - rail
     - first top, old grid, sign-off
     - second layout, old grid, sign-off (build/so_ir_0)
     - second layout, new grid, sign-off (build/so_ir_2)
     - second layout, new grid, own estimate
   * - VDD
     - 4.39%, 30.8 mV at u_remap
     - 3.17%, 22.2 mV at u_remap
     - 1.47%, 10.3 mV at u_remap
     - 1.45%, 10.2 mV at u_remap
   * - VSS
     - 29.5%, 206 mV at (337.18, 118.26)
     - 46.9%, 328 mV at (697.84, 21.06)
     - 1.45%, 10.2 mV at hold29185 (560.22, 150.66)
     - 1.45%, 10.1 mV at (560.25, 150.66)

The items of the ir group in the two sign-off runs on the second layout (report.json, and the log for the old grid):

.. code-block:: text

   build/so_ir_0  fail drop/VDD: 3.1713 % (at most 2), 22.2 mV at u_remap (510.624, 69.477)
   build/so_ir_0  fail drop/VSS: 46.912 % (at most 2), 328 mV at clkbuf_0_u_lane2_clk_core_local_regs (697.842, 21.06)
   build/so_ir_2  pass drop/VDD: 1.4653 % (at most 2), 10.3 mV at u_remap (510.624, 69.477)
   build/so_ir_2  pass drop/VSS: 1.4547 % (at most 2), 10.2 mV at hold29185 (560.223, 150.66)
   build/so_ir_2  fail pending/*: nothing fails under the pending row clp_top:ir: remove the row

The run on the old grid used a copy of the configuration that names the old database and its own feed points.

.. list-table:: drop at the middle of each partition's supply pins, sign-off ir/NET.voltage.csv (VDD, VSS)
   :header-rows: 1

   * - partition
     - old grid (build/so_ir_0)
     - new grid (build/so_ir_2)
   * - u_lane0
     - 13.5 mV, 12.5 mV
     - 5.0 mV, 4.6 mV
   * - u_lane1
     - 14.9 mV, 12.8 mV
     - 5.9 mV, 4.3 mV
   * - u_remap
     - 22.2 mV, 21.9 mV
     - 10.3 mV, 9.1 mV
   * - u_lane2
     - 15.3 mV, 14.0 mV
     - 6.0 mV, 5.9 mV
   * - u_lane3
     - 12.7 mV, 9.3 mV
     - 5.3 mV, 4.3 mV

The own estimate is within 0.3 mV of the sign-off on the old grid (3.13% and 46.9%) and within 0.1 mV on the new, where the currents per strap agree as well. The worst VSS point is now the top row of the north band beside the host ports, the densest logic of the top, 39 um from the nearest VSS feed point at y = 112 um. An earlier sign-off run on the new grid (build/so_ir_1) took the lane's views from the build of the routed top, which has no sign-off run of its own, and so counted the lanes at no power. It gave the same worst figures, since they lie away from the lanes.

The drop maps of VDD on M6 from scripts/top_drop.tcl, resized to 900 pixels, old grid (0 to 21.9 mV) and new (0 to 10.2 mV):

.. image:: img/clp_top_drop_vdd_old.png

.. image:: img/clp_top_drop_vdd.png

Not checked
-----------

The new grid was put on the routed database of the second layout, where the spine straps overlap M7 signal wires over the partitions' middles. Only the ir group ran on that database. The deck, routing and LVS have not judged the new grid, and the top has not been placed and routed with it. The sign-off runs on the new grid fail only on the pending row clp_top:ir, which stays until the top is built with this grid. The top's floorplan stage sources flow/lib/pdn.tcl, which the frozen partitions share, so flow/clp_top/pdn.tcl is not yet in the flow.
