Third top layout: second attempt
================================

The second attempt at the third layout's causes (Third top layout: first integrated run to the gate after the tree) changed the flow at each cause found there and ran the top again on revision A's partition views, from placement on (make place-clp_top and make cts-clp_top with 8 threads, then flow/clp_top/gate.tcl at SS and FF with 4 threads each, folders build/gate_a2). The floorplan and the synthesized netlist are those of the first attempt.

Changes
-------

- Global route over the partitions (Top global route over the partitions): the router halved M7 over every partition, and the top now routes over them as plain obstructions (global_route_top). This took the first attempt's placement from -517.9 ps to -53.8 ps at its gate.
- Placement (flow/clp_top/place_repair.tcl after the library's stage): scan_en and test_mode get their buffer trees, and setup is repaired with ideal clocks on placement estimates. The library's stage repairs only slew and capacitance. A repair on the router's parasitics routed every touched net again (GlobalRouter::updateDirtyRoutes, and FlexPA::updateDirtyInsts once pin access was known) and its first pass had not ended after 15 minutes, so the placement gate judges the estimate's repair on the router's wires.
- Tree stage: setup is repaired on the top's global route (global_route_top, then the resizer's own incremental updates), without gate cloning. The clock gates and their copies stay free of dont_touch after the tree: held, their enables could not be buffered (ODB-0370, then RSZ-3006 on a copy's enable of the read hub's response gate, which stopped the repair at -132.5 ps). No clock gate master is usable, so none is resized. Synchronizers and lockup latches stay held.
- Scan chains after the tree: the chain with the lockup latch takes the west end of the cluster order. With a share from the middle its latch stood in the write hub, and the hop to lane 0's clk_dram reset pad crossed 400 um (-127.5 ps of setup, the one endpoint that the tree stage's repair left).
- Hold sessions (flow/clp_top/hold.tcl): the resizer repairs hold on placement estimates at each corner, the slow session repairs setup and then hold again, and what the top's global route then shows is mended pin by pin with delay cells (HB4xp67) in front of the failing pins. The mend reaches pins that the resizer leaves, such as the core reset synchronizer's scan enable (-106.7 ps in the first attempt, with 408 ps of setup slack). The slow session also repairs slew and capacitance on the global route.

Placement gate
--------------

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - overflow
     - setup at SS (ps), WNS / TNS
     - slew and capacitance misses
   * - first attempt
     - 40,938
     - 0
     - -517.9 / -17,553
     - 14,204
   * - first attempt's placement, global_route_top (Top global route over the partitions)
     - 40,938
     - 0
     - -53.8 / -1,891
     - 13,131
   * - second attempt (flow of commit 46a60e7)
     - 42,082
     - 0
     - **-41.5 / -1,633 (gate met)**
     - 114

The worst paths run from lane 0's read link through the read hub's merge into the order queue (-41.5 ps at u_lookup.u_order.entry[21]_reg/D), and from the merge into the response's port registers (-32.0 ps at u_read_hub.hr_data[461]_reg/D). Placement estimates read +32.8 ps on the same database.

.. image:: img/clp_top_a2_place_layout.png

.. image:: img/clp_top_a2_place_congestion.png

Gate after the tree
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - cells (hold buffers and delay cells)
     - overflow
     - setup at SS (ps)
     - hold at SS / FF (ps)
     - slew and capacitance misses at SS
   * - first attempt
     - 55,273 (5,317)
     - 0
     - -154.6
     - -14.5 / -28.2
     - 178
   * - try 2: flow of commit 9fbbf7d (make cts-clp_top), mend to 0 ps on a route without pin access
     - 49,852 (about 900: 146 and 4 by the resizer, 750 and 1 delay cells)
     - 0
     - -31.0
     - +7.6 / **-15.9**
     - **69**
   * - try 4: mend to 5 ps with pin access, room at SS from the tree stage
     - 50,053 (1,067: 146 hold buffers, 921 delay cells)
     - 0
     - -9.0
     - **-10.0 / -16.1**
     - **35**
   * - try 5: slow session first, fast session last with the slow session's room (commit 37f0dce)
     - 50,113 (about 2,170: 1,240 hold buffers, 930 delay cells)
     - 0
     - -11.9
     - +4.8 / **-3.8**
     - **9**

Try 1 of this attempt was stopped after its tree stage's setup repair, which left the one scan hop above at -127.5 ps. In try 2 the tree's clusters hold their registers within 41 ps of their mean but the centre, 954.7 to 1108.1 ps, the divider's register leading by design. Host port skew at the tree stage is 14.6 ps at most. The gate's FF hold miss is a remap output into lane 2's link stage (u_remap/mp2_size[0] into g_lane[2].u_links.mp_size[0]_reg, -15.9 ps), which the mend had brought to 0 on a route laid without pin access. The 69 slew misses are the read hub's merge selects and lanes 2 and 3's link stages, 320 to 376 ps against 320 ps, on wires that placement estimates underrate.

Try 3 mended to 15 ps on the same route and judged the room for each delay cell on the fast corner's setup. It put 3,294 delay cells in and left setup at -69.6 ps at SS on the read hub's port registers (a delay cell of 95 ps at SS on u_read_hub.hr_data[199]_reg/D), so its gate was not run.

Try 4 mended to 5 ps on a route laid with pin access, as the gate lays it, and gave a delay cell only where setup at SS kept 105 ps for it (the fast session read the tree stage's slack at SS from a file). It put 921 delay cells in after 146 hold buffers, and the gate read setup -9.0 ps at SS, but hold -10.0 ps at SS and -16.1 ps at FF on remap outputs into lane 1's and lane 2's link stages, and 35 slew misses at SS. The endpoint at -16.1 ps had 655 ps of setup room and stood at 5 ps or more after the fast session's mend: the slow session, which ran after it, repaired slew on the global route and sped that output's wire. The sessions now run slow first and fast last, the fast one reading the room at SS that the slow one writes.

Tries 3 to 5 ran the hold sessions of their commits by hand on try 2's cts_setup.odb, with the commands that the tree stage runs (HOLD_IN, HOLD_OUT, HOLD_CORNER, HOLD_STAGE=cts, flow/clp_top/hold.tcl with 8 threads), and the gate on the result. make cts-clp_top on the same commit runs the whole stage again.

Try 5's gate misses hold at FF by 3.8 ps on three remap outputs into lane 1's and lane 2's link stages (mp_kind, mp_page and mp_offset registers), which its session had mended to 5 ps on its own incremental route: the gate's route, laid fresh, reads them up to 9 ps lower. Its 9 slew misses at SS are drivers of the link stages and the read hub's merge. Six endpoints were left for want of room at SS for a delay cell of 95 ps, the worst u_remap into u_lookup.lk_valid_reg at -17.9 ps on the session's route (met on the gate's). With no overflow, setup within 12 ps and hold within 4 ps, the layout was routed (below), and the fix stage, which repairs on extracted parasitics, is left to close the rest.

.. image:: img/clp_top_a2_cts_layout.png

.. image:: img/clp_top_a2_cts_congestion.png

Detailed routing
----------------

Try 5's database was routed by the routing stage of commit 37f0dce, run by hand with 8 threads on its cts.odb (DESIGN=clp_top OUT=build/flow/clp_top flow/clp_top/route.tcl). It is the first top to route clean: the router's violations fell from 17,984 after the first iteration to 2,824, 1,870, 30, 5, 4, 4 and 0 after the eighth, in 21 minutes with a peak of 15.2 GB. The stage bounded the router at 8 iterations, since it counts the regions of the global route's congestion report (41 gcells of capacity 0 and usage 1 over the partition row) as overflow, though the layer table reads none. Wire: 905,584 um, 69,903 um of it on M7, none on M8, 605,175 vias.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17984.
   [INFO DRT-0199]   Number of violations = 2824.
   [INFO DRT-0199]   Number of violations = 1870.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 violations after detailed routing

The stage's own figures after routing (setup -144.4 ps, hold -62.1 ps) come from the global route's parasitics in a session with both corners loaded, which mixes clk_dram's latencies (see the hold sessions), and are not judged here. The fix stage repairs on extracted parasitics, one corner a session.

.. image:: img/clp_top_a2_route.png

The routed top (M7 in pink): the read response rises over the remap on M7, and the vertical wires over the lanes are the link stages' and the clock spines'.

Fix stage
---------

The fix stage (flow/clp_top/fix.tcl of commit 37f0dce, by hand with 8 threads on the routed database) extracts the layout and repairs it in a session for each corner. Its fast round started from hold -20.2 ps at FF on 153 endpoints (setup +233.6 ps at FF) and 41 slew and capacitance misses, repaired them, and routed its 378 touched nets again to 0 router violations. Its slow round started from setup -115.7 ps and hold -8.1 ps at SS with 145 slew and capacitance misses; the repair reached +3.2 ps of setup on its own view (220 cells resized, 4 hold buffers) and touched 672 nets. Their detailed route stopped twice with DRT-1231 (a pin without access point), and the stage destroyed those nets' wires and routed again, as it does. The stage was still in that loop when this record was landed, so its after-figures, the final stage and the top's whole sign-off run are not in this record.

.. code-block:: text

   fix: before, fast setup 233.6 ps, hold -20.2 ps
   fix: 41 slew and capacitance violations
   fix: 378 nets routed again
   fix: round at the fast corner done
   fix: before, slow setup -115.7 ps, hold -8.1 ps
   fix: 145 slew and capacitance violations
   fix: 672 nets routed again
   fix: detailed routing stopped (DRT-1231), 1 nets routed again

Next run
--------

The third attempt keeps this structure and takes these fixes: before the mend's last pass a fresh global route, as the gate lays one, since the incremental route read the remap's outputs into the link stages up to 9 ps higher; delay cells sized to the room at SS (HB1xp67 to HB4xp67), so that endpoints with less than 105 ps of room, such as u_lookup.lk_valid_reg, get one; the routing stage's iteration bound from the layer table's overflow (commit after 40a6e6c, not yet run); and a look at why the slow round's repair, from -115.7 ps on extracted parasitics, meets DRT-1231 on its reroute. The whole tree stage then runs again by make.
