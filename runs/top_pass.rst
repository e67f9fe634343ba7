Top, first full pass
====================

The top was taken from its placement through a new clock tree, routing, the fix stage and GDS with the partitions' views of commit fa1b213. The flow is that of commit 21c484d; the figures below come from its make run (build/flow/clp_top: cts.log, cts_hold_fast.log, cts_hold_slow.log, route.log, fix_fast.log, fix_slow.log, final.log) unless a row names another run.

Clock tree
----------

The first pass hung all the top's registers on one root at the central tap and padded subtrees towards the partitions' internal arrival. The tree then spanned the whole 1 mm strip, the registers spread over 750 ps against the partitions' registers, and hold repair did not converge. The tree is now built from local roots, one for each partition and clock. A local root is fed two stages before the end of its partition's spine and drives the top's registers and clock gates that lie nearest that partition along the strip, so each local tree spans one partition's width. The evening out then delays each local root to the arrival at its partition's registers (the partition's clock pin with the insertion delay of its slow view), trims early leaves with buffers in front of them and moves late subtrees up the buffers that feed them.

The divider's registers were clocked at the tap, 815 ps ahead of every other register, and they are on the reset and scan port paths (scan_in[38] into the joint synchronizer missed setup by 509 ps in func). They now hang on the remap's local root with the other registers, and the divider's clock gate and test mux take their clock through six delay buffers from the trunk's end, which gives the enable path into the gate about 250 ps.

.. list-table::
   :header-rows: 1

   * - local root
     - registers
     - target (ps, SS)
     - mean after evening out (ps)
     - range (ps)
   * - u_lane0 clk_core
     - 213
     - 1194.2
     - 1197.7
     - 1190.1 to 1337.3
   * - u_lane1 clk_core
     - 7,511
     - 1178.6
     - 1185.9
     - 1141.0 to 1316.2
   * - u_lane2 clk_core
     - 1,212
     - 1194.5
     - 1207.5
     - 1180.7 to 1247.1
   * - u_remap clk_core
     - 3,767
     - 1185.3
     - 1203.6
     - 1169.2 to 1353.5
   * - u_lane3 clk_core
     - 14
     - 1177.9
     - 1181.2
     - 1177.3 to 1182.5

The clk_dram roots carry 1 to 10 registers each and end within 12 ps of their targets. The means meet their targets, but gated subtrees that spread over a wide area (the read hub's response skid, the write hub's line buffers) still reach 140 to 170 ps past them.

Hold in sessions of one corner
------------------------------

With the slow and fast corners in one session, clk_dram, a clock generated at the divider's gate, took the slow corner's latency up to the divider at the fast corner too: the capture clock of a clk_core to clk_dram path at the fast corner showed 7.74, 57.85 and 87.29 ps at the port and the first trunk wires, the slow corner's figures. Repair then chased hold misses that no corner has (the reset fan-out into the lanes' clk_dram side, -180 ps) and could not see misses the other way. Hold is therefore repaired in sessions of one corner each (flow/clp_top/hold.tcl after the tree, flow/clp_top/fix_round.tcl on the routed database), fast first, then slow, which also mends setup.

After the tree, at the fast corner, 5,397 endpoints missed hold with scan_en free: 4,378 D pins (the write hub's line buffers 1,523, the ingress skid, port and head registers 1,055, the read hub's hr_data 411), 981 SI pins and 26 SE pins. The fast session inserted 4,123 hold buffers, reached its cap of 8% of the cells and left -106 ps; the slow session took its misses (1,881 endpoints, TNS -71.2 ns) to TNS -2.2 ns, with -207.7 ps left at u_dram_sync's SE pin.

.. list-table::
   :header-rows: 1

   * - after the tree (commit e5a2981's run)
     - one root at the tap (commit 291f5c5)
     - local roots
   * - cells
     - 45,218
     - 57,645
   * - setup, SS (ps)
     - -316
     - -146.8
   * - hold, SS (ps)
     - -313
     - +1.1 (scan_en at 0)
   * - hold, FF (ps)
     - not repaired
     - -106 at the buffer cap

Routing
-------

The detailed router keeps the layer range of its first call. Pin access had been found with M8 in range (the global router needs M8 so that M7 stays open over the partitions), and the router laid 13.6 mm of wire on M8 in the last pass, against a top layer of M7. Pin access now runs with M7 as the top, and guides above M7 from an incremental route are moved down to it (DRT-0155 had stopped the fix stage). repair_design on global-route parasitics ran for 40 minutes on one thread without ending its first pass, so the routing stage no longer repairs; the fix stage does, on extracted parasitics.

The global route of the new tree left 44,773 overflows, 33,950 of them on M6 in the bands, with 1,276,620 um of wire. From route.log:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1152208        324978           28.20%             4 /  0 / 4607
   M4             1925914        626948           32.55%             5 /  0 / 5867
   M6             1365854        356333           26.09%             6 /  1 / 33950
   M7             2084091         62744            3.01%             1 /  2 / 185
   Total         10417042       1946714           18.69%            18 /  9 / 44773
 The bands carry every east-west wire, since M6 and below are blocked over the partitions and M8 is out of range. Its estimate gave setup -334.4 ps: the scan inputs of lanes 2 and 3 taken across the strip from the west edge with the 10 ps that the func constraints give them, the read hub's clock-gate enables and the reset fan-out into the lanes' clk_dram side.

The placement shows why. Of the top's 57,645 cells after the tree, 46,790 stand in the north band and 10,854 in the south band, and 39,050 of the northern ones lie between x = 300 and 700 um, above lane 1, the remap and lane 2, where the host ports and the ingress, write hub and read hub meet. Those tiles are full, while the bands over lanes 0 and 3 and most of the south band stay nearly empty (counts per 100 um of x from the clock-tree database; picture made by scripts/density_image.tcl, placement density in 4 um tiles).

.. image:: img/clp_top_cts_density.png

A trial placement kept each lane's slices of the write hub and read hub and its links (2,743 synthesized cells a lane) in an inclusive region over that lane. With a region of two boxes, one in each band, global placement diverged (GPL-0305). With the north band's box alone it placed, but setup at placement fell from +21.2 ps to -764.5 ps: a lane's write slice and the ingress share single-cycle handshakes (hub_lw_ready of lane 0's links through the ingress back into u_write_hub.g_lane[0].u_buffer.waiting_reg), so the slice cannot leave the centre without a register stage on that loop. The trial was run in a scratch copy of the flow and is not in the repository.

The global route of the placement itself (before the tree) had left only 5,813 overflows, 3,086 of them on M6, so most of the 44,773 came with the tree's buffers and the 4,124 hold buffers, in the same crowded tiles. A second trial kept the outline and moved the partition row 6.48 um (24 rows) south, which makes the north band 33.48 um and the south band 20.52 um. Its placement met setup within 21.5 ps with ideal clocks (+21.2 ps before) and passed the floorplan check, and its global route, with the routing stage's layers and adjustments, left no overflow on any layer. The floorplan of commit 30d78b9 takes these bands; the layout in detailed routing above is still that of equal bands.

.. list-table::
   :header-rows: 1

   * - global route of the placed top (one thread, 15 congestion iterations)
     - bands 27 / 27 um
     - bands 33.48 / 20.52 um
   * - M2 overflow
     - 1,370
     - 0
   * - M4 overflow
     - 1,340
     - 0
   * - M6 overflow
     - 3,086
     - 0
   * - total overflow
     - 5,813
     - 0
   * - wirelength
     - 1,076,913 um
     - 1,023,019 um

What will fix it beyond the bands: a floorplan for the centre of the north band rather than regions, for example a taller north band over the remap and the inner lanes, the host ports spread over a wider span, or the 512-bit data registers of each lane's slices (not their handshakes) moved towards the lane, each judged by the global route and the placement's slack before detailed routing.

Detailed routing
----------------

Detailed routing was started on the global route above, since the last pass had routed clean from 30,285 overflows. Its violations fell from 140,938 after the first iteration to 94,980, 45,238, 33,275, 26,692, 24,135 and 21,554 after the seventh, at 10 to 20 minutes an iteration on 8 threads, so it was converging slowly. It was stopped there once the band trial above had routed globally without overflow, and the top was started again from the new floorplan. Therefore the fix stage, GDS, the sign-off run and the own checks of the whole hierarchy (scan shift through the 42 chains, flat timing, power and drop at the feed points) have not run on this top.

Not checked in this run: everything after detailed routing. The scan inputs of lanes 2 and 3 are judged in func mode with the 10 ps that the constraints give scan ports, and the global route's estimate missed them by 334 ps, from the west edge across the strip; in func mode they carry no data, and whether to give them a wider budget or an exception is open.

New bands, clock tree
---------------------

make ran the top again from the floorplan of commit 30d78b9 through its clock tree before this record was landed (build/flow/clp_top cts.log, cts_hold_fast.log, cts_hold_slow.log): placement -21.5 ps with ideal clocks; after the tree 61,118 cells, setup -124.7 ps at SS, hold -46.5 ps at SS (749 endpoints left by the slow session) and -112.7 ps at FF, where the fast session inserted 4,112 hold buffers and reached its cap again (6,255 endpoints had missed). The local roots' means ended within 16 ps of their targets. Its routing has not run.

New bands, routing
------------------

make routed the clock-tree database above (build/flow/clp_top route.log, route_unbounded.log). The global route left 8,520 overflows in 7,045 places, against none at placement with the same bands, so once again the tree's buffers and the hold buffers brought the overflow. Every overflowed place lies between x = 400 and 600 um: in the north band over the remap and lane 2's west end, and on M6 over the remap itself.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1152931        332081           28.80%             3 /  0 / 2173
   M4             1919240        624609           32.54%             4 /  0 / 2622
   M6             1357581        326313           24.04%             3 /  0 / 3695
   Total         10376829       1827594           17.61%            13 /  1 / 8520
   Total wirelength: 1193562 um

Detailed routing with up to 64 iterations went from 44,868 violations after the first to 16,562, 13,998, 6,752, 5,576, 4,755, 4,089, 3,709, 3,099 and 2,855 after the tenth, at 5 to 8 minutes an iteration, and was stopped there. The routing stage now bounds the router at 8 iterations while the global route overflows (commit 1c18edf), and the fix stage's rounds at 3, so that the layout reaches its GDS and sign-off run with the violations known. The bounded run ended with 3,099 violations, the same figure as the 8th iteration of the unbounded one:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0    117      0     52      0      4      0     86      0
   EOL                 68      0     50      0     68      0     19      0      3      0      1
   Metal Spacing       69      0     83      0     41      0     15      0      5      0     32
   Short              316     20    142      5    193      3     16      0    640      1     37
   eolKeepOut         264      0    187      0    409      0     81      0     24      0      3

Where the markers are (the router's markers of each kind, from the routed database by scripts/drc_image.tcl; global-route overflow first, then detailed-route violations):

.. image:: img/clp_top_route_overflow.png

.. image:: img/clp_top_route_drc.png

The M6 shorts are top nets laid over the remap, against its M6 obstruction and supply straps (316 markers name u_remap). The global router took only 12% of M6 away for the partitions' obstructions, where the partitions cover about 60% of the area, so it planned east-west wires over the remap when the bands filled, and the detailed router could not move them off. The same happens on M2 to M5 in the north band over the remap, where the wires crowd.

The routed database holds 15,572 hold buffers, a quarter of the top's cells, and 12,747 of them stand in the north band between x = 300 and 700 um. They answer the clock tree rather than the logic: a top register's clock passes the trunk, a spine and a chain of about 20 balance buffers (1.2 to 1.5 ns in all at SS), and the 5% early and late derates act on every part of it that launch and capture do not share.

The tree's own report shows where the spread comes from. The balance pass aimed every local root at about 1,237 ps (1,232.5 to 1,254.6 ps over the ten roots), and yet the registers below one root spread from 1,195.6 to 1,369.0 ps (remap's clk_core root, 5,283 registers) and from 1,177.1 to 1,395.2 ps (lane 1's, 5,920 registers) on the placement's estimate. On the global route's parasitics the spread grew further: the worst setup path launches from a write-hub register of lane 3 that hangs on the remap's root at 1,526.5 ps and is captured at lane 3's link clock gate at 1,180.5 ps, so 346 ps of its 448 ps miss are clock skew, and the same skew, the other way round, is what thousands of hold buffers pay for.

What will fix it, each step judged at global route: the partitions' boxes blocked on M2 to M6 for the global router (a region adjustment of 1.0 for each), so that its overflow shows the bands' real capacity; a clock tree whose registers sit within a few tens of ps of their root's target after routing, and whose launch and capture share more of their path, so that hold needs far fewer buffers (a register takes the root of the partition nearest to it, whatever its logic talks to, and the local trees span a whole partition's width); and the host ports spread wider along the north edge.

The global route's estimate gave setup -448.0 ps and hold -195.8 ps. The worst setup paths: lane 3's write-buffer valid, whose register hangs on the remap's local clock root, into lane 3's link clock gate (495 ps of wire on one unbuffered net across the strip); scan_in[26] into lane 3 in func mode (-329.5 ps); the read hub's response data from the lookup's order register (-321.8 ps); the reset fan-out into the lanes' clk_dram side (-171.2 ps).

Trial final and flat timing
---------------------------

The top's final stage (flow/lib/final.tcl: fill, netlist, SPEF, GDS with the partitions' GDS) had never run. It was run on a copy of the earlier equal-band routed database, taken as the fix stage's output in a scratch folder, on one thread: it wrote the GDS (189 cells) in five minutes. Flat timing of the whole hierarchy (scripts/check_flat_timing.sh with that folder as FLAT_FLOW) then failed on parasitics in every session, and showed two faults of the top's netlist that the layout tools do not see:

- The clock tree's hand-placed buffers drive nets of their own names, so that a SPEF node such as u_lane2_clk_core_spine_1:56 reads as a pin of the buffer (13,451 warnings, the nets' parasitics lost).
- The tree reconnects the clock ports to new nets, and the netlist writer joins a port only to the net of its name. clk_core drove nothing in final.v, and clk_dram_ch0 had two drivers, since the test mux's output net had kept that name.

The fix stage now renames both kinds of net before its rounds (commits 36d3564 and d67c725), and flat timing of a trial final written after the same renaming read every parasitic without a warning. These figures are from the equal-band layout before any fix stage, so they show that the check runs on the whole hierarchy, not the slack of the layout now in make:

.. code-block:: text

   corner mode     setup_wns_ps   setup_tns_ps   hold_wns_ps  failing_endpoints
   SS     func           -343.4      -104370.4        -377.3               7766
   SS     shift          1148.8            0.0        -377.3               7960
   TT     func           -159.5         -802.6        -313.6               6850
   FF     func            -47.3         -141.6        -277.3               8092

A trial of the top's sign-off groups levels, macros and lvs on that GDS (signoff run --only, its own folder) passed macros and lvs, and levels stood OPEN on the partitions' OPEN runs, as it should.

Fix stage
---------

The fix stage's first round at the fast corner (flow of commit d67c725) started from setup -137.7 ps and hold -155.0 ps at FF with 4,089 hold endpoints; hold repair inserted about 2,200 buffers in 25 minutes on one thread and left -99.6 ps on a scan input of lane 1's write skid. The full legalization that followed moved enough cells that 26,703 nets lost their wires, and their incremental global route had run 16 minutes on one thread when the stage was stopped. It now legalizes incrementally (commit 83c7722), which still left 20,032 nets to route again, and that incremental global route had run 22 minutes on one thread without an end when it was stopped in turn; without -allow_congestion it would most likely have stopped on GRT-0232, as the lane's did after two hours in a branch trial. The fix rounds now go on with what overflow is left after 15 congestion iterations, as the routing stage does (commit 8c2ef26), and the stage was started again from the routed database. The rerun repeated the round's hold repair with the same figures and again left 20,032 nets to route: about 4,400 are the new buffers' own nets, and the rest belong to neighbours that even the incremental legalizer moved in the crowded north band. Their incremental global route, bounded as above, was still running on one thread after 31 minutes when this record was landed, so the fix stage, the final stage and the top's sign-off run did not run in this pass.

The fix stage cannot serve this layout as it stands. Inserting thousands of hold buffers into full rows moves their neighbours, and every moved cell's nets go back through a single-threaded incremental global route. The remedy is the one for the hold buffers above: a clock tree that needs few of them. Failing that, the fix stage should route the whole design again from the legalized placement, which took 12 minutes in the routing stage.

Own checks in this pass
-----------------------

make own-checks ran while the fix stage was running (build/own_checks.log). The checks that read the top's final netlist or report failed for want of it, as they should:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset simulation
     - RTL: 21 control outputs known for 400 cycles after release; gate level: CHECK FAIL, no netlist build/flow/clp_top/final.v
   * - remap hit latency
     - at most 7 cycles over 2,000 hits
   * - SLVT share
     - lane 0.33%, remap 0.12% (final databases); top 0.00% on its placed database (0.5% in the routing stage's report)
   * - scan shift
     - lane 8 chains (962 flops at most), remap 6 (586), and the placed top with the partitions' chains: 42 chains shift their pattern through, longest 3,183 flops
   * - flat timing of the whole hierarchy
     - CHECK FAIL: missing build/flow/clp_top/final.v
   * - floorplan
     - pass on every level; top 64.7% at its floorplan, 4 chains over 12,730 flops, channels within 12 um
   * - utilization
     - lane 43.7% / 46.8%, remap 50.1% / 52.3%; top CHECK FAIL, no final report
   * - bad inputs
     - every check rejects its bad input with its own finding

First GDS and whole sign-off run
--------------------------------

The fix stage now passes a layout whose detailed routing left violations to its GDS unrepaired, and says so in its log (commit 4f2901d): each round's new cells would be legalized among the open markers and routed again over them, and the incremental global route of the 20,032 nets so touched did not end. make final-clp_top then wrote the top's first final database, netlist, SPEF and GDS in four minutes on one thread, and make handoff-clp_top its views. The layout is the one of the routing stage above (flow of commit 1c18edf, 61,118 cells, 3,099 router violations), on the partitions of commit fa1b213.

The final layout (make runs/img/clp_top_final.png on this final.odb, renamed once the next layout was routed):

.. image:: img/clp_top_first_final.png

The whole sign-off run of this top (signoff run signoff/clp_top.toml -j 3 --record, configuration of commit 4f2901d, build/signoff/clp_top) took 3 hours 4 minutes, the deck's windows most of it. Its results, with the pending rows of that commit set aside:

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - lock, design, bench, coverage, mutants, equiv, rtl, gatesim
     - pass (coverage 99.6% of lines and 99.1% of branches, mutants 93.3% and 100%)
   * - size
     - open: 34,376 cells against 30,000
   * - structure, crossings
     - failed: the scan lockup latch was not listed under [[allow]], and neither reset input had a [[crossing]] entry. Both entries are in the configuration of commit b73daab, and signoff --only structure,crossings with it passed both (build/signoff/top_logic_try)
   * - placement, macros, grid, power, parasitics, corners, exceptions, constrained, sdc
     - pass (power: 161 mW at the workload's activity, each lane counted at 23.69 mW and the remap at 48.85 mW)
   * - lvs
     - open: 185 shorts, among them VDD to VSS, where the router's violations were left
   * - electrical
     - open: 751 pins over the slew limit at SS (511 at TT, 490 at FF), median 0.39 ns; the worst is test_mode, one BUFx2 driving 910 um to the five partitions and the clock mux (3.64 ns), which repair_design had left because the net is under case analysis
   * - slack
     - open: setup -430.7 ps at SS (1,104 of 27,746 endpoints), -245.2 ps at TT, -137.7 ps at FF; hold -170.7 ps at SS, -155.0 ps at FF (3,660 endpoints in func, 4,733 in shift); scan_out[23] from lane 2 in func -184.9 ps
   * - clocks
     - open: port skew 74.3 ps at SS against 47.05 ps (89 of 1,072 port registers, the joint synchronizer earliest), clock slew 71.1 ps at TT against 60 ps on 23 pins of the remap links
   * - ir
     - open: VDD 4.39% (30.8 mV at the remap's centre) and VSS 29.5% (206 mV at a clock buffer of lane 1's root in the north band, where the router left a VDD to VSS short), against 2%
   * - drc
     - open: 276 markers in 12 rules on the 327 of 1,632 windows that the deck draws (M4 spacing 136, M5 spacing 38, V4 spacing 27, M4 bends 26), beside the router's violations
   * - routing
     - open: 3,359 router violations in 34 of 38 rule classes, 3,308 of them between x = 455 and 585 um
   * - levels
     - open: the partitions' own runs in this build are OPEN

The failures are those of the layout, not new ones: the router's violations (lvs, drc, VSS drop), the repair that the fix stage did not make (electrical, slack), and the clock tree (hold, port skew). The drop at the remap is the first figure for the top's grid at its feed points. The two configuration entries were missing because the top had never reached these checks before.

Own checks on the final netlists (flow of commit 4f2901d, run by the make targets one by one while the sign-off run went on):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, whole hierarchy
     - 42 chains shift their pattern through, longest 3,183 flops
   * - four-state reset, RTL and the final netlists of every level
     - pass with the divider flop powered up at 0 and at 1 (commit 9270801); before that change the gate-level run failed, see below
   * - flat timing, whole hierarchy
     - CHECK FAIL: setup -430.7 ps at SS func (1,615 endpoints), hold -170.7 ps at SS func and -155.0 ps at FF func (6,207 endpoints); the same worst figures as the sign-off run's timing with the partitions' views
   * - SLVT share
     - top 0.49% (298 of 61,118 cells), lane 0.33%, remap 0.12%
   * - utilization, start and final
     - top 64.6% / 65.8%, lane 43.7% / 46.8%, remap 50.1% / 52.3%
   * - remap hit latency
     - at most 7 cycles over 2,000 hits

The gate-level reset run first reported every clk_dram control output unknown ten cycles after release (pg0 to pg3 wr_valid, rq_valid and rd_ready, rm_req_valid, rm_rsp_ready). The divider flop (u_clock.phase_reg) has no reset, by design, and its next state during the joint reset is the inverse of its own output, so in four-state simulation it stays unknown until the joint clear at release. clk_dram then swings between 0 and x, the gate-level flop models take no edge from that, and the clk_dram reset pipeline never captures its asserted reset. The RTL run had passed only because Icarus takes a change from 0 to x as a rising edge in always_ff. In silicon the flop powers up at 0 or 1 and the joint clear fixes its phase either way, so the check now holds it at each value in turn for its first three cycles and lets it run (tests/reset_x/clp_reset_x_power_up.sv); forced to 0 or 1, the phase after the clear is the same. The check names the flop by its netlist name and fails to compile if the flow renames it, and it still rejects its bad input.

Clock tree: the partitions' pins and shared roots
-------------------------------------------------

Tracing the clock of the partitions' clk_core pins back from the routed top of commit 1c18edf showed that none of them was on its spine. The tree stage collected every load of the clk_core port for the top's local roots, the partitions' clock pins among them, so each pin was hung on a leaf of its local root's tree (u_remap/clk_core behind clkbuf_leaf_2_u_remap_clk_core_local and ten balance buffers; u_lane1/clk_core behind clkbuf_leaf_7_u_lane1_clk_core_local and four), and the last stages of the clk_core spines drove nothing. Every local root then reached a partition, which the balance pass only looks into, so instead of delaying a root as a whole it delayed each subtree by a chain of its own: 741 balance buffers, up to 18 in a row in front of one clock gate (the read hub's body gate of lane 2).

Three trials of the tree stage on the placed top of main (the partitions of fa1b213, scratch folder /var/cache/tonguefish/clocktrial, 4 threads, the stage's own hold rounds included), against the make run of commit 1c18edf:

.. list-table::
   :header-rows: 1

   * - tree
     - FF hold before repair, endpoints / worst
     - hold buffers
     - cells after the stage
     - SS setup after the stage (WNS / TNS)
   * - commit 1c18edf (make run)
     - 6,255 / -149.3 ps
     - 15,572
     - 61,118
     - -124.7 / -902.3 ps
   * - pins on their spines, each local root delayed as a whole (commit c8fa7a7)
     - 6,475 / -177.3 ps
     - 19,175
     - 64,321
     - -56.2 / -236.9 ps
   * - and a root of the top's own for each clock at the tap, with one chain west and one east, the delay common to all local roots in front of it (commit a51f660)
     - 4,780 / -144.3 ps
     - 15,002
     - 60,206
     - -66.3 / -202.6 ps

The pins now hang on their spines. Delaying each root as a whole was not enough on its own: launch and capture on two roots still parted at the tap, and the delay that each root needed stood unshared in front of it. With the shared root and chains the common delay (four BUFx8 for clk_core, three for clk_dram) sits where every register of the top shares it, and the far roots take their delay from the chain stages. The hold buffers fell only a little: the fast corner's worst paths are now within one unit whose registers took two local roots (u_ingress.skid_data on lane 1's root at 659 ps against u_ingress.port_data on the remap's root at 837 ps, -80.5 ps before repair), and the spread below each root is still 150 to 300 ps (1,101.6 to 1,276.2 ps below the remap's root). A register takes the root of the partition nearest to it, whatever unit it belongs to; a root for each cluster of connected logic, and trees whose gated branches are balanced against each other, are what the hold count needs next.

Top on the rebuilt partitions
-----------------------------

The top was built again by make on the rebuilt partitions (the lane of commit 18aba94) with the flow of commit 5fc140a to routing (the clock tree of a51f660, test_mode freed for repair) and of a5dafff from the fix stage on: placement, tree, routing and GDS, then a sign-off run of the groups that the first run had left open, without the deck and the power groups (signoff run --only slack,clocks,electrical,ir,routing,lvs,structure,crossings, build_next/signoff/top_partial). The routing stage ran twice: the first run was stopped by the kernel's out-of-memory killer in detailed routing while the first top's sign-off run and a lane fix stage shared the machine, and the second ran to its end. The lane has been rebuilt once more since (commit 62b79d8, its clock buffers), so the top's next make starts again from its clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - first top (flow of 1c18edf)
     - top on the rebuilt partitions
   * - die
     - 1014.34 x 152.28 um
     - 1021.25 x 152.28 um
   * - FF hold before repair at the tree, endpoints / worst
     - 6,255 / -149.3 ps
     - 5,122 / -206.2 ps
   * - hold buffers in the final database
     - 15,572
     - 14,790
   * - cells
     - 61,118
     - 59,930
   * - global-route overflow (M2 / M4 / M6)
     - 8,520
     - 7,847 (1,528 / 2,309 / 3,992)
   * - setup at the global route's estimate
     - -448.0 ps
     - -323.1 ps
   * - router violations after 8 iterations
     - 3,099
     - 1,953
   * - setup at SS, sign-off
     - -430.7 ps (1,104 endpoints)
     - -250.4 ps (959 endpoints)
   * - hold at FF, sign-off
     - -155.0 ps (3,660 endpoints)
     - -204.6 ps (3,430 endpoints)
   * - slew, pins over at SS
     - 751 (test_mode 3.64 ns)
     - 792 (read hub 1.40 ns), 1 capacitance
   * - LVS shorts
     - 185
     - 126
   * - port skew at SS (clk_core)
     - 74.3 ps (89 registers over)
     - 55.3 ps (33 registers over)
   * - clock slew at TT
     - 71.1 ps (23 pins)
     - 128.5 ps (79 pins, lane 3's write link registers)

.. image:: img/clp_top_final.png

Setup improved by 180 ps and the router's violations fell by a third, but the layout is no closer to sign-off: hold is worse at its worst, and the slew misses stand because the fix stage does not run on a layout with router violations. The drop group was still running when this record was landed and is not reported here. The worst hold path runs from lane 1's links into lane 2's (fp_page into remap_up_addr on the scan input), two local roots apart. The structure and crossings groups pass with the configuration of this branch, where scan_in in func mode is listed as a static crossing: the func-mode setup exception of branch top-next made the scan inputs asynchronous to the crossings check (38 unlisted crossings until the entry went in).
