Third top layout: third attempt
===============================

The third attempt keeps the structure of the second (Third top layout: second attempt) and takes the fixes listed at its end. It ran the top by make from the tree stage on (make final-clp_top with 8 threads, the tree stage and routing on the scripts of commit 13ed152, the fix stage on those of 6b01f99, build/flow/clp_top), on revision A's partition views; placement, floorplan and netlist are the second attempt's (flow of 46a60e7). The gate after the tree was run with flow/clp_top/gate.tcl at SS and FF (2 threads each, build/gate_a3). The routed result had its first sign-off run, in two parts: every group but the deck (signoff run signoff/clp_top.toml --only function,logic,layout,timing,project,lvs -j 6, build/signoff/clp_top_nodrc) and the deck alone (--only drc -j 4, build/signoff/clp_top_drc).

Beside it, the second attempt's routed database was taken through the rest of its fix stage by hand (build/a2fix) to try the fix stage's changes first.

Changes
-------

- Mend (flow/clp_top/hold.tcl): each delay cell is sized to the endpoint's miss and to its room at SS (HB1xp67 to HB4xp67, their cost and gain read from the kit's Liberty), and the mend's last pass reads a fresh global route, laid as the gate lays it, in place of the incremental one.
- Routing (flow/clp_top/route.tcl): the router's iteration bound follows the global router's layer table (64 iterations with no overflow, 8 otherwise).
- Fix stage (flow/clp_top/fix_round.tcl): a cell that changed only its threshold voltage keeps its wires (the kit's R, L and SL variants differ only in their implant layers, pins and obstructions alike); where a cell kept its place and footprint, only the nets of its changed pins are routed again, the old and the new net (this also routes again the nets of a pin swap, which setup repair makes on a routed database and which the stage had missed: their wires still ended on the old pins); the first DRT-1231 stop routes the layout again from its placement.

Second attempt's fix stage, finished by hand
--------------------------------------------

The slow round (flow/clp_top/fix_round.tcl on the fast round's database, 6 threads) repaired setup from -115.7 ps at SS to +3.2 ps on its own view, with 220 cells resized (106 only in threshold voltage), 20 pin swaps, 55 slew buffers and 4 hold buffers. With the threshold-voltage swaps kept in place it routed 464 nets again, in place of 672. The incremental detailed route stopped on DRT-1231 after its third iteration, on a flop's scan enable in lane 0's read link whose neighbours had not changed (g_lane[0].u_links.u_lr.g_skid.skid_data[33]_reg/SE), and, with that net freed, on two other unchanged flops of the write hub. Four such stops in two runs, each after about 15 minutes, made the stage route the layout again from its placement at the first stop. Routed from placement (flow/clp_top/route.tcl), the layout had 0 violations.

That route was first stopped by the kernel for want of memory: the round's session (12.8 GB) waited beside its routing session (13.6 GB) while the third attempt's stage did the same. The round now ends its session and the stage's driver runs the route (commit 8c0c89c).

Its sign-off timing (signoff run with the configuration's paths pointed at build/a2fix, --only slack,clocks,electrical) read setup -208.1 ps at SS, hold -2.3 ps at FF in function mode and -5.4 ps in shift mode. The worst setup path runs from the write hub's beat register into lane 3's write link through a repeater named wire17263 that is an HB1xp67 delay cell driving 25 fF, with 354 ps of slew and 210 ps of delay: the fix stage freed the delay cells before repair_design, which then took them as wire repeaters. The same fault is in the third attempt (below).

Gate after the tree
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - cells (hold buffers / delay cells)
     - overflow
     - setup at SS (ps)
     - hold at SS / FF (ps)
     - slew and capacitance misses at SS
   * - second attempt, try 5
     - 50,113 (about 2,170 in all)
     - 0
     - -11.9
     - +4.8 / -3.8
     - 9
   * - third attempt (commit 13ed152)
     - 50,656 (4,754 / 1,576)
     - 0
     - -21.8
     - +15.6 / -9.2
     - 14 (6 at FF)

The gate is missed on hold at FF (g_lane[2].u_links.fp_page[9]_reg/D from the remap, -9.2 ps) and on 14 slew and capacitance pins. The hold cells are not fewer than in the second attempt. The resizer's hold buffers (names hold*) stand mostly in chains: 3,856 of the 4,754 drive another buffer, and the chains end on 298 D pins, 278 scan inputs, 1 scan enable and about 350 logic inputs. The delay cells are mostly HB1xp67 (1,489 of 1,576). Traced from each chain's head to its loads on the tree stage's database, the hold cells form 2,442 chains: 839 of one cell, 267 of two, and 1,336 of three to ten. Of the loads of chains of three or more, 547 are D pins of registers in the ingress, which captures the host inputs, and 192 D pins of the lanes' link stages (the record of the loads' unit names only). The host inputs are timed from the mean arrival of the port registers' clock with a minimum delay of 0. The fresh route before the mend's last pass found 381 endpoints below 5 ps at SS and 120 at FF that the incremental route of the passes before it had shown met, so that route read optimistic by the margin that the second attempt's gate had missed. The mend on the fresh route keeps them, and the gate's own route still read -9.2 ps at FF.

Detailed routing
----------------

The routing stage (8 threads) ran with no overflow and the bound of 64 iterations: 17,796 violations after the first iteration, then 2,918, 1,779, 71, 4, 4 and 0 after the seventh, in 23 minutes with a peak of 14.3 GB. Wire: 899,873 um (70,801 um on M7, none on M8), 594,442 vias.

Fix stage
---------

The fast round started from hold -25.1 ps at FF on 599 endpoints (the ingress's port registers first), inserted 673 hold buffers and touched 1,829 nets. Its incremental route stopped on DRT-1231 (u_ingress.skid_data[373]_reg/SE) after two iterations, and the layout was routed again from its placement to 0 violations (7 iterations, 22 minutes). The slow round started from setup -92.7 ps and hold -3.8 ps at SS with 174 slew and capacitance misses; repair_design resized 77 cells and inserted 47 buffers, setup repair reached +3.4 ps on its view (193 cells resized, 105 of them in threshold voltage alone, 36 pin swaps), and its incremental route stopped on DRT-1231 again, so the layout was routed from its placement once more, to 0 violations. The final stage wrote 51,378 cells; its own timing, with both corners in one session, is not judged.

.. image:: img/clp_top_a3_final.png

Sign-off of the third attempt
-----------------------------

The run without the deck (build/signoff/clp_top_nodrc, 81 minutes with -j 6) ended SIGNOFF FAIL with 21 checks passed. Excerpt of its verdicts:

.. code-block:: text

   PASS  size, structure, design, bench, coverage, rtl, equiv, crossings, gatesim, placement, mutants,
         power, grid, macros, parasitics, corners, exceptions, constrained, sdc, goals
   FAIL  lvs          7 of 8 items passed   fail pending/*: nothing fails under the pending row clp_top:lvs: remove the row
   FAIL  ir           2 of 3 items passed   fail pending/*: nothing fails under the pending row clp_top:ir: remove the row
   OPEN  electrical   1 of 13 items passed  fail slew/func/SS: 137 pins over; worst port_buffer_106/A 0.6922 ns (at most 0.32),
                                            wire18373/Y 0.6603 ns; fail capacitance/func/SS: 4 pins over; worst wire18373/Y 33.98 fF
   OPEN  slack        25 of 30 items passed fail setup/func/SS: -0.15 ns, u_write_hub.g_lane[3].u_buffer.beat[2]_reg/QN to
                                            g_lane[3].u_links.lw_data[9]_reg/D; 102 of 27934 endpoints miss
                                            fail hold/func/FF: -0.005787 ns; 4 of 27973 endpoints miss
                                            fail hold/shift/FF: -0.014421 ns, pg2_rd_data[244] to u_lane2/pg_rd_data[244]; 226 of 41020 miss
   FAIL  clocks       13 of 14 items passed fail pending/*: nothing fails under the pending row clp_top:clocks: remove the row
   FAIL  routing      6 of 7 items passed   fail pending/*: nothing fails under the pending row clp_top:routing: remove the row
   FAIL  levels       2 of 3 items passed   fail pending/*: nothing fails under the pending row clp_top:levels: remove the row
   FAIL  record       48 of 54 items passed (figures of the earlier whole run in runs/signoff.csv)
   SIGNOFF FAIL clp_top (not signed off): 21 passed; failed: routing, ir, lvs, clocks, levels, record; open: slack, electrical

Routing, LVS, static drop, clocks and levels pass for the first time at the top, and their pending rows are removed:

- routing: 0 rule violations, 0 shorts, 0 of 55,448 signal nets open, 904,795 um of wire and 603,063 vias, nothing above M7;
- LVS (metal and vias traced to the cells' pins, since the kit has no deck): 0 shorts, 0 of 55,450 nets open, every one of 3,620 ports labelled on its pin;
- static drop: VDD 1.45% (10.2 mV, over the remap at (510.6, 73.8) um), VSS 1.36%, against 2.0%, with the grid of flow/clp_top/pdn.tcl;
- clocks: host port skew 25.1 ps at SS over 1,065 port registers (18.1 ps at TT, 14.4 ps at FF) against 47.05 ps, clk_dram's port registers 33.0 ps against 94.1 ps, clock slew 38.0 ps at TT against 60 ps on 12,731 clock pins;
- levels: both partitions' whole runs say PASS; the whole block counts 181,280 cells.

The setup miss runs through wire repeaters that are delay cells: repair_design, in the tree stage's hold sessions and in the fix stage's slow round, was free to take HB1xp67 and HB2xp67 as repeaters (42 of them in the routed top, names wire*), and the worst drives 25 fF at 354 ps of slew. The same repeaters give 4 capacitance misses and most slew misses; the rest are the clock gates' test enables of the ingress and read hub (up to 464 ps), which the fix stage's repair_design did not see while test_mode and scan_en were under case analysis. The function mode's hold misses (-5.8 ps at FF) are endpoints that the fast round had left at +3.0 ps before the slow round routed the layout again. The shift mode's hold misses are the channel inputs pg*_rd_data into the lanes (-14.4 ps at FF, 226 endpoints), which no round timed, since every round read the function mode's constraints.

The deck's run (build/signoff/clp_top_drc, 109 minutes with -j 4) passed its items, and its pending row is removed as well:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 6536 s
           fail pending/*: nothing fails under the pending row clp_top:drc: remove the row
           note: the deck ran on 330 of the die's 1648 windows; --seed draws others
           note: 127836 markers lie in 17 rules that stock blocks break too, and are not judged

gds/wires and gds/cells: 0 wires, vias or pins of the database missing from the GDS, 0 cells differing; the deck ran 258 rules on 330 windows with no judged marker. The first layout had 276 markers on its windows.

Of the sign-off's groups, only slack and electrical remain open on this top, with record, whose figures are those of the earlier whole run until a whole run writes them.

Own checks on the whole hierarchy
---------------------------------

Run on the final netlists and databases of revision A's partitions and this top (build/flow):

- scan shift (make check-scan-shift): CHECK PASS for the lane (8 chains, longest 962 flops), the remap (6, longest 586) and the top with its partitions (42 chains, longest 3,183);
- four-state reset (make check-reset-x with the three final netlists): CHECK PASS at RTL and on the netlists, 21 control outputs known for 400 cycles after release;
- SLVT share (make check-slvt): 0.20% lane, 0.11% remap, 0.51% top, CHECK PASS;
- utilization (make check-utilization): lane 43.5% / 46.3%, remap 50.1% / 52.4%, top 64.6% / 65.3% at start and final;
- flat timing (scripts/check_flat_timing.sh, six sessions): fails. Setup -150.0 ps at SS in function mode (151 endpoints, the sign-off's worst path); hold -82.5 ps at SS, -60.4 ps at TT and -50.9 ps at FF in function mode (1,056, 1,203 and 1,994 endpoints) and -76.4 ps at SS and -57.0 ps at TT in shift mode (1,945 and 2,793); the FF shift-mode session timed out after 1,800 s, which the check counts as a failure (CHECK FAIL, build/flat_timing/clp_top/report.txt). The worst hold paths run inside the remap, from its clk_core registers (u_wbuf.entry_code) into its clk_dram registers (u_store.hold):

.. code-block:: text

   u_remap/wire1125/Y (BUFx6f)            730.32   first buffer of the remap's clk_core
   u_remap/u_wbuf.entry_code[9]_reg/CLK   940.66   launch
   u_remap/wire1171/Y (BUFx6f)            994.72   first buffer of the remap's clk_dram
   u_remap/u_store.hold[9]_reg/CLK       1172.06   capture
   slack (VIOLATED)                       -82.50   (SS, function mode)

The top delivers the remap's clk_dram about 264 ps after its clk_core, where the remap's constraints take both clocks at its ports with no latency between them. The partitions' Liberty views carry no path between two of their clock pins, so the top's sign-off timing, which times the partitions by those views, cannot see such a miss; only flat timing does. The top's tree must deliver each partition's clk_core and clk_dram together, within the hold margin that the partition keeps. In the path above the 264 ps come from two places: the clk_dram root, behind the divider's clock gate and the test clock mux and their repeaters, reads 497.4 ps where the clk_core spines start at 350.0 ps (147 ps), and the remap's clk_dram spine then takes about 120 ps more than its clk_core twin to the remap's pin. Both are for the tree stage of the next run. The remap hit latency and floorplan checks read the RTL and the floorplan, which did not change, and were not run again.

Fixes committed after this run
------------------------------

- The delay cells are usable for hold repair and the mend alone, in the tree stage, its hold sessions and the fix rounds (commit c9ae7ea).
- A fix round that routes the layout again from its placement above 400 touched nets (every incremental route of 464 to 1,829 nets here stopped on DRT-1231, and one of 378 routed clean), and leaves that route to the stage's driver once its session has ended (8c0c89c).
- The slow round repairs slew and capacitance with scan_en and test_mode free (4625e9e).
- A round for hold in shift mode at the fast corner after the function mode's, and 10 ps of hold margin in the fast rounds (0c8d6aa). The shift round alone, tried by hand on this attempt's routed database (build/a3shift), read hold -7.5 ps in shift mode at FF on its extracted parasitics, against -14.4 ps at sign-off, and routed its 298 touched nets clean. The script file was edited while that session ran, and after writing its database the session stopped with a Tcl parse error ('extra characters after close-brace') at a line whose text parses in tclsh and in a fresh OpenROAD session. The edit is the likely cause and was not confirmed; no script is edited under a running session since.

These ran as a fourth run of the third attempt by make from the tree stage (commit 0c8d6aa, build in a worktree of its own); its results are below where it finished before landing.

Run of the committed fixes
--------------------------

make final-clp_top with 8 threads on commit 0c8d6aa, from the tree stage, in a worktree with its own build (the partitions' and the top's placement copied from build/flow). Its first routing stage was stopped by the kernel for want of memory while the sign-off runs above, the shift round's trial and this run shared the machine, and make was started again from the routing stage. It ended after the six hours in which this session landed, and its figures were added after that landing.

- Tree stage (the delay cells now free only for hold): slow session setup -28.0 ps at SS and hold +3.5 ps on its view, 279 delay cells in three passes and 389 on the fresh route; fast session 812 delay cells in three passes and 69 on the fresh route, leaving hold -23.7 ps at FF on its view; 48,635 cells after the slow session.
- Routing: 0 violations after the fifth iteration (18,427, 2,806, 1,884, 58, 0), 24 minutes, peak 15.2 GB.
- Fix stage, fast round: hold -18.6 ps at FF before repair, 1,161 hold buffers for the margin of 10 ps, 4,755 nets touched, routed again from placement to 0 violations in 7 iterations.
- Shift round: hold -14.5 ps at FF in shift mode before repair (the sign-off had read -14.4 ps on the third attempt), 1,545 hold buffers, 3,900 nets touched, routed again from placement to 0 violations.
- Slow round: setup -112.3 ps and hold +16.9 ps at SS before repair, 165 slew and capacitance misses, 507 nets touched (118 cells changed only their threshold voltage), routed again from placement to 0 violations.

Its sign-off timing (signoff run signoff/clp_top.toml --only slack,electrical,clocks -j 8 in the worktree, build/signoff/top3d_timing):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed  fail slew/func/SS: 61 pins over; worst place8240/Y 0.4312 ns (at most 0.32)
                                            fail slew/func/TT and FF: 4 pins over; worst u_read_hub.g_lane[0].u_buffer.u_body_gate.u_icg_part7/SE 0.36 ns
   OPEN  slack        25 of 30 items passed fail setup/func/SS: -0.092825 ns, u_write_hub.g_lane[3].u_buffer.beat[2]_reg/QN to
                                            g_lane[3].u_links.lw_data[2]_reg/D; 86 of 27934 endpoints miss, by 1.902 ns in all
                                            fail hold/func/FF: -0.01435 ns, g_lane[2].u_links.hub_lr_data[58]_reg/QN to
                                            u_read_hub.g_lane[2].u_buffer.line[442]_reg/D; 1 of 27973 endpoints miss (the same in shift mode)

Against the third attempt: capacitance now passes, slew pins fell from 137 to 61 at SS, setup from -150.0 ps to -92.8 ps, hold at FF from -5.8 ps (4 endpoints) and -14.4 ps in shift mode (226) to -14.4 ps on one endpoint in both modes. The worst setup path is now free of delay cells: it runs from the write hub's beat multiplexer in the middle of the north band through an OR4 and three repeaters (BUFx2, BUFx3, BUFx3) to lane 3's write link at the east end, so one cycle holds both the multiplexer and the 400 um wire. Meeting it needs the beat's selection nearer lane 3's link stage or a register on the way, a change of structure for the next attempt. The clocks check of that run had not ended when this was written. The deck, routing, LVS and the other groups were not run on this database, nor the own checks.

The shift round put 1,545 buffers on 226 channel-input endpoints, each short of its margin by about 25 ps. These endpoints are captured by the lanes' clk_dram pins; whether the tree change named above, which delivers each partition's two clock pins together, also removes their misses has not been tried.

Flat timing of the fourth run
-----------------------------

scripts/check_flat_timing.sh on the fourth run's final netlists and parasitics (worktree build, FLAT_TIMEOUT=3600), in the session after it ended:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS (ps)
     - hold WNS (ps)
     - failing endpoints
   * - SS func
     - -113.6
     - -83.8
     - 1,400
   * - SS shift
     - +3,396.8
     - -77.2
     - 1,586
   * - TT func
     - +106.7
     - -61.0
     - 1,248
   * - TT shift
     - (stopped)
     - -57.3 (its hold report)
     - (stopped)
   * - FF func
     - +232.8
     - -51.1
     - 1,649
   * - FF shift
     - +4,772.3
     - -48.8
     - 3,623

The worst hold paths are the remap's, as on the third attempt (u_wbuf.entry_code[9] into u_store.hold[9], -83.8 ps at SS), and in lane 2 one of the same kind (u_drain.g_entry[1].low[117] into u_drain.pg_wr_data[117], -50.8 ps at FF). Read at SS on the top's own clock with the routed parasitics, the fourth run's remap clk_dram pin stands 90 ps after its clk_core pin (768.6 and 858.6 ps, the mean of early and late latency), and the lanes' clk_dram pins 14 to 41 ps after their clk_core pins. The tree stage pads each pin to its partition's insertion delay of that clock (remap 342.9 ps for clk_core and 257.1 ps for clk_dram), so the pins part by the difference, where the remap's constraints take both at its ports together. In the derated hold path the launch takes the early clk_core edge at the remap's pin (718.6 ps) and the capture the late clk_dram edge (913.0 ps), 51.2 ps of which the common trunk gives back; the 264 ps given above for the third attempt compared the first buffers inside the remap on those two edges, so it includes the derates.

The worst setup path of flat timing (-113.6 ps) runs from lane 0's link stage (remap_up_addr[27]) into the remap's update queue, where the top's own sign-off times the remap by its view. The host inputs read hold down to -17.4 ps at FF (hr_ready into u_read_hub.hr_valid_reg), which the top's sign-off passes: their input delay counts from the mean arrival of all clk_core registers, and flat timing takes that mean over the partitions' registers too.

TT in shift mode had written its worst paths and then ran for 40 minutes in the report of paths through every partition pin, and was stopped; FF in shift mode, which had timed out after 1,800 s on the third attempt, ended in 4 minutes this time. The boundary report now runs in function mode only (commit be1caf6).
