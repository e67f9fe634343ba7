Top, third layout: closing stage
================================

On the balanced top (runs/top_balance.rst) sign-off timing missed setup by 70.3 ps at SS on the host's hr_ready into the read hub's clock-gate enables, and 40 pins missed the slew limit at SS. Both were left by the fix stage's last round, which had routed the layout again from its placement and was not looked at again. The fix stage's own timing read the same path at -52.2 ps.

Causes
------

The 18 ps between the fix stage and the sign-off came from the port budgets. The SDC takes its input and output delays from the register whose clock arrival is nearest the mean (the sign-off's at_mean_arrival), and that register is chosen when the SDC is read. The fix stage's rounds read the SDC before the extracted parasitics, so the choice was made on unextracted wires: u_remap_links.top_free_count0[0]_reg at 1,167.8 ps, where the sign-off, which reads its parasitics first, took u_scoreboard.addr[546]_reg at 1,186.0 ps. Every input path read 18 ps better in the fix stage than at sign-off. With the parasitics read first, the stage reads -70.3 ps, as the sign-off does. The vias' resistance was not a cause: the stages' databases already hold the kit's values (17.2 ohm for V1, read from fix.odb), and extraction with them set again gave the same -52.2 ps.

On the hr_ready path five hold buffers (hold19991, hold17740, hold19992, hold17741, hold17742, 134 ps at SS) stand between the port and its whole fan-out. The hold repair inserts at the first driver on a path whose loads miss hold, which for an input is the port's own net, and it judges setup at the loaded corner only. At FF the read hub's registers behind hr_ready kept 31.7 ps of hold with those buffers and its gate enables 90 ps or more, and the gates' clock stands about 240 ps ahead of the registers' at SS.

The closing stage
-----------------

flow/clp_top/close.tcl runs five rounds after the fix stage (close_round.tcl), each in a session with one corner and one mode: slow and slow_again (SS, func), fast (FF, func), fast_shift (FF, shift) and slow_end (SS, func). A round reads the extracted parasitics before the SDC. The slow round takes the hold buffers off setup paths under 3 ps, repairs slew and capacitance and then setup, and writes the nets of setup paths under 50 ps, which the fast rounds close to their first hold repair. The final stage of the top reads the closing stage's database since commit 33f3aa9 (make final-clp_top runs the closing stage first); before that the closing stage was a target of its own (make close-clp_top).

Trials
------

Four trials were run by make close-clp_top on the fix stage's database of the balanced top, at 8 threads. Each was stopped when its slow round had shown what it would give.

.. list-table::
   :header-rows: 1

   * - trial (commit)
     - slow round's repair
     - route after it
     - SS after the route
   * - 1 (before 1008815, margins 3 ps and 10%)
     - 17 hold buffers off; 98 slew nets, 27 resized, 25 buffers; 38 setup endpoints to +3.6 ps; 157 cells changed
     - every wire off, detailed route on the kept guides, 0 violations (35 min)
     - setup -16.6 ps (lw_data[56] of lane 0's write link), 9 slew pins
   * - 2 (1008815, target 20 ps and 20%)
     - 17 hold buffers off; 249 slew nets, 85 buffers; 91 setup endpoints to +20.2 ps; 770 cells changed
     - as trial 1, 0 violations
     - setup -34.7 ps (the write hub's gate enables behind g_lane[3].u_links.hub_lw_ready_reg), 11 slew pins
   * - 3 (857e805, incremental route)
     - as trial 2; 427 nets to route again
     - pin_access, then the incremental detailed route stopped on u_ingress.port_data[144]_reg/SE (DRT-1231); the full route on the guides followed
     - stopped
   * - 4 (78f91e3, scan_en kept under case analysis)
     - as trial 2 with the scan enable's nets left alone; 639 cells changed, 416 nets to route again
     - stopped again on u_ingress.port_data[144]_reg/SE; the full route in the same session kept the incremental route's 3,889 violations through 64 iterations, and the stage failed
     - none
   * - 5, first slow round (c563f27, full route on the guides, slow round twice)
     - as trial 4
     - every wire off, detailed route on the kept guides, 0 violations
     - setup -26.9 ps, hold -1.5 ps, 2 slew pins
   * - 5, second slow round
     - 147 slew nets, 16 buffers; 73 setup endpoints to +20.2 ps; 123 cells changed, 77 nets to route again
     - as above, 0 violations
     - setup -14.6 ps (the write hub's gate enables again), hold +1.0 ps, 1 slew pin

The first two trials show that the repair works on its target and that the route after it undoes much of it. In trial 2 the worst path after the route passed place8372, whose loads the repair had split: the wire from its new net to u_write_hub.cell2297 took 25 ps more than the estimate that the repair had used (the NAND2 stage went from 81.4 to 106.6 ps). The misses move with the number of changed cells (157 cells gave -16.6 ps from +3.6 ps, 770 cells -34.7 ps from +20.2 ps), which points at the estimates of the repaired nets rather than at the detailed router.

In the fast rounds of trials 1 and 2 the hold repair with 3,679 and 3,412 setup-critical nets closed reached its 10 ps at FF without the second pass (from -1.4 ps and -0.2 ps; 134 and 176 cells changed). In trial 2 the hr_ready path into the response-skid gate read +29.0 ps at SS after the slow round's route (-70.3 ps before).

The second slow round of trial 5 changed 123 cells, and the route after it still took the write hub's gate enables from +20 ps to -14.6 ps. These paths (g_lane[3].u_links.hub_lw_ready_reg into the write hub's waiting-line gates through place8372's 30 to 38 fF net) move by about 30 ps with every full detailed route, touched or not, so the full route on kept guides does not converge either. They missed by 7.4 ps in the stage's own timing of the fix stage's layout before any repair. The closing stage needs an incremental detailed route that keeps the untouched wires, or these paths need more slack by structure.

At FF the fast round of trial 5 found hold -8.5 ps after the two slow rounds, and its first repair with 3,604 setup-critical nets closed reached +10.0 ps (170 cells changed, 189 nets to route again). Its shift round found +4.7 ps and reached +10.0 ps (42 cells), and the last slow round found setup -14.8 ps and 2 slew pins, repaired them (56 cells, 37 nets) and routed again, so the stage ended (make close-clp_top, 0 routing violations in every round, about 2 hours 20 minutes). Its database, extracted with flow/lib/extract.tcl and timed with the stage's setup, one corner and mode at a time:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup (ps)
     - hold (ps)
     - slew pins
   * - SS, func
     - -16.9
     - +17.4
     - 5
   * - FF, func
     - +224.0
     - +9.3
     - 1
   * - FF, shift
     - +4,750.5
     - +9.3
     - 1

These are the stage's own figures, not the sign-off's; no sign-off run was made on this database, and the final stage does not read it. Against the balanced top's sign-off (setup -70.3 ps, 40 slew pins at SS) the hr_ready miss is gone and the write hub's gate enables are left.

The incremental detailed route stopped in trials 3 and 4 on the same pin, the scan enable of u_ingress.port_data[144]_reg in the top row under the north edge. That flop, its neighbours within 3 um and its nets stood unchanged in trial 2's routed database against the fix stage's, so the stop is not on a touched cell. It is the fourth such stop on a flop's SE pin (u_read_hub.g_lane[1].u_buffer.line[7]_reg and u_scoreboard.addr[67]_reg in the fix stage's rounds).

Flat timing hold between a partition's two clocks
-------------------------------------------------

The worst hold path of flat timing on the balanced top (build/flat_timing/clp_top, SS, function mode, -35.0 ps) runs inside lane 0 from u_drain.g_entry[0].low[117] (clk_core) into u_drain.pg_wr_data[117] (clk_dram). Its two clock paths part at clk_core_trunk_8, the last buffer that they share, and from there the top's tree takes 368 ps to the lane's clk_core pin on the launch side and 420 ps to its clk_dram pin (through the divider's gate and the test mux) on the capture side, at SS with the derates applied:

.. code-block:: text

   326.50 ^ clk_core_trunk_8/Y          (launch, early)      375.41 ^ clk_core_trunk_8/Y        (capture, late)
   693.96 ^ balancebuf10537/Y           (lane 0 clk_core)    795.51 ^ u_lane0_clk_dram_spine_6/Y (lane 0 clk_dram)
  1004.24 ^ ...low[117]_reg/CLK                             1153.51 ^ ...pg_wr_data[117]_reg/CLK
                                                              -48.91   clock reconvergence pessimism
                                                              -35.04   slack (VIOLATED)

The 5% early and late derates on those two stretches of the top's tree take about 39 ps, which the lane's own sign-off, with both clocks ideal at its ports, does not count. The balance round levels the two pins' nominal arrivals and cannot remove it. It goes only where the common part of the two clocks reaches the partition, by a divider gate for each partition beside its pins in place of the one at the central tap, or where the partitions' constraints carry an inter-clock hold uncertainty of about 40 ps between clk_core and clk_dram, so that their own hold repair leaves that margin. Both change revision A and were not done in this session.

Own checks on the balanced layout
---------------------------------

make check-reset-x (with the three final netlists), check-slvt, check-scan-shift and check-utilization on this checkout's build of the balanced top:

.. code-block:: text

   CHECK PASS: 21 control outputs known for 400 cycles after release      (RTL and the three netlists)
   CHECK PASS: SLVT is 0.20% / 0.11% / 0.44% of the standard cells, limit 25.0%   (lane, remap, top)
   CHECK PASS: 42 chains shift their pattern through, longest 3183 flops   (top; lane 8 chains, remap 6)
   CHECK FAIL: no report build/flow/clp_top/place.rpt

This checkout's top was made by make from the fix stage on over the fourth run's routing, and its build holds no placement report, so the utilization check fails there as it must. On the release build, whose top is the same layout byte for byte, it passes: lane 43.5% / 46.3%, remap 50.1% / 52.4%, top 64.6% / 65.4% (start and final).

Incremental detailed route with the stopping pins freed
-------------------------------------------------------

runs/close_incremental/run.sh repeats the closing stage's slow round of commit c563f27 up to its detailed route (639 cells changed, 416 nets to route again), then runs the incremental detailed route in a session of its own. At each stop on DRT-1231 it takes the wires off every net within 2 um of the pins named so far and starts again from the round's database. It ran at 6 threads beside trial 5, in two parts, since the first part passed the pin's name without its escapes and the freeing step found no instance; the script holds the corrected step.

.. list-table::
   :header-rows: 1

   * - attempt
     - wires freed
     - route
   * - 1
     - none
     - iteration 1 grew to 3,889 violations and stopped on u_ingress.port_data[144]_reg/SE
   * - 2
     - 210 nets around that flop
     - iteration 1 ended with 4,559 violations, iteration 2 with 162, and iteration 3 stopped on u_config.count[96]_reg/D
   * - 3
     - 120 more around the second pin
     - 5,239, 183, 106, then 7, 2 and 0 violations in six iterations (14 minutes)

Freeing the wires around each stopping pin lets the incremental route finish clean, but every stop costs a new start, and the stops came on other pins each time (a scan enable, then a data pin). The routed database, extracted with flow/lib/extract.tcl and timed with the stage's setup (SDC after the parasitics), reads at SS setup -35.8 ps on the same write hub and ingress gate enables, hold -0.2 ps and 3 slew pins (and hold -9.3 ps at FF, where no fast round had yet run). Routing only the touched nets did not keep the slow round's +20.2 ps either, so the loss lies in the repair's estimates of the nets that it changes (it times them on placement estimates among extracted neighbours), not in the detailed router. The next trial is to route the repaired nets globally and time them on their global routes before the repair ends, and to free each stopping pin's neighbourhood in the same way.

Trial 6: clock-gate skew
------------------------

Every miss that the whole run of trial 5 left was a clock gate's enable (the write hub's waiting-line gates, the ingress's check and skid gates), and so was the hr_ready miss of the balanced top. A probe of trial 5's database at SS (function mode, its own extraction) found, for the five worst gates, 34 or 35 registers each that launch with 690 to 770 ps of setup to spare (the ingress's check gate 165 ps), and 34 to 45 ps of hold at SS and 10 to 17 ps at FF on the paths into them. The gate's clock comes at the tree's leaf, a buffer and its wire ahead of its registers, and the data path to its enable crosses the north band from lane 3's link, so the repair could not shorten it and each full route moved it.

flow/clp_top/gate_skew.tcl (commits 1329208 and 81fde91) puts up to two BUFx8 (about 23 ps each at SS) in front of the clock pin of each gate whose enable has less than 20 ps of setup at SS, in the first slow round, within the setup that the gate's registers launch with less 100 ps. A gate over anything but flops, or whose registers take a path from an input port or drive one to an output port, keeps its clock (review case GS-1: the host's port registers stand on one target). The slow rounds now also repair hold at SS to 5 ps with the setup-critical nets closed and 20 ps of setup kept (GS-2), since the skew takes its delay from the hold of the paths into the gated registers.

The trial ran the stage's scripts of commit 81fde91 from the fix stage's database into a folder of its own under /var/cache, at 8 threads for the first slow round and at 3 threads for the second (the stage's own driver was stopped by the OOM killer after the first round while the release build's sign-off runs stood beside it, and the second round went on from the first round's database with the same round script). Figures are the rounds' own lines (close_slow.log and close_slow_again.log):

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - fix stage's layout, SS, function mode
     - setup -70.3 ps (hr_ready into the read hub's response-skid gates), hold +16.5 ps, 40 slew pins
   * - gate skew
     - 69 buffers in front of 46 gates (the read hub's response-skid gates 10, the ingress's skid gates 8 and check gates 6, the write hub's waiting-line gates 18, four of the scoreboard's address gates); the read hub's 10 main gates kept their clock (their registers drive the ``hr_`` ports)
   * - after the skew
     - setup -49.6 ps
   * - hold buffers off setup paths, setup repair
     - 17 hold buffers taken off, setup repaired to +20.2 ps
   * - hold repair at SS
     - from -31.8 ps to +5.1 ps (3,203 setup-critical nets closed)
   * - route
     - 866 cells new or changed, 614 nets routed again, 0 routing violations
   * - second slow round, on the routed layout's extraction
     - setup -21.4 ps (hr_ready into u_read_hub.u_response.g_skid.u_skid_gate.u_icg_part1/ENA, 69 endpoints), hold +0.1 ps, 3 slew and capacitance pins

After the route the worst endpoint is no longer one of the write hub's or the ingress's gate enables, which led after every earlier trial's route; which endpoints make up the other 68 misses was not read at this writing. The lead is now hr_ready into the response-skid gates, whose enables needed more than the two buffers' 46 ps (-70.3 ps), and which the route took from the repair's +20.2 ps to -21.4 ps. The second slow round repaired it to +20.3 ps in 27 resizes and 6 pin swaps and its hold at SS to +5.0 ps (269 cells, 173 nets to route again); its detailed route, at 3 threads beside the release build's two top sign-off runs, was stopped at 60% of its first pass by the kernel's OOM killer (the round had the highest OOM score on purpose), so the trial has no routed database after its second round, and its fast rounds have not run. It goes on from the first round's database (close_slow.odb, kept under /var/cache) when no sign-off run stands beside it.

Trial 6, the second part: the repairs' wire estimates
-----------------------------------------------------

A probe of trial 6's first-round database (close_slow.odb) with that round's next extraction, at SS in function mode with the stage's session setup (parasitics, then constraints), found 6 endpoints below 0 ps, all hr_ready into the read hub's response-skid gates: -21.4 ps (u_icg_part1), -20.5, -14.8, -12.2, -10.6 and -9.4 ps. The round's "69 endpoints" are those under the repair's 20 ps target. The worst path:

.. code-block:: text

   clock network delay (port registers' cluster)  1188.7
   input external delay                             380.0  1568.7  hr_ready
   hold20824/Y   BUFx2_ASAP7_75t_R     0.9 fF       26.4   1599.2
   port_buffer_196/Y  BUFx3_ASAP7_75t_SL            20.9   1620.1
   wire10454/Y   BUFx12f_ASAP7_75t_SL  17.6 fF      18.6   1640.4
   hold20825/Y   BUFx2_ASAP7_75t_R     12.6 fF      74.2   1727.6   (slew 103 ps, wire from y = 123 um to y = 24 um)
   NOR2, AND3, OA21, rebuffer                      115.0   1842.6
   u_icg_part1/ENA                                  23.4   1866.0
   gate's clock 984.4, uncertainty 30.0, setup 50.8: required 1844.6, slack -21.4

hold20824 and hold20825 were put there by the first round's hold repair at SS. The same session, with only hold20825 resized (no new routing), gave:

.. list-table::
   :header-rows: 1

   * - hold20825
     - setup at SS, part1's enable
     - hold at FF through it (hr_valid_reg)
   * - BUFx2_ASAP7_75t_R (as routed)
     - -21.4 ps
     - +40.1 ps
   * - BUFx4f_ASAP7_75t_R
     - -0.0 ps
     - +30.7 ps
   * - BUFx6f_ASAP7_75t_R
     - +7.0 ps
     - +27.5 ps
   * - BUFx12f_ASAP7_75t_SL
     - +26.7 ps (worst of the layout then +0.6 ps elsewhere)
     - +19.9 ps

The hold repair had timed that buffer without its wire. Every slow round's log of trial 5's whole run holds EST-0027 ("no estimated parasitics. Using wire load models"), twice, and no fast round's does: repair_timing takes the extraction with global-route estimates for the nets it changes only on a layout whose every net is routed, which a slow round's layout is not once its hold buffers are out or repair_design has buffered a net. A probe of the same database showed the effect with one buffer inserted by insert_buffer in front of cell6456's input: with no parasitics source set, the net that it split kept its whole extracted wire (10.3 fF) and the new net had none; with the source set to detailed_routing, the split net was estimated again (0.34 fF). So a slow round's new buffer is timed as driving no wire, and its driver as still driving the whole wire. This is the cause of the losses after each slow round's route that trials 5 and 6 recorded (+20.2 ps to -35.8 ps, +20.2 ps to -21.4 ps).

The second slow round, run again at 8 threads from close_slow.odb with the committed stage (runs/close_trial6/run.sh rest), repaired to +20.3 ps by its own lines and routed with 0 violations. The same probe on its database, with the next round's extraction, read setup -57.9 ps at SS on 23 endpoints: u_write_hub.g_lane[1].u_buffer.beat[1]_reg/QN into lane 1's lw_data[63] (-57.9 ps, the driver on which the repair's buffering had failed, RSZ-0075), its skid_data[63] (-19.1 ps), and lane 3's hub_lw_ready into the scoreboard's address gates, a write-hub waiting gate and the ingress's check and skid gates (-12.3 to 0.0 ps). The hr_ready paths met. Its fast round read hold -11.5 ps at FF and repaired it to +10.0 ps (1,367 cells); it was stopped by hand in that round's detailed route, so that trial 7 could run in its place.

Commit bd2dc1c set the parasitics source to detailed_routing in every round once the incremental global route has started (the global routes for the changed nets), and takes the hold buffers out through remove_buffers, so that the nets that take their loads are estimated again. Its first run (trial 7, below) stopped in the second round's repair_design with RSZ-0074 ("found route to 1 pins, expected 4") on u_lookup.cell841/Y, a net that no round had changed. Commit 03eef3b takes the placement estimates (Steiner trees on the platform's layer RC) for the changed nets instead: on the same probe, the new net from the inserted buffer to cell6456 read 18.8 fF (10.7 fF extracted on the routed wire before the insertion), and repair_design ran through (145 slew pins, 9 resized, 1 buffer).

Trial 7: the changed nets on their placement estimates, and threshold-voltage swaps at the end
----------------------------------------------------------------------------------------------

runs/close_trial7/run.sh ran the rounds after the first (slow_again, fast, fast_shift, slow_end) of commit 03eef3b at 8 threads, from trial 6's first-round database, into a folder of its own under /var/cache, beside the release build's sign-off runs of the two tops (8 cores). Its first attempt, on commit bd2dc1c, stopped in repair_design as written above. The threshold-voltage step (flow/clp_top/close_vt.tcl) was written while the rounds ran; its version of commit b9b0f74 (after its review, VT-1 to VT-8 in doc/design_review.rst) then ran on the last round's database (run.sh vt, 8 threads), and the final stage on its result (run.sh final). Figures are the rounds' and steps' own lines, and the probe (runs/close_trial7/probe_ends.tcl) of a round's database with the next round's extraction:

.. list-table::
   :header-rows: 1

   * - step
     - trial 6's second round (stage of 81fde91)
     - trial 7
   * - second slow round, before (SS func)
     - -21.4 ps, hold +0.1 ps, 3 slew pins
     - the same
   * - its setup repair
     - +20.3 ps
     - +1.8 ps (4 endpoints under the 20 ps target, none under 0)
   * - its route; probe after it
     - 0 violations; -57.9 ps on 23 endpoints
     - 0 violations; -16.0 ps on 18 endpoints (lane 1's lw_data[63] from the write hub's beat[1] register, lane 3's hub_lw_ready into the scoreboard's, write hub's and ingress's gate enables)
   * - fast round (FF func)
     - hold -11.5 ps, repaired to +10.0 ps (1,367 cells); stopped by hand in its route
     - hold -11.6 ps, repaired to +10.0 ps (1,403 cells, 1,617 nets), 0 violations
   * - fast_shift round (FF shift)
     - not run
     - hold +4.8 ps, repaired to +10.1 ps (80 cells), 0 violations
   * - slow_end round (SS func)
     - not run
     - before: setup -25.5 ps, hold +13.5 ps, 1 slew pin; repaired to +20.3 ps (19 resized, 3 pin swaps, 9 slew buffers); 0 violations
   * - threshold-voltage step at SS, on slow_end's route
     - not run
     - before: setup -3.8 ps, hold +18.8 ps, 0 slew pins; 7 cells to SL (u_write_hub.cell6018, cell6019 and cell6029, g_lane[1].u_links.cell542, and the repair buffers place8487, place6451 and wire20876; no hold buffer, register or clock cell); setup +11.0 ps
   * - the same at FF, function and shift mode
     - not run
     - hold +8.5 ps in both; no swap undone
   * - last look at SS (vt_check)
     - not run
     - setup +11.0 ps, hold +18.8 ps, 0 slew and capacitance pins

With the changed nets estimated, each route still moved the repaired paths, but less: trial 7's second round lost 17.8 ps from repair to route (trial 6's, from the same start, 78.2 ps), and its last round 24.1 ps. The fast rounds' full routes took setup at SS from -16.0 ps to -25.5 ps with no setup repair of their own. The threshold-voltage step changes no wire, so its figures are those of the layout's one extraction. On trial 7's second-round database the same step (commit 3fb0515, before the review's guards) took -16.0 ps to +15.6 ps in 39 swaps and cleared the one slew pin (g_lane[1].u_links.cell162/Y, 323.9 ps against 320 ps) by its driver.

Sign-off of trial 7's layout. The final stage (flow/lib/final.tcl: fill, GDS, netlist, SPEF) ran on the step's close.odb (run.sh final), and the sign-off command ran from a worktree of main at 92537c2 whose build/flow/clp_top links that final stage's files, in two parts beside each other: --only slack,electrical,clocks at 8 cores and --only routing,lvs at 4 cores (the deck, ir and the other groups were not run):

.. code-block:: text

   slack       30 of 31 items passed; the one item: nothing fails under the pending row clp_top:slack
   electrical  13 of 14 items passed; the one item: nothing fails under the pending row clp_top:electrical
   setup (ns)  func SS 0.0110  TT 0.1635  FF 0.2252    shift SS 3.4515  TT 4.5496  FF 4.7522
   hold  (ns)  func SS 0.0188  TT 0.0173  FF 0.0085    shift SS 0.0188  TT 0.0173  FF 0.0085
   worst slew  u_read_hub.u_response.u_main_gate.u_icg_part9/SE 0.3143 ns against 0.320 (SS)
   clocks      13 of 13 items passed: host port skew 28.0 ps at SS (limit 47.05 ps; 23.5 ps on the balanced top), clock slew 39.2 ps at TT
   lvs         7 of 7 items passed
   routing     6 of 6 items passed

So on this layout the top meets setup and hold at every corner in both modes, slew and capacitance, and its clock checks, at sign-off, for the first time: the run's only failures are the two pending rows that no miss now uses (SIGNOFF FAIL on those, with the other groups not run). Setup at SS equals the step's own figure (+11.0 ps), and hold at FF equals the step's (+8.5 ps). The final stage's own multi-corner report read -127.8 ps and -34.3 ps on the same layout (on the balanced top -145.5 ps and -37.7 ps, against -70.3 ps and +5.5 ps at sign-off), so that report is not a measure of these figures. Own checks in the same worktree: SLVT share of the top 0.65% (limit 25%), scan shift through all 42 chains (longest 3,183 flops) pass; flat timing of the whole hierarchy fails as on the balanced top, with hold -35.6 ps at SS, -34.7 ps at FF in function mode, -29.4 and -32.7 ps in shift mode, and setup -56.6 ps at SS on 41 endpoints.

This layout was made by three commits' scripts (trial 6's first round on 81fde91, the rounds after it on 03eef3b, the threshold-voltage step on b9b0f74), so make does not rebuild it. The closing stage of the current commit, run whole from the fix stage's database, runs its first round with the placement estimates as well, and its result has not been seen; the final stage still reads the fix stage's database. Picture of the layout: img/clp_top_trial7_close.png (runs/close_trial6/image.tcl on trial 7's close.odb, the gate-skew buffers highlighted).

.. image:: img/clp_top_trial7_close.png

The closing stage made by make
------------------------------

make close-clp_top ran the stage whole from the fix stage's database of the balanced top at 8 threads (commit 33f3aa9), in the checkout's own build. Its first attempt, at the stage of ceb9f0a, stopped four minutes in: the first slow round's remove_buffers stopped with GRT-0703 ("no segment was found in the routing that connects to the pin position"). The resizer merges the global routes of the two nets of a removed buffer, and the routes that the incremental global route takes from the routed database's guides do not reach the buffer's pin. Trial 7 never met this, since its first round was trial 6's, which took the buffers out by odb edits. Commit 33f3aa9 takes them out by odb edits again. A probe of the round (the round script with report_net before and after repair_design) then showed that the estimator does not see odb edits: the nets that took the buffers' loads were left with no wire at all (hr_ready_buffered 0 fF, net10454 kept its old extracted 15.4 fF), and the repairs did not estimate them again. est::estimate_parasitic_net on each merged net gave 1.9 fF and 24.5 fF. The run below has that fault in its first round. Commit 6474190 estimates each merged net after the removals (a probe of that round script on the fix stage's database: 17 buffers taken off, 9 merged nets estimated, net10454 24.5 fF and hr_ready_buffered 1.9 fF); the stage with it has not been run whole.

The rounds' own lines (build/flow/clp_top/close_*.log), against trial 7:

.. list-table::
   :header-rows: 1

   * - round
     - make close-clp_top (33f3aa9)
     - trial 7
   * - slow (SS func), before
     - setup -70.3 ps, hold +16.5 ps, 40 slew pins
     - the same (trial 6's first round)
   * - its repairs
     - 69 delay buffers in front of 46 clock gates (setup -49.6 ps after them), 17 hold buffers taken off, setup repaired to +20.4 ps, hold at SS -33.6 ps repaired to +5.1 ps; 880 cells, 604 nets routed again, 0 violations
     - trial 6's: +20.2 ps repaired
   * - slow_again, before (the route's result)
     - setup -12.7 ps, hold +1.9 ps, 3 slew pins
     - -21.4 ps, hold +0.1 ps, 3 slew pins
   * - its repairs
     - setup +18.4 ps, hold at SS +5.0 ps; 205 cells, 148 nets; 0 violations
     - +1.8 ps; 0 violations
   * - fast (FF func)
     - hold -7.9 ps, repaired to +10.0 ps with the setup-critical nets closed (1,356 cells, 1,556 nets); 0 violations
     - hold -11.6 ps to +10.0 ps (1,403 cells); 0 violations
   * - fast_shift (FF shift)
     - hold +5.0 ps to +10.0 ps (55 cells); 0 violations
     - +4.8 ps to +10.1 ps (80 cells); 0 violations
   * - slow_end (SS func), before
     - setup +1.3 ps, hold +18.6 ps, 1 slew pin
     - -25.5 ps, hold +13.5 ps, 1 slew pin
   * - its repairs
     - setup +20.6 ps (90 cells, 47 nets); 0 violations
     - +20.3 ps; 0 violations
   * - threshold-voltage step on slow_end's route
     - setup +12.1 ps, hold +19.0 ps at SS, 0 slew pins: no swap needed; hold +8.8 ps at FF in both modes
     - -3.8 ps, 7 swaps to +11.0 ps; hold +8.5 ps at FF

The whole stage took 2 hours 46 minutes, and every round's detailed route ended with 0 violations. Each full route still moved the repaired paths, though less than in trial 7: the first round's +20.4 ps came out at -12.7 ps, slow_again's +18.4 ps at +1.3 ps after its own and the two fast rounds' routes (trial 7: +1.8 ps to -25.5 ps), and slow_end's +20.6 ps at +12.1 ps. The final stage (make final-clp_top) then ran on close.odb; its own multi-corner report (-130.6 ps) is not a measure, as recorded for trial 7.

Own checks on make's layout, in this checkout's build (make check-slvt, check-scan-shift, check-reset-x, check-utilization, report-forwarded-clocks, check-flat-timing with two sessions at a time, and check-top-views after make build/flow/clp_top/clp_top.lef):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share
     - pass: lane 0.20%, remap 0.11%, top 0.54% (limit 25%)
   * - scan shift
     - pass: lane 8 chains, remap 6, top 42 chains (longest 3,183 flops)
   * - four-state reset simulation (make check-reset-x with the three final netlists)
     - pass: 21 control outputs known for 400 cycles after release, at RTL and on the hierarchy of the three final netlists, each with the divider flop powered up at 0 and at 1
   * - utilization
     - fails: this build holds no placement report of the top (its top was made from the fourth run's routing), as before; not a measure of the layout
   * - the top's views on the forwarded clock outputs
     - pass: every forwarded output has rising_edge and falling_edge arcs from clk_core at SS, TT and FF
   * - forwarded clocks against their port registers
     - reported: the forwarded clock leads by 163.4 to 251.6 ps at SS and 91.1 to 147.0 ps at FF (the balanced top's figures within 1.3 ps)
   * - flat timing
     - fails: hold -36.5 ps at SS, -34.0 ps at TT, -35.3 ps at FF in function mode, -29.7, -30.0 and -32.7 ps in shift mode; setup -55.3 ps at SS on 39 endpoints, +162.2 ps at TT, +225.4 ps at FF

Flat timing fails as it did on the balanced top and on trial 7, for the cause written above (the derates on the top's tree after a partition's two clocks part).

Whole sign-off run of make's top. The partitions' final stages had run again in this build (the final stage's FROM), with byte-identical databases but GDS files with new time stamps, so clp_lane and clp_remap were run whole again first (SIGNOFF PASS, 29 passed each, same figures as runs/signoff.csv). Then signoff run -j 11 signoff/clp_top.toml --record at b1cd7ba, with the pending rows clp_top:slack and clp_top:electrical taken out (1 h 46 min):

.. code-block:: text

   SIGNOFF PASS clp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup (ns)  func SS 0.0121  TT 0.1448  FF 0.2096    shift SS 3.4160  TT 4.5157  FF 4.7518
   hold  (ns)  func SS 0.0190  TT 0.0167  FF 0.0088    shift SS 0.0190  TT 0.0167  FF 0.0088
   slew/func/SS   0 pins over; worst g_lane[2].u_links.cell134/Y 0.2981 ns (at most 0.32)
   port_skew/func/SS/clk_core  0.027684 ns (at most 0.04705); slew/func/TT 38.539 ps (at most 60)
   drop/VDD 1.4519 % (at most 2), 10.2 mV at u_remap; drop/VSS 1.3813 %

Every group ran and passed: the deck, LVS, routing, static drop, levels and goals among them. Setup at SS and hold at FF equal the stage's own last figures (+12.1 ps, +8.8 ps). This is the first SIGNOFF PASS of the top. It is a run in this checkout's build, whose top was made from the fix stage's database of earlier sessions, and HEAD has since changed the closing stage's first round (6474190) and the GDS writer (2f538d8), so make signoff from a clean checkout will build another top and must be run to close the block.

