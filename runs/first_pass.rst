First full pass
===============

Every level was built by make from its synthesized netlist through placement, the clock tree, routing, the timing fix stage and GDS, and the partitions' views (LEF and one Liberty per corner, each written in a session of its own) were taken from their routed layouts. The partitions are the layouts of commit fa1b213 ("Timing fix stage on the routed database"), whose RTL is the frozen RTL. `signoff run` ran on each level with every check in both modes at SS, TT and FF.

.. list-table:: partitions
   :header-rows: 1

   * - figure
     - clp_lane
     - clp_remap
   * - placed cells (fill and taps aside)
     - 39,468
     - 19,955
   * - utilization, start and final (cells and macros over the core)
     - 43.7%, 46.8%
     - 50.1%, 52.3%
   * - hold buffers at the tree and at routing
     - 1,999 and 1,517
     - 1,912 and 468
   * - global-route overflow, router violations
     - 0, 0
     - 0, 0
   * - setup slack at SS (func, shift)
     - +11.5 ps, +4,754 ps
     - +15.1 ps, +4,696 ps
   * - hold slack at SS and FF
     - +27.0 ps, +5.9 ps
     - +4.7 ps, +0.5 ps
   * - clock slew, skew, port skew at SS
     - 44.4 ps, 88.1 ps, 59.6 ps
     - 43.3 ps, 114.6 ps, 48.3 ps
   * - power at the workload, macros included
     - 23.7 mW (18.0 mW in the SRAMs)
     - 48.8 mW (44.0 mW in the SRAMs)
   * - static drop, worst rail (limit 1.0%)
     - 0.44%
     - 0.91%
   * - DRC (judged rules), LVS
     - 0, pass
     - 0, pass
   * - coverage, lines and branches
     - 99.7%, 99.7%
     - 99.6%, 98.3%
   * - mutants, all and control
     - 86.7%, 95.0%
     - 80.0%, 85.0%

The figures are from signoff's report.json of each partition's whole run (build/signoff/clp_lane and clp_remap), recorded in runs/signoff.csv.

Partition failures
------------------

The lane's first whole run found 164 registers whose next state differed from the RTL, behind the read issue unit. The check's own pairing list (rtl/points.txt) shows two causes. Synthesis merged head_first_row[7:1] into head_beat[6:0], which hold the same bits under the same enable, so 7 RTL registers had no partner and the 84 slot_first_row bits loaded from them could not be paired; and the FSM pass recoded piece_type one-hot, adding piece_type[2] and [3] with no partner in the RTL. Every register that reads either failed to prove, among them the drain's and the page buffers' addresses. equiv (final against synthesized netlist) and gatesim pass. The drain's read_yield input also carried a default value; it was removed first, which left the synthesized netlist unchanged and did not clear the failure. An earlier reading of this record blamed a renaming of slot_first_row, which the pairing list does not bear out.

Synthesizing the lane without FSM recoding and with the read issue unit's flops kept apart (branch lane-rtl-names, commit 471c0c9; remap and top netlists byte-identical) gave 35,569 synthesized cells against 35,309, and signoff --only rtl on a lane routed from that netlist proved 7,707 of 7,707 registers and 278 of 278 macro inputs. Its fix stage then stopped in the incremental global route (GRT-0232, congestion) and was not pursued, and the lane's die grows by one step of 1.728 um to 200.448 um, which widens the top. It joins the flow with the partitions' next rebuild.

A fix-stage change for the port skew and the overloaded read-side net (branch partition-fix, commit ddaddb1) was run on copies of both routed partitions: port registers more than three quarters of the limit from the clock's mean move to a leaf near the mean (9 in the lane, 14 in the remap), and every signal net over its slew or capacitance limit on extracted parasitics gets a buffer beside its driver, since repair_design sizes its cure on its own wire estimate (48 um for a net that routing took 199 um round). signoff --only clocks,electrical,slack on the results:

.. list-table::
   :header-rows: 1

   * - figure
     - lane before
     - lane after
     - remap before
     - remap after
   * - port skew of clk_core at SS
     - 59.6 ps
     - 34.2 ps
     - 48.3 ps
     - 34.8 ps
   * - slew and capacitance misses at SS
     - 20 and 1
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - setup at SS
     - +11.5 ps
     - +12.6 ps
     - +15.1 ps
     - +14.5 ps
   * - hold at FF
     - +5.9 ps
     - +5.9 ps
     - +0.5 ps
     - +1.3 ps

The moved registers' clock wires run 40 to 70 um to their new leaves, and the lane's worst data slew is 314 ps against 320 ps. The other sign-off groups were not run on these trial layouts.

Port skew fails at both partitions: 59.6 ps in the lane (8 of 1,640 port registers) and 48.3 ps in the remap (11 of 1,284) against 47.05 ps. The late registers hang on leaves behind the tree builder's wire-length buffers. Slew and capacitance fail on 20 pins of the lane, all on one net of the read side (37.4 fF against 23.04 fF), which routing detoured after repair_design had judged it by its estimate. A trial of the fix stage on a copy of the lane's routed database moved the 15 late port registers to leaves near the mean and put buffers beside the 20 overloaded drivers, but its detailed route stopped with DRT-1231 (a pin without access point on a net it had not touched). These changes are not in the flow; they need the router's retry on such nets first.

The remap's mutants reach 80% (24 of 30) against 85%. The survivors are in the hit event, the free list beyond 32 pages, the pseudo-LRU state and one clock gate's clock.

A first run of the lane also failed its clock slew (101 ps at a lockup latch, left at stitching on a long clock wire of its own) and found 4,801 crossings between clk_core and clk_dram with no entry; the fix stage now moves each lockup latch onto its launching flop's leaf, and the configurations state the two clocks as related. Its run had 84 slew and capacitance misses and -3.5 ps of setup before the fix stage.

.. image:: img/clp_lane_final.png

.. image:: img/clp_remap_final.png

Own checks on the partitions
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (scripts/check_scan_shift.sh, final databases)
     - lane 8 chains of 961 and 962 flops, remap 6 chains of 585 and 586, every pattern back after the chain's length
   * - flat timing, each partition alone (scripts/check_flat_timing.sh)
     - lane setup +11.5 ps, hold +5.9 ps; remap setup +15.1 ps, hold +1.4 ps; func and shift, SS, TT and FF
   * - SLVT share
     - lane 0.33%, remap 0.12%
   * - reset four-state simulation (RTL)
     - 21 control outputs known for 400 cycles after release
   * - remap hit latency
     - at most 7 cycles over 2,000 hits
   * - bad inputs
     - every check above rejects its bad input with its own finding (make test-checks-bad)

Partitions again, current configuration
---------------------------------------

Both partitions' whole runs were repeated on the same layouts (commit fa1b213) with the configuration and pending list of commit c5fa78b, since the earlier runs had been judged against pending rows that no longer exist and an older list of macros. signoff run -j 3 --record on each (build/signoff/clp_lane, clp_remap):

.. code-block:: text

   SIGNOFF OPEN clp_lane (not signed off): 24 passed; open: rtl, clocks, electrical
   SIGNOFF OPEN clp_remap (not signed off): 26 passed; open: clocks

Every failure is a listed pending row, so both partitions stand OPEN for the top's check of its levels.

.. list-table::
   :header-rows: 1

   * - figure
     - clp_lane
     - clp_remap
   * - setup / hold slack
     - +11.5 / +5.9 ps
     - +15.1 / +0.5 ps
   * - mutants, all / control
     - 100% / 95%
     - 96.7% / 100%
   * - coverage, lines / branches
     - 99.7% / 99.7%
     - 99.6% / 98.3%
   * - port skew of clk_core at SS
     - 59.6 ps, 8 of 1,640 port registers over 47.05 ps
     - 48.3 ps, 11 of 1,284 over
   * - static drop, VDD / VSS
     - 0.44% / 0.41%
     - 0.65% / 0.91%
   * - power on the workload, TT
     - 23.69 mW
     - 48.85 mW

Top
---

The top was placed with the partitions' routed views: 42,807 cells at 64.6% (macros included), +21.2 ps at SS with ideal clocks, on 27 um bands at a density of 0.5 in the trial and 0.45 in make. The global router had shut M7 over the partitions, because it blocks the layer just above a macro's top obstruction when that layer is the top routing layer, and every north-to-south wire went through the channels (trial overflow 251,950, vertical capacity 0 over every partition). The top's routing script gives the router an empty M8 instead, which opened M7 over the partitions (M7 resources 1.34 to 2.29 million) and left 145 overflows in the trial.

The clock tree is not yet right. The divider's registers, balanced with the others, were clocked 840 ps after their own clock gate (setup -843 ps at its enable); they now stay on the trunk. The balancer still leaves the top's registers spread by several hundred ps against the partitions' (the lane 3 links at 1,438 ps against 1,023 ps inside lane 3), and hold repair against that spread inserted 20,423 buffers, whether scan_en was free or held at 0, and left 50,880 overflows in global routing. This pass therefore repairs setup only at the top. After the tree: 45,218 cells, setup -316 ps (scan_in[38] into the divider's reset synchronizer, reset fan-out registers into lanes 0 and 3, scan inputs of lane 3), hold -313 ps. The first global route of that tree left 30,285 overflows, mostly on M6 in the bands, and routing had not finished when this record was written, so the top has no GDS and no sign-off run in this pass.

What will fix it: a tree whose registers sit within about 30 ps of the partitions' internal arrival (a delay at the tree's root for the partitions' insertion, then trims at the leaves instead of subtree padding), then hold repair, then routing.

The tree was rebuilt with local roots in the next run of the top, recorded in top_pass.rst.

Not checked in this pass: the top's routing, DRC, LVS, power and drop at its feed points, scan shift through all 42 chains, flat timing of the whole hierarchy, gate-level simulation of the top.

Partitions rebuilt
------------------

Branches lane-rtl-names, partition-fix and top-next were merged (branch next), and both partitions were rebuilt by make: the lane from synthesis, the remap from its fix stage (its synthesized netlist came out byte-identical). The lane's die is 200.448 um wide, one step of 1.728 um more than before.

The rebuilt lane's first fix stage, in one round, left 31 pins at up to 333 ps of slew against 320 ps, on nets that were within their limits before the round: its own legalization and routing had lengthened them. The fix stage now repeats itself on its own extraction while nets stay over a limit, up to three rounds (flow/lib/fix.tcl). A first version made the driver of an overloaded buffer-driven net a BUFx12f; on the lane that took a 41-load net to 612 ps of slew, and it was replaced by splitting any overloaded net of more than 8 loads into two halves, each with a buffer at its centre. With that version (commit 18aba94) the lane's three rounds went from 166 slew and capacitance violations to 16, 4 and 0, with setup +15.4 ps, hold +17.7 ps (SS) and +5.3 ps (FF), and port skew 32.6 ps (clk_core) and 63.4 ps (clk_dram) on the stage's own extraction. The remap's fix stage with this version wrote the same database as before.

Whole runs of the rebuilt partitions (signoff run -j 3 --record, each in its own build folder):

.. list-table::
   :header-rows: 1

   * - figure
     - lane (flow of 18aba94)
     - remap (flow of ef5f17a, same database with 18aba94)
   * - verdict
     - SIGNOFF FAIL: 26 passed, clocks failed
     - SIGNOFF PASS: 27 passed
   * - setup / hold slack
     - +15.4 / +0.1 ps
     - +14.5 / +1.3 ps
   * - port skew at SS
     - 32.6 ps (clk_core), 63.4 ps (clk_dram, limit 94.1 ps)
     - 34.8 ps (clk_core), 6.9 ps (clk_dram)
   * - rtl
     - pass
     - pass
   * - slew and capacitance
     - pass
     - pass, worst 0.284 ns
   * - static drop VDD / VSS
     - 0.43% / 0.52%
     - 0.65% / 0.91%
   * - power
     - 23.74 mW
     - 48.86 mW

The lane's one failure in that run was clock slew at TT: 149.9 ps against 60 ps on five flops of one clock leaf (clknet_2_0__leaf_u_read.u_dram.g_request[1].gated_clk). Its BUFx12 switches in 13 ps, but the routed leaf carries 25.6 fF of wire for a span of 28 x 12 um, so the far cluster of five flops, at the lane's south edge among the port pins, sees 150 ps; the sixth flop, near the driver, sees 40 ps. The fix stage looks at signal nets only and knows no clock slew limit. A pass for clock leaves over the limit, routing them again or splitting them, is the next change; it is in signoff/pending.

The fix stage then gathered register clock pins over 60 ps of slew at the slow corner leaf by leaf and gave each group a BUFx8 at its centre (commit 62b79d8; the first try found no pins, because a Tcl list of the database's escaped names was escaped twice, which had also kept the 51-load net above from being split). On the rebuilt lane its first round found 24 such pins on 5 leaves and put in 6 buffers, and the rounds went from 166 violations to 10 and 0, with setup +15.5 ps and hold +4.9 ps (SS) and +4.2 ps (FF) on the stage's own extraction. The lane's next whole run is SIGNOFF PASS (27 passed): setup +15.5 ps, hold +3.5 ps, clock slew 42.5 ps at TT, port skew 62.9 ps (clk_dram, limit 94.1 ps), drop 0.52%, 23.74 mW, coverage 99.7% of lines and branches, mutants 100% and 95%. The remap's pass predates commit 62b79d8; its fix stage reruns with it at the next build.

