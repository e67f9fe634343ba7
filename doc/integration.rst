Integration notes
=================

Tonguefish-CLP is delivered as one hardened block, clp_top, with its partitions clp_lane and clp_remap inside. This document lists what the chip around it must provide and what it may assume.

Placement and pins
------------------

The block is a strip of 1021.25 x 152.28 um (the derivation is in the specification, section Floorplan). The CXL transaction layer abuts the north edge, where the ``hw_`` and ``hr_`` ports sit above the middle of the strip. The four channel front ends abut the south edge, each below its lane's ``pgN_`` ports, and the remap's backing store connects to ``rm_`` below the middle. clk_core, the resets and the scan ports are on the west edge. The block routes on M1 to M7, and the chip may route over it on M8 and above.

Clocks
------

clk_core is the only clock input. clk_dram is made inside the block and forwarded on clk_dram_ch0 to clk_dram_ch3 and clk_dram_rm. Each channel front end and the backing store must clock its side of the ``pgN_`` or ``rm_`` port with its own forwarded clock, and must not divide clk_core itself, because only the forwarded clock carries the phase of the divider. The port budgets are 380 ps of clk_core for ``hw_`` and ``hr_``, 850 ps of clk_dram for ``pgN_`` and 940 ps of clk_dram for ``rm_``, outside the block, counted from the mean clock arrival at the block's port registers.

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

Revisions
---------

The block is delivered in two revisions. They share the floorplan, the pins, the top's own logic and the remap, and differ in the lane only.

.. list-table::
   :header-rows: 1

   * - level
     - revision A
     - revision B
   * - clp_lane
     - the frozen RTL, built by make (build/flow/clp_lane)
     - revision A's routed lane with ECO 1 (seal on residue) and then ECO 2 (zero base), each patched into the routed database of the step before it by make eco (build/flow/clp_lane_zero_base)
   * - clp_remap
     - built by make (build/flow/clp_remap)
     - revision A's
   * - clp_top
     - built by make on revision A's partitions (build/flow/clp_top)
     - revision A's top with revision B's lane views in place of revision A's; its netlist, placement and wiring are unchanged (build/flow/clp_top_b, make top-b)

Revision A
~~~~~~~~~~

Revision A is the block as the specification and the interface document describe it. The SEAL_RESIDUE register can be written and read, and reaches every lane as cfg_seal_residue[5:0], but no lane reads it. Header codes 7 to 15 are reserved, and a stored line with such a code reads as DATA_ERROR.

Revision B
~~~~~~~~~~

For the chip, revision B changes nothing but the lane's views. The lane's LEF is the same as revision A's (944 pins with the same shapes, and the same outline), so the top's floorplan, pins and wiring stay valid. The Liberty views differ at the boundary as follows, from scripts/view_diff.py on revision A's lane of make and revision B's lane of make eco (commit 9f53caa). make handoff writes the full comparison to build/handoff/B/view_diff_clp_lane.txt.

.. list-table:: Lane boundary, revision B against revision A, at SS
   :header-rows: 1

   * - pins
     - change
   * - cfg_seal_residue[5:0]
     - read now, with setup of -183.1 to -147.8 ps and hold of 183.7 to 223.1 ps against clk_core, 5.3 to 8.8 fF of pin capacitance (unloaded and unchecked in revision A)
   * - 79 inputs (lw_data, mp_page, fp_page, mp_offset, lw_addr, mp_size, scan_in and others)
     - setup requirement higher by 10 to 40.2 ps (cfg_flush -134.5 to -94.2 ps, lw_data[12] -183.2 to -151.2 ps), and on each the hold requirement lower by 5 ps or more, as delay added on the input path by the fix stages' hold buffers would give
   * - every other input
     - setup within 10 ps, hold at most 5.2 ps higher (lw_addr[29])
   * - outputs
     - clock to output at most 7.0 ps later (scan_out[0]), 3.8 ps on lr_data[8]
   * - clk_core, clk_dram
     - insertion delay within 1.7 ps

The top must meet the higher setup requirements with the link registers it already has. On the top's second layout, timed by flow/clp_top_b/final.tcl once with each revision's lane views, the worst setup slack at SS moves from -254.4 to -282.9 ps (g_lane[3].u_links.lw_data[59]_reg into u_lane3, -249.4 ps with revision A's views), the worst clk_dram reset path into a lane from -118.8 to -145.8 ps, and hold stays at -204.6 ps at SS and FF. These are figures of a layout that misses timing with either view set, and show the size of the change only.

At the block's own ports the two revisions' views of clp_top differ on the scan ports only, whose chains pass through the lanes: scan_out is up to 14.3 ps later at SS and the hold requirement of scan_in up to 3.5 ps higher. Every functional port is within 1 ps (make handoff on the second routed top, compared with scripts/view_diff.py).

For firmware, revision B changes two things.

* SEAL_RESIDUE (0x01) now acts. Its bits [5:0] give a residue in bytes, and a page is sealed after a line that leaves fewer than that many bytes free (fewer than 8 times the residue in bits, counted from the line's end to bit 32,768). Such a page is sealed as one that ends exactly at bit 32,768 is, by the next line or by a flush, and the next line starts at bit 0 of a new page. The residue in effect when a line is placed decides for that line. At the reset value 0 the residue never seals a page, and pages are sealed as in revision A.
* Header code 7 (zero base) is no longer reserved. It holds a 64-bit base, eight 8-bit fields and an 8-bit zero-base mask in 140 bits, and stands between code 2 and code 5 in the order of size. Its layout is given in the interface document, section Compressed format. Codes 8 to 15 stay reserved.

Revision A never writes code 7, so revision B reads the pages that revision A wrote, and their lines read back unchanged. The reverse does not hold: revision A returns DATA_ERROR for a line of code 7 that revision B wrote. The remap entry is unchanged, since its 10-bit size field holds 140.

Views
-----

make handoff builds both revisions' view sets into build/handoff/A and build/handoff/B, one folder for each level. Each folder holds the files below, and MANIFEST in the revision's folder lists every file with its size and SHA-256 and names the commit that built it. Revision B's clp_remap is a copy of revision A's. Figures that rest on the SRAMs' typical-only timing models are estimates.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - LEVEL.gds
     - layout, with the partitions' layouts merged into clp_top
   * - LEVEL.lef
     - abstract
   * - LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib
     - timing model at each corner, written without a driving cell on the inputs and with scan_en free. clp_top's is written without generated clocks, so its clock arcs start at clk_core
   * - LEVEL.v
     - netlist. clp_top instantiates clp_lane and clp_remap, which their own netlists define
   * - LEVEL.spef
     - extracted parasitics. The kit has one set of extraction rules, so the same file serves every corner
   * - LEVEL.func.sdc, LEVEL.shift.sdc
     - constraints of functional and scan shift mode

In revision B, clp_top.v is revision A's netlist of the top, and the lanes that it instantiates are defined by revision B's clp_lane.v.

Open items
----------

Neither revision's top is signed off, and revision B is not signed off at any level. Revision A's partitions have passed sign-off. The README holds the results, and the sign-off's pending list gives what is open. make signoff runs the sign-off of every configuration of both revisions (signoff/clp_top_b.toml for revision B's top) and the project's own checks on both hierarchies, and writes each run to build/signoff/CONFIGURATION.

Revision B's top is built from the top's final layout, so it is rebuilt whenever the top is, and it carries the top's open items with it. The ECO stage writes each ECO layout's scan chain list. The scan shift check passed on both ECO layouts of the builds in runs/eco.rst and was not run again on their rebuild.

The top's Liberty views of both revisions time the forwarded clock outputs clk_dram_ch0 to clk_dram_ch3 and clk_dram_rm from clk_core. Each carries a rising_edge arc with the rise of the port and a falling_edge arc with its fall, the delay through the clock gate and the tree. The views are written without the SDC's generated clocks, since a model's arcs can start only at its clock input, and the chip defines those clocks from LEVEL.func.sdc. The DRAM channel and backing store ports and scan_out are timed from clk_core in the same way. Their registers run on clk_dram, which passes every other rising edge of clk_core, so each of these arcs stands for a path of two clk_core cycles. scripts/check_top_views.py checks the forwarded clock outputs of a view set. The release build's views were written before this change, with arcs from each forwarded port to itself and unset tables, and must be written again before the chip times from them.

The forwarded clocks leave each partition's clk_dram spine ahead of the delay buffers in front of the partition's pin, so each forwarded clock reaches its port before the clock reaches the registers behind that port. scripts/report_forwarded_clocks.sh (make report-forwarded-clocks) measures this flat on the routed hierarchy at SS, TT and FF. On the top's final layout of the balance round (run record Forwarded clocks against their ports), the forwarded rise at the port leads the mean clock arrival at the port registers by 164 to 252 ps at SS and 91 to 148 ps at FF, least on clk_dram_ch3 and most on clk_dram_ch1 and clk_dram_rm, and by the same amount in shift mode. At SS the outputs' data leave the port 219 to 339 ps after the forwarded rise at the earliest and up to 919 ps after it at the latest, the latest being pgN_rd_ready on its path from the lane's clk_dram reset, which switches only when rst_dram_n is released. The port budgets above count from one register chosen near the mean of the clk_dram registers, which in these sessions lay within 27 ps of each interface's port registers at SS.

The chip must allow for this skew when it clocks the ``pgN_`` and ``rm_`` ports with the forwarded clocks. The figures are measured but not judged, since the specification gives no limit for them, and the balance round moves the delay buffers each time the top is built, so a rebuilt top must be measured again. The fall of the forwarded clocks, revision B and the reference register that the top's sign-off chooses on the partitions' views are not measured.
