Runs
====

One row for each run that decided something. Timing at placement is at SS with ideal clocks, the scan flops and clock gates in, 5% derates (10% on the SRAMs) and 30 ps of setup uncertainty. Hold, overflow and DRC are not measured before routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2, cells / core)
     - record
   * - first synthesis
     - all
     - synthesis
     -
     -
     -
     -
     -
     - lane 38,065 at W = 2, 35,464 at W = 1; remap 16,518; top 31,762 at W = 2
     -
     - first_synthesis.rst
   * - placement 1
     - clp_lane
     - global and detailed placement
     - +16.6
     - 0
     - not measured
     - not measured
     - not measured
     - 33,615
     - 5,545 / 19,281 (43.4% with the SRAMs)
     - placement_1.rst
   * - placement 1
     - clp_remap
     - global and detailed placement
     - +54.2
     - 0
     - not measured
     - not measured
     - not measured
     - 15,836
     - 2,421 / 14,085 (49.6% with the SRAMs)
     - placement_1.rst
   * - placement 1
     - clp_top
     - global and detailed placement
     - -656.6
     - -177,058
     - not measured
     - not measured
     - not measured
     - 43,014
     - 1014.34 x 143.64 um die (69.0% with the partitions)
     - placement_1.rst
   * - placement 2
     - clp_remap
     - global and detailed placement
     - +32.2
     - 0
     - not measured
     - not measured
     - not measured
     - 15,958
     - 2,421 / 14,085 (49.6% with the SRAMs)
     - placement_2.rst
   * - placement 2
     - clp_top
     - global and detailed placement
     - -52.3
     - -113.7
     - not measured
     - not measured
     - not measured
     - 39,439
     - 1014.34 x 143.64 um die (68.4% with the partitions)
     - placement_2.rst
   * - back-end trial
     - clp_lane
     - GDS (scratch)
     - +7.1
     - 0
     - +3.4
     - 0
     - 0
     - 46,704
     -
     - backend_trial.rst
   * - back-end trial
     - clp_remap
     - GDS (scratch)
     - +20.7
     - 0
     - +0.4
     - 0
     - 2
     - 21,124
     -
     - backend_trial.rst
   * - back-end trial
     - clp_top
     - clock tree; global route did not converge (scratch)
     - -843
     - -417,000
     - -32.6
     - 666,908
     - not run
     - 56,329
     -
     - backend_trial.rst
   * - first full pass
     - clp_lane
     - GDS, whole sign-off run
     - +11.5
     - 0
     - +5.9
     - 0
     - 0
     - 39,468
     - 5,827 / 18,469 (46.8% with the SRAMs)
     - first_pass.rst
   * - first full pass
     - clp_remap
     - GDS, whole sign-off run
     - +15.1
     - 0
     - +0.5
     - 0
     - 0
     - 19,955
     - 2,806 / 14,085 (52.3% with the SRAMs)
     - first_pass.rst
   * - first full pass
     - clp_top
     - clock tree; routing not finished
     - -316
     - -2,057
     - -313 (not repaired)
     - 30,285 at the first global route
     - not run
     - 45,218
     - 7,704 / 151,948 (65.0% with the partitions)
     - first_pass.rst
   * - remap mutants with the directed run
     - clp_remap
     - signoff --only mutants
     -
     -
     -
     -
     -
     -
     - 28 of 30 and 18 of 20 in control caught (93.3%, 90.0%)
     - verification notes, Mutants
   * - top, local clock roots
     - clp_top
     - clock tree, hold in one-corner sessions; detailed routing not finished
     - -146.8 (-334.4 at global route)
     - -947 (-46,312 at global route)
     - +1.1 SS, -106 FF
     - 44,773 at the global route
     - 21,554 after the 7th detailed-route iteration, then stopped
     - 57,645
     - 8,658 / 151,948 (65.6% with the partitions)
     - top_pass.rst
   * - top, lane slices in regions (trial, scratch copy)
     - clp_top
     - global and detailed placement
     - -764.5
     - -138,246
     - not measured
     - not measured
     - not measured
     -
     -
     - top_pass.rst
   * - top, bands 33.48 / 20.52 um (trial, scratch copy)
     - clp_top
     - placement and global route
     - -21.5
     - -116.9
     - not measured
     - 0 (5,813 with equal bands)
     - not measured
     -
     - 64.6% with the partitions
     - top_pass.rst
   * - partitions' whole runs again (configuration of c5fa78b)
     - clp_lane, clp_remap
     - whole sign-off run on the layouts of fa1b213
     - +11.5 / +15.1
     - 0
     - +5.9 / +0.5
     - 0
     - 0
     -
     -
     - first_pass.rst, Partitions again
   * - top, new bands (make, flow of commit 1c18edf)
     - clp_top
     - clock tree, global and detailed routing (8 bounded iterations); fix stage running
     - -124.7 after the tree (-448.0 at global route)
     - -78,056 at global route
     - -46.5 SS, -112.7 FF after the tree
     - 8,520
     - 3,099 after the 8th iteration (2,855 after the 10th unbounded)
     - 61,118
     - 8,914 / 151,948 (65.8% with the partitions)
     - top_pass.rst, New bands, routing
   * - top, first GDS and whole sign-off run (flow of commit 4f2901d)
     - clp_top
     - GDS, views, whole sign-off run (SIGNOFF FAIL on stale pending rows; open: size, structure, crossings, routing, ir, drc, lvs, slack, clocks, electrical, levels), own checks on the final netlists
     - -430.7 SS, -245.2 TT, -137.7 FF
     - -124,470.7 at SS (final stage's report)
     - -170.7 SS, -155.0 FF
     - 8,520
     - 3,359 router violations; deck 276 markers in 327 of 1,632 windows; 185 LVS shorts
     - 61,118 (180,248 with the partitions)
     - 8,914 / 151,948 (65.9% with the partitions)
     - top_pass.rst, First GDS and whole sign-off run
   * - top power grid (grid of flow/clp_top/pdn.tcl rebuilt on the routed top of the rebuilt partitions)
     - clp_top
     - signoff --only ir: VDD 1.47%, VSS 1.45% (3.17% and 46.9% with the old grid)
     -
     -
     -
     -
     - not run on the new grid
     - 59,930
     - M7 over the remap 18.1% taken by the grid (12.8% before)
     - top_pdn3.rst
   * - lane revision A (spares, flow of c10f3c0)
     - clp_lane
     - GDS, whole sign-off run: SIGNOFF PASS
     - +8.7
     - 0
     - +1.4
     - 0
     - 0
     - 39,258
     - 5,817 / 18,631 (46.8% with the SRAMs)
     - revision_a.rst
   * - remap revision A (flow of c10f3c0)
     - clp_remap
     - GDS, whole sign-off run: SIGNOFF PASS
     - +14.5
     - 0
     - +9.1
     - 0
     - 0
     - 20,017
     - 2,806 / 14,085 (52.7% with the SRAMs)
     - revision_a.rst
   * - top, present floorplan at the placement gate (run 0)
     - clp_top
     - placement and global route
     - +26.8 (-115.6 at global route)
     - 0 (-427.0 at global route)
     - not measured
     - 0
     - not measured
     - 42,061
     - 7,073 / 152,986 (64.6% with the partitions)
     - top_place3.rst
   * - top, placement around the data flow, bands 29.16 / 24.84 um (run 4)
     - clp_top
     - placement and global route
     - -0.9 (-568.9 at global route)
     - -1.4 (-19,408.2 at global route)
     - not measured
     - 1 (M6)
     - not measured
     - 40,943
     - 6,970 / 152,986 (64.5% with the partitions)
     - top_place3.rst
   * - top, clock tree by clusters (trials on the second layout's placement, flow of commit bd7fc37)
     - clp_top
     - clock tree with its hold sessions; global route for the figures only
     - -38.0 SS after the tree
     - -261.2
     - +5.3 SS; -7.0 FF at the repair's buffer cap (6,157 hold buffers)
     - 1,572 at global route with the partitions closed on M2 to M6
     - not measured
     - 52,243
     - 8,417 / 152,986 (65.4% with the partitions)
     - top_clock3.rst
   * - top, third layout, first integrated run (flow of 1dc192d)
     - clp_top
     - tree and hold repair; gates missed, not routed
     - -154.6 (global route; -517.9 at placement)
     - -22,611
     - -14.5 SS, -28.2 FF (global route)
     - 0
     - not routed
     - 55,273 (5,317 hold buffers)
     - not measured
     - top_attempt3.rst
   * - top, third layout's placement routed over the partitions as plain obstructions (global_route_top)
     - clp_top
     - placement gate on place.odb; gate on the tree trial's cts.odb
     - -53.8 at placement (-517.9 before); -67.4 on cts.odb (-103.4 before)
     - -1,891.4; -5,846.8 on cts.odb
     - -31.7 SS on cts.odb (-61.0 before)
     - 0
     - not routed
     - 40,938; 49,445 on cts.odb
     - not measured
     - top_grt.rst
   * - ECO 1, seal on residue (make eco, flow of commit 3770023; layout identical to that of 9f53caa)
     - clp_lane
     - ECO stage on revision A's database, fix stage, GDS, views, whole sign-off run (SIGNOFF PASS, 29 passed, bench in 12 runs)
     - +8.6
     - 0
     - +26.4 SS, +10.0 FF (+8.0 at sign-off)
     - not reported (incremental)
     - 0
     - 39,398 (144 added to revision A's, 11 spares used)
     - 5,832 / 18,631 (46.4% with the SRAMs)
     - eco.rst, ECO 1
   * - ECO 2, zero base, third attempt (make eco for ECO 2 alone, flow of commit c4a03fd)
     - clp_lane
     - ECO stage on ECO 1's database, fix stage (three rounds), GDS, views, whole sign-off run (SIGNOFF FAIL: slack, goals)
     - -13.8
     - -36.0
     - +26.4 SS, +10.1 FF
     - not reported (incremental)
     - 0
     - 39,631 (260 added to ECO 1's, 27 removed, 7 spares used)
     - 5,859 / 18,631 (46.5% with the SRAMs)
     - eco.rst, ECO 2
   * - revision B's top (make top-b on the second routed top and revision B's lane)
     - clp_top
     - final stage from revision A's final DEF with revision B's lane views, views, signoff --only lock,design,frozen (frozen passes, design fails on the bench's 14 runs)
     - -282.9 (-254.4 with revision A's lane views)
     - -52,379.1
     - -204.6 SS, -204.6 FF
     - not routed again
     - not checked
     - 59,930 (revision A's top, unchanged)
     - 8,783 / 152,986 (65.7% with the partitions)
     - handoff.rst
   * - top, third layout, second attempt: placement (make place-clp_top, flow of commit 46a60e7)
     - clp_top
     - placement with setup repair; placement gate met
     - -41.5 (global route; +32.8 on placement estimates)
     - -1,632.7
     -
     - 0
     - not routed
     - 42,082
     - not measured
     - top_attempt3b.rst
   * - top, third layout, second attempt: tree and hold sessions, try 5 (flow of commit 37f0dce; hold sessions by hand on the cts_setup.odb of make cts-clp_top at 9fbbf7d)
     - clp_top
     - tree, setup repair on the global route, hold sessions slow then fast with delay-cell mend; gate missed by hold at FF and 9 slew pins
     - -11.9 (global route)
     - -39.4
     - +4.8 SS, -3.8 FF (global route)
     - 0
     - see the routing row
     - 50,113 (about 2,170 hold buffers and delay cells)
     - not measured
     - top_attempt3b.rst
   * - top, third layout, third attempt: tree stage to GDS by make (scripts of 13ed152, fix stage of 6b01f99), gate after the tree
     - clp_top
     - tree and hold sessions with sized delay cells and a fresh route for the mend's last pass; gate missed by hold at FF and 14 slew pins
     - -21.8 (global route)
     - -71.3
     - +15.6 SS, -9.2 FF (global route)
     - 0
     - see the next row
     - 50,656 (4,754 hold buffers, 1,576 delay cells)
     - not measured
     - top_attempt3c.rst
   * - top, third layout, third attempt: routed, fixed, final; sign-off run without the deck
     - clp_top
     - deck, routing, LVS, static drop, clocks and levels pass; slack and electrical open
     - -150.0 (SS, sign-off)
     - -1,766
     - -5.8 FF func, -14.4 FF shift (sign-off)
     - 0 router violations
     - deck passes (330 windows)
     - 51,378
     - 8,229 / 152,986 (65.3%)
     - top_attempt3c.rst
   * - top, third layout: fix stage with the clock balance round and closing rounds (commit 59807a3, over the fourth run's routing); sign-off timing
     - clp_top
     - slack and electrical open (setup at SS only), hold met in both modes at every corner; flat timing hold -35.0 ps
     - -70.3 (SS, sign-off)
     - -954.4
     - met (sign-off)
     - 0 router violations
     - not run
     - 53,599
     - 8,394 / 152,986 (65.4%)
     - top_balance.rst
   * - ECO 1 and ECO 2 rebuilt by make on the current flow, whole sign-off runs
     - clp_lane
     - ECO 1 SIGNOFF PASS (+8.6 / +8.0 ps, 147 cells added); ECO 2 slack met (+0.3 / +8.0 ps), 250 cells added against 150
     -
     -
     -
     -
     - clean
     -
     -
     - eco.rst
   * - closing stage of the top, trial 5 (make close-clp_top, commit c563f27), the stage's own timing
     - clp_top
     - routed (not read by the final stage)
     - -16.9 at SS
     -
     - +9.3 at FF
     -
     - 0 router violations
     -
     -
     - top_close.rst
   * - closing stage of the top, trial 6 with clock-gate skew (commit 81fde91), the rounds' own timing; stopped by the OOM killer in its second round
     - clp_top
     - first slow round routed (not read by the final stage)
     - -21.4 at SS after the first round's route
     -
     - +0.1 at SS
     -
     - 0 router violations
     -
     -
     - top_close.rst
   * - closing stage of the top, trial 7 (rounds of 03eef3b after trial 6's first, threshold-voltage step of b9b0f74, final stage), sign-off --only slack,electrical,clocks and --only routing,lvs from a worktree at 92537c2
     - clp_top
     - routed (not made by make, not read by the final stage)
     - +11.0 at SS
     -
     - +8.5 at FF
     -
     - routing and LVS pass; deck not run
     -
     -
     - top_close.rst
   * - release run: make signoff in the release build at d193060, both tops again with --record
     - all
     - sign-off of both revisions
     - partitions met; tops -70.3 at SS
     -
     - met
     -
     - clean
     - 181,280 (levels count, revision A)
     -
     - release.rst
   * - release confirmation: make signoff in the release build at a2ea551 itself
     - all
     - sign-off of both revisions
     - partitions met; tops -70.3 at SS
     -
     - met
     -
     - clean
     - 53,599 placed (top)
     -
     - release.rst
   * - the top's views on the forwarded clock outputs (flow/clp_top/views.tcl), one corner a session on the balanced top
     - clp_top, clp_top_b
     - views
     -
     -
     -
     -
     -
     -
     -
     - top_views.rst
   * - the top's closing stage by make (make close-clp_top, final-clp_top; stage of 33f3aa9), whole sign-off run of make's top at b1cd7ba
     - clp_top
     - final, sign-off
     - +12.1 at SS (sign-off; TT +144.8, FF +209.6)
     - 0
     - +8.8 at FF, +19.0 at SS (both modes)
     -
     - 0 routing violations in every round
     -
     -
     - top_close.rst
   * - the forwarded clocks against their port registers (make report-forwarded-clocks) on the balanced top and on make's top at b1cd7ba
     - clp_top
     - flat report
     -
     -
     -
     -
     -
     -
     -
     - forwarded_clocks.rst
   * - the remap's owed fetch answers mended (c8b326e); every level rebuilt by make in an empty build at 3cec8e9, the partitions' whole runs with --record
     - clp_lane, clp_remap
     - sign-off
     - lane +8.7, remap +56.3 at SS
     - 0
     - lane +1.4, remap +4.9 at FF
     -
     - clean
     - lane 39,258, remap 20,241 placed
     -
     - remap_owed.rst
   * - ECO 2's patch search mended (forced block, hash seed; 9c32507, 35ac847); ECO 2 rebuilt by make eco at 35ac847
     - clp_lane
     - ECO stage (205 gates proved in 3 rounds, 210 cells added), fix stage (two rounds), GDS, views, whole sign-off run (SIGNOFF FAIL: frozen, the fix stage's clock buffer; goals open, 236 cells added)
     - +3.4
     - 0
     - +8.0 at sign-off (+10.1 FF, +26.4 SS in the fix stage)
     - not reported (incremental)
     - 0
     - 39,616
     - 5,858 / 18,631 (46.5% with the SRAMs)
     - eco2_search.rst
   * - ECO 2's fix stage leaves the frozen tree alone (FROZEN_TREE, c1de7a6); the partitions' and ECO 1's fix stages gave their databases again byte for byte
     - clp_lane
     - fix stage (two rounds, no clock buffer), GDS, views, whole sign-off run (SIGNOFF OPEN: goals, 233 cells added; 28 passed, frozen and clocks among them)
     - +4.8
     - 0
     - +8.0 at sign-off (+10.1 FF, +26.4 SS in the fix stage)
     - not reported (incremental)
     - 0
     - 39,613
     - 5,857 / 18,631 (46.5% with the SRAMs)
     - eco2_search.rst
   * - rebuild on a new machine (make from aae3dd9): clp_lane, clp_remap and ECO 1 signed off again with their recorded figures; the ECO search's stable sort (5fa4c02); the library fix stage's RSZ-0074 and pin-swap mends (b444151, 784aa04); the top's fix rounds with resume notes (53fda2c)
     - all
     - partitions and ECO 1: whole sign-off runs (SIGNOFF PASS); ECO 2: fix stage; top: fix stage, five of seven rounds
     - lane +8.7, remap +56.3, ECO 1 +8.6; top -118.4 at routing
     - 0 (partitions); -785.8 (top at routing)
     - lane +1.4, remap +4.9, ECO 1 +8.0 at sign-off
     - 0 (top)
     - 0
     - lane 39,258, remap 20,241; top 51,194 at routing
     - lane 5,817.5, remap 2,836.5 (sign-off cell area); top 8,224.9 / 152,985.5 at routing
     - new_machine.rst
   * - a second rebuild from an empty build folder (make from 338f296): clp_lane, clp_remap and ECO 1 signed off again with their recorded figures; the top through routing and its fix stage's round balance
     - all
     - partitions and ECO 1: whole sign-off runs (SIGNOFF PASS); top: fix stage, round balance of seven
     - lane +8.7, remap +56.3, ECO 1 +8.6; top -118.4 at routing
     - 0 (partitions); -785.8 (top at routing)
     - lane +1.4, remap +4.9, ECO 1 +8.0 at sign-off
     - 0 (top)
     - 0
     - lane 39,258, remap 20,241; top 51,194 at routing
     - top 8,224.9 / 152,985.5 at routing
     - new_machine.rst
   * - ECO 2's fix stage at a 20 ps setup margin (0e83d82) and its RSZ-0074 stops (338f296; a trial without rebuffering)
     - clp_lane
     - fix stage: round 1, then round 2 stops with RSZ-0074 on net1643 on both machines
     - -38.6 after round 1 (-6.1 at the 3 ps margin, earlier machine)
     -
     - +10.0 at FF after round 1
     -
     - 0 after round 1
     -
     -
     - eco2_margin.rst
   * - a third rebuild from an empty build folder (make from ae3da44): every stage figure as in both earlier rebuilds; the top through routing and round balance; ECO 2's RSZ-0074 trials and the change of 6fbe03d (buffer removal skipped after a stop)
     - all
     - stage reports only, no whole sign-off run; ECO 2: round 2 by hand from make's round 1
     - lane +8.7, remap +56.3, ECO 1 +8.6 (fix stages); top -118.4 at routing; ECO 2 +9.8 after the trial's round 2
     - -785.8 (top at routing)
     - lane +1.4, remap +4.9, ECO 1 +10.1 at FF (fix stages); ECO 2 +10.0 at FF (trial)
     - 0 (top)
     - 0 (top at routing); 24 router violations (ECO 2 trial)
     - lane 39,258, remap 20,241; top 51,194 at routing
     -
     - new_machine.rst, eco2_margin.rst
   * - a fourth rebuild from an empty build folder (make at cafd367): every stage figure as in the earlier rebuilds; the top through routing and round balance; ECO 2's round 2 routed in a session of its own after DRT-1231, then its final stage and views
     - all
     - stage reports; ECO 2: fix, final and views
     - lane +8.7, remap +56.3, ECO 1 +8.6, ECO 2 +9.8 (fix stages); top -118.4 at routing
     - -785.8 (top at routing)
     - lane +1.4, remap +4.9, ECO 1 +10.1, ECO 2 +10.0 at FF (fix stages)
     - 0 (top)
     - 0 (top at routing; ECO 2 after its fix stage)
     - lane 39,258, remap 20,241; top 51,194 at routing
     -
     - new_machine.rst, eco2_margin.rst
