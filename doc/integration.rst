Integration notes
=================

Tonguefish-CLP is delivered as one hardened block, clp_top, with its partitions clp_lane and clp_remap inside. This document lists what the chip around it must provide and what it may assume.

Placement and pins
------------------

The block is a strip of 1021.25 x 152.28 um (the derivation is in the specification, section Floorplan). The CXL transaction layer abuts the north edge, where the hw_ and hr_ ports sit above the middle of the strip. The four channel front ends abut the south edge, each below its lane's pgN_ ports, and the remap's backing store connects to rm_ below the middle. clk_core, the resets and the scan ports are on the west edge. The block routes on M1 to M7, and the chip may route over it on M8 and above.

Clocks
------

clk_core is the only clock input. clk_dram is made inside the block and forwarded on clk_dram_ch0 to clk_dram_ch3 and clk_dram_rm. Each channel front end and the backing store must clock its side of the pgN_ or rm_ port with its own forwarded clock, and must not divide clk_core itself, because only the forwarded clock carries the phase of the divider. The port budgets are 380 ps of clk_core for hw_ and hr_, 850 ps of clk_dram for pgN_ and 940 ps of clk_dram for rm_, outside the block, counted from the mean clock arrival at the block's port registers.

In scan shift mode (test_mode and scan_en at 1) the forwarded clocks carry clk_core.

The scan ports carry data only in shift mode. In functional mode the chip must hold scan_en at 0 and must not sample scan_out, and scan_in is then read by no register, so neither needs a setup budget in functional mode.

Resets
------

rst_core_n and rst_dram_n are asynchronous and active low. Each channel front end and the backing store must be reset with rst_dram_n, so that no reply that they owe before the reset reaches the block after it. A planned core reset must be preceded by a flush (a write of 1 to the FLUSH register, then a read of FLUSH until bit 0 is clear), or the lines in the open pages and the mappings in the remap cache are lost. The minimum reset lengths are in the interface document.

DRAM ordering
-------------

The block assumes that a channel serves a page read after every page-write beat that it accepted earlier on the same channel. A channel that reorders them must hold a read to a page with writes in flight.

Power
-----

The block's M7 straps run north to south and are fed from the chip's M8 grid where they cross it. The static drop analysis assumes M8 straps running west to east over the whole strip at a pitch of 40 um for each net, VDD from y = 12 um and VSS 20 um above each VDD strap, with a feed point at each crossing with an M7 strap of the same net. scripts/feed_points.tcl writes these points from the floorplan into the top's sign-off configuration. The block's own share of the 3% drop limit is 2.0% at the top level and 1.0% in each partition. The SRAMs count 6 mW for a fakeram_256x128 and 4 mW for each smaller SRAM.

Views
-----

make handoff builds, for clp_top, clp_lane and clp_remap, the GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF and SDC of each mode. Figures that rest on the SRAMs' typical-only timing models are estimates.
