Top clock tree by clusters
==========================

The top's clock tree was rebuilt so that its registers are grouped by the logic they exchange data with, as the specification's Clock tree of the top section describes. Every trial ran the clock-tree stage alone (flow/clp_top/cts.tcl with its two hold sessions, 4 threads) on the second layout's placement, with the partitions' views and GDS of the rebuilt partitions (build_next). Each trial's databases and logs are kept in a folder of its own in the branch's build (build/trials/tN). The figures of a database come from flow/clp_top/tree_report.tcl at one corner, on placement parasitics unless a row says global route.

Causes
------

On the second layout the gated nets were listed to the tree builder beside the local roots. The builder then builds each gated net as a tree of its own and never balances it against the other branches of its root, and the balance pass that followed could only pad or hasten whole subtrees by their mean. A gated net that is not listed gets no tree at all: in the second trial the read hub's body gates drove 224 registers each unbuffered, which stood about 800 ps behind the read hub's other registers. The tree now has branches below each root (every clock gate, and a buffer for each part of a cluster's ungated registers). After the tree is built, every branch is delayed at its entry to the latest branch below its root, and a delay that several branches need goes in front of the tree buffer they share. The registers of one cluster now lie within 14 to 48 ps of each other at the slow corner (lane 1 within 71 ps), the divider's register and lane 0's five registers at the west end aside (below).

The balance pass measured clk_dram in a session with the slow and fast corners loaded. There clk_dram, generated at the divider's gate, took latencies that mixed the corners: 842 ps at lane 0's pin against 927 ps with the slow corner alone. Every clk_core pin was padded to that figure, so the partitions' clk_dram registers stood 86 ps behind their clk_core registers at the slow corner (the reset fan-out into the lanes missed setup by 61 ps). The clock-tree stage now loads the slow corner alone, as the hold sessions already did.

The six delay buffers in front of the divider's gate did not give its enable path the 250 ps that the flow expected: the gate stands a clk_dram spine and a lane's insertion delay ahead of the registers whatever precedes it, and the delay only moved every register by as much. With the latencies measured correctly the enable missed setup by 49 ps. The delay is gone, which brought every register 160 ps earlier at the slow corner, and the divider's register has a branch of its own that runs 150 ps ahead of the others.

The builder's tree below a root cut a write hub's line registers from the registers that feed them at its first level, since the two clock gates stood on either side of its first cut: 550 such endpoints had less than 5 ps of hold slack at the fast corner, the worst -18.3 ps. The branches of a root now stand in regions of 100 um of one band, each behind a buffer. The read hub's response gate kept 256 registers in one part, whose tree took its clock 262 ps ahead of the registers, and its enable, from hr_ready, missed setup by 70 ps; a part now holds at most 64 registers.

The top's scan chains are stitched after the tree cluster by cluster and leaf by leaf, which leaves 11 hops between clusters and 1,531 between leaves in the four chains. The chain with the lockup latch runs its clk_core part towards the west end, so that the latch and the clk_dram flops that follow it start there.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - FF hold endpoints before repair (the repair's count at 5 ps / below 0 ps)
     - worst FF hold before repair (ps)
     - hold buffers after both sessions
     - SS setup after the stage (ps)
     - port skew, clk_core (ps)
     - run time (s)
   * - second layout, make run (flow of 5fc140a)
     - local roots by nearest partition
     - 5,122 / not measured
     - -206.2
     - 14,789 (cts.odb; 14,790 in the final database)
     - -79.8
     - 55.3 at sign-off
     - not recorded
   * - t1, t2
     - a root for each cluster, gated nets left to the builder
     - not reached: t1 stopped on an edit of the balance (EST-0104), t2 was stopped with the registers of one root from 590 to 1,654 ps
     -
     -
     -
     -
     - 186 for t1
   * - t5
     - gated nets listed, every branch balanced at its entry, free registers in parts, scan by cluster
     - 3,458 / 2,646
     - -100.7
     - 7,679 (-56.1 left)
     - -74.4
     - -29.8
     - 606
   * - t6
     - the divider's delay shared by the clk_core spines
     - 3,336 / 2,525
     - -87.8
     - 7,104 (-38.2 left)
     - -78.2
     - -27.8
     - 628
   * - t7
     - one root for the clusters of a partition
     - 2,230 / 1,589
     - -105.5
     - 6,042 (-50.3 left)
     - -62.9
     - +14.1
     - 855
   * - t8
     - the stage on the slow corner alone
     - 2,196 / 1,519
     - -115.8
     - 5,843 (cap reached, -41.4 left)
     - -69.7
     - +17.7
     - 526
   * - t9
     - no delay in front of the divider; the divider's register 150 ps ahead; parts of at most 64 registers
     - 2,585 / 1,865
     - -105.5
     - 6,458 (cap reached, -29.4 left)
     - -43.5
     - +18.3
     - 825
   * - t10
     - regions of 100 um below each root
     - 1,854 / 1,400
     - -92.8
     - 6,157 (cap reached, -7.0 left at 41 endpoints)
     - -38.0
     - +17.5
     - 479

t3 and t4 ran the stage only up to the balance, to read the latencies by branch. In t5 to t7 the fast session stopped on its own (RSZ-0064) with hold still missed; from t8 on it reached its cap of 8% of the instances (RSZ-0060). With the cap at 20% the fast session on t10's database met hold at the fast corner (+4.8 ps) with 6,270 buffers (build/trials/t10cap). Clock slew at TT was first measured from t9 on: 39.4 ps at the worst clock pin, at u_remap_links.top_hit_reg, none over 60 ps.

The registers of t10 by cluster after the balance, at the slow corner (cts.log):

.. code-block:: text

   cluster: centre clk_core, 7235 registers from 979.0 to 1152.5 ps, mean 1122.9, target 1116.8
   cluster: host clk_core, 1065 registers from 1106.2 to 1138.8 ps, mean 1122.7, target 1116.8
   cluster: read_hub clk_core, 2306 registers from 1107.9 to 1135.1 ps, mean 1125.2, target 1116.8
   cluster: remap clk_core, 81 registers from 1113.3 to 1127.4 ps, mean 1120.5, target 1116.8
   cluster: lane3 clk_core, 503 registers from 1112.2 to 1136.9 ps, mean 1123.8, target 1112.4
   cluster: lane2 clk_core, 504 registers from 1110.8 to 1138.4 ps, mean 1127.8, target 1118.3
   cluster: lane1 clk_core, 506 registers from 1079.3 to 1150.2 ps, mean 1095.9, target 1104.7
   cluster: lane0 clk_core, 512 registers from 1072.2 to 1172.9 ps, mean 1096.0, target 1100.6
   port skew cts: clk_core mean 1121.4 ps, 1065 port registers, worst +17.5 ps at u_read_hub.hr_data\[199\]_reg/CLK, 0 over 47.05 ps

The centre's earliest register is the divider's, 150 ps ahead by design; without it the centre spans 48 ps. Lane 0's tree reaches the reset synchronizers and the lockup latch at the west end, 400 um from its other registers, and those five stand up to 70 ps from the rest, which span 24 ps. Lane 1 spans 71 ps.

.. image:: img/clp_top_clusters.png

The picture shows t10's registers by cluster over the partitions (flow/clp_top/cluster_image.tcl on build/trials/t10/cts.odb).

What limits the result
----------------------

The FF hold endpoints before repair fell from 5,122 to 1,854 and the hold buffers from 14,790 to 6,157, but not to hundreds. Of the 6,270 buffers that close hold at the fast corner, 3,809 stand on the host's inputs (t10's database, counted by what drives each chain of hold buffers):

.. list-table::
   :header-rows: 1

   * - driven by
     - hold buffers
   * - host input ports (hw_*, hr_ready), before and after their port buffers
     - 3,809
   * - the remap's outputs into the lanes' link stages and the remap's links
     - 1,002
   * - the centre's registers (ingress into the centre, scan hops, write hub into the lanes' links)
     - 818
   * - lane 1's and lane 2's outputs into their link stages
     - 316
   * - the read hub's registers
     - 198
   * - others
     - 127

The host inputs are constrained from the mean clock arrival with -min 0 through a reference pin, and OpenSTA gives such a path no reconvergence credit, so the 5% early and late derates act on the whole latency of the reference and of the capturing register: about 70 ps at the fast corner on 720 ps of latency, besides 8 ps of uncertainty and the hold time. Nearly all of the 547 input registers missed hold before repair, most by 40 to 100 ps, and no tree at this latency can take that away. Clocking them earlier, within the port skew, would cost the same again on their 1,722 paths into the ingress, most of which have only 10 to 30 ps of hold slack.

The link stages of each lane hang on that lane's spine, while the remap, the read hub and the write hub hang on the remap's, so paths between them part at the tap and carry the derates on about 500 ps each side at the fast corner. The stages that sit beside the remap and take its outputs missed hold by up to 80 ps.

Global route
------------

t10's database was routed globally with the routing stage's layers and the partitions closed on M2 to M6 for the global router (settings of branch top-place, copied into the build), and timed on the global route's parasitics, one corner a session (tree_report.tcl, about 10 minutes a corner). The route left 1,572 overflows (M2 548, M4 576, M6 448).

.. list-table::
   :header-rows: 1

   * - figure
     - placement parasitics
     - global route
   * - setup, SS (ps)
     - -38.0
     - -318.5 (TNS -16,861)
   * - hold after repair, SS (ps)
     - +5.3
     - -158.7 (368 endpoints)
   * - hold after repair, FF (ps)
     - -7.0 (41 endpoints)
     - -132.5 (1,360 endpoints, the worst into lane 2's link stages)
   * - slew and capacitance misses, SS
     - 0 / 0
     - 347 / 1
   * - clock pin slew, TT (ps)
     - 39.4, none over 60
     - 60.3, 3 pins over 60 (u_remap_links.top_hit_reg the worst)
   * - port skew, clk_core, SS (ps)
     - +17.5
     - 44.8 against 47.05

The gate after the tree and hold repair is not met on the global route. The clusters' trees reach the south band from roots in the north band, and the global router can take those clock wires only over the partitions on M7 or round them: the wire from lane 2's root to its south region took 138 ps at the slow corner through one BUFx6f. The worst hold paths at the slow corner, from lane 2's up_page outputs into its link stage, miss by up to 158.7 ps, and the worst setup path, from lane 2's hub_lr_data in the south band into the read hub's hr_data in the north, starts 179 ps after its capture and crosses the remap on a 675 ps wire that repair on the placement's estimate had not buffered.

Not checked
-----------

The hold sessions (flow/clp_top/hold.tcl) are unchanged. The new placement of branch top-place was not yet available, the routing and fix stages did not run on this tree, and no sign-off run was made. The scan chains of t10 were not shifted in simulation. The stage's make rule does not list flow/clp_top/clusters.tcl and scan_clusters.tcl among its inputs, so a change to them alone does not rebuild the tree.
