Release build
=============

Release 1.0 is to be the commit whose `make signoff` from a clean checkout gives the verdicts that the README states. Its build was started in a fresh clone of main with an empty build folder under /var/cache, with no THREADS given, so that every stage ran at its pinned thread count (PINNED_THREADS in the Makefile). It was started at commit 7ebbc44, and the clone was moved to be1caf6 while the lane's fix stage ran and to 4c18e64 while the top's fix stage ran. These commits change the flat timing script, documents, records and signoff/pending, which no stage before the sign-off runs and own checks reads.

Repeatability
-------------

Each stage's output of the release build against the same file of this checkout's build (build/flow), by SHA-256. The GDS files differ only in their time stamps: with the BGNLIB and BGNSTR dates zeroed, the lane's and the remap's hash the same.

.. list-table::
   :header-rows: 1

   * - level
     - files compared
     - result
   * - clp_lane
     - synth.v, place.odb, cts.odb, route.odb, fix.odb, final.odb, final.v, final.def, clp_lane_SS.lib, clp_lane.lef
     - identical
   * - clp_remap
     - the same ten files
     - identical
   * - clp_top
     - synth.v, floorplan.odb, place.odb, cts.odb, route.odb, the fix stage's databases after its balance and fast rounds, fix.odb, final.odb, final.v, final.def
     - identical
   * - clp_lane_seal_residue (ECO 1)
     - fix.odb, final.odb, final.v, final.def, clp_lane_SS.lib, clp_lane_TT.lib, clp_lane_FF.lib, clp_lane.lef
     - identical
   * - clp_lane_zero_base (ECO 2)
     - fix.odb, final.odb, final.v, final.def, clp_lane_FF.lib
     - identical
   * - clp_top_b (revision B's top)
     - final.odb, final.def, final.v, clp_top_SS.lib, clp_top.lef
     - identical
   * - clp_lane_zero_base (ECO 2)
     - clp_lane_SS.lib
     - the same timing groups with the same values, in another order: the clk_core and clk_dram groups of the pins rst_core_n and scan_en are written the other way round

Revision A's partitions and the top's tree and routing were made in this checkout's build over several sessions and commits, at the thread counts now pinned (the top's tree and routing by the fourth run in a worktree of commit 0c8d6aa), so a clean checkout repeats them exactly.

Release run
-----------

In the eleventh session the clone was moved to commit d193060, whose make signoff runs the sign-off runs and the own checks side by side in place of one after another (the stages that make signoff builds keep their inputs and stamps; make remade none of them), and make signoff was started in it, with no THREADS given. Its partitions' runs, the ECO runs and the own checks of both hierarchies ran side by side (about 35 minutes), then the two tops' runs side by side on 6 cores each:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict (make signoff at d193060)
     - figures
   * - clp_lane (revision A)
     - SIGNOFF PASS, 29 passed
     - setup +8.7 ps, hold +1.4 ps, 39,258 placed cells, drop 0.52%
   * - clp_remap
     - SIGNOFF PASS, 29 passed
     - setup +14.5 ps, hold +9.1 ps, 20,017 placed cells, drop 0.91%
   * - clp_lane_seal_residue (ECO 1)
     - SIGNOFF PASS, 30 passed
     - setup +8.6 ps, hold +8.0 ps, 147 cells added, 0 moved
   * - clp_lane_zero_base (ECO 2)
     - SIGNOFF OPEN, 29 passed; open: goals
     - setup +0.3 ps, hold +8.0 ps, 250 cells added against 150 (pending row clp_lane-zero_base:goals:cells_added), 4 moved
   * - clp_top (revision A)
     - SIGNOFF FAIL, 27 passed; failed: record; open: slack, electrical
     - setup -70.3 ps at SS on 51 endpoints, hold +5.5 ps, 40 slew pins at SS; drc, lvs, routing, ir (1.45%), clocks and levels pass. record failed: runs/signoff.csv still held the top's figures of its second layout (setup -430.7 ps, hold -170.7 ps, cell area 8,914 um2, wire length 1.044 m, 7 exceptions on 12 endpoints against 9 on 96)
   * - clp_top_b (revision B)
     - none: its run was stopped by the kernel's OOM killer (exit 137) after its timing groups, while an experiment of the closing stage ran beside the two tops' runs
     -

Own checks (make own-checks and own-checks-b in the same make signoff): reset-x (RTL and the three final netlists), hit latency (7 cycles, limit 7), SLVT share (top 0.44%, lane 0.20%, remap 0.11%; revision B's lane 0.48%), scan shift (42 chains of the top, longest 3,183 flops; 8 of the lane, 6 of the remap), floorplan and utilization (lane 43.5% / 46.5%, remap 50.1% / 52.4%, top 64.6% / 65.4%) pass in both hierarchies, and every check rejects its bad input. Flat timing fails in both (pending row top_flat_timing): revision A setup -54.8 ps at SS, hold -35.0 ps at SS, -32.6 ps at TT and -34.1 ps at FF in function mode; revision B setup -67.4 ps at SS, hold -20.4, -23.1 and -25.4 ps. Revision B's check wrote its report over revision A's (one folder for both), which the check now keeps apart (commit bd7b8a0).

Both tops were then run again by hand in the clone at d193060, each whole with --record (the same command as make signoff's, with --record to renew the top's rows of runs/signoff.csv and to write revision B's top's first rows), side by side on 6 cores each. The kernel's OOM killer stopped revision A's top's run again (exit 137), with the experiment stopped first: that run's python process held 24 GB, and revision B's top's 16 GB. Revision A's top then ran alone on 14 cores (89 minutes). make signoff now runs the two tops one after the other (commit 37345f0).

The runs again, both whole, in the clone at d193060 (build/signoff/clp_top and clp_top_b of the release build):

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - figures
   * - clp_top_b (revision B), --record, 6 cores, beside revision A's top's second run until that was stopped
     - SIGNOFF OPEN, 27 passed; open: slack, electrical, levels; record not applicable
     - setup -70.3 ps at SS on 52 endpoints (hr_ready into u_read_hub.u_response.g_skid.u_skid_gate.u_icg_part1/ENA), hold +5.5 ps, 40 slew pins at SS in both modes (worst g_lane[2].u_links.cell128/Y, 394 ps against 320), levels open because ECO 2's lane's run says OPEN; drc (330 windows), lvs, routing, ir (1.45%), clocks and goals pass; 180,168 cells across the levels
   * - clp_top (revision A), --record, 14 cores, alone
     - SIGNOFF OPEN, 27 passed; open: slack, electrical; record not applicable (the recording run)
     - setup -70.3 ps at SS on 51 endpoints (hr_ready into the same gate), hold +5.5 ps, 40 slew pins at SS in both modes; drc (330 windows, 258 rules), lvs, routing, ir (1.45%), clocks (13 of 13), exceptions, levels and goals pass; runs/signoff.csv now holds these figures (setup -70.32 ps, hold +5.54 ps, cell area 8,393.8 um2, wire length 909,147 um, 9 exceptions on 96 endpoints)

Every open item of these runs is a row of signoff/pending. The top's layout picture is that of the balanced top (img/clp_top_a3_balance_final.png, runs/top_balance.rst), which the release build repeats byte for byte.

The order of the timing groups in ECO 2's slow view comes from the timing-model writer. Revision B's top reads that view, so its stage reruns when the order changes, with the same timing.

Confirmation at the release commit
----------------------------------

In the twelfth session the clone was checked out at a2ea551 itself (the commit named release 1.0; the later commits of main change only the README), and make signoff was started there at 01:19 UTC with no THREADS given. make remade no stage: every stage's inputs were unchanged, so the run read the release build's layouts of d193060. The partitions' four runs and the own checks ran side by side (3 cores a run), then revision A's top and revision B's top one after the other on 8 cores each; the whole make took 3 h 55 min (last run ended 05:13 UTC). Beside it ran the closing stage's trial 7 and its probes, at the highest OOM score; nothing was stopped. Log: /var/cache/tonguefish/release_signoff_s12.log, runs under the release build's build/signoff.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict (make signoff at a2ea551)
     - figures
   * - clp_lane (revision A)
     - SIGNOFF PASS, 29 passed
     - setup +8.7 ps, hold +1.4 ps, 39,258 placed cells
   * - clp_remap
     - SIGNOFF PASS, 29 passed
     - setup +14.5 ps, hold +9.1 ps, 20,017 placed cells
   * - clp_lane_seal_residue (ECO 1)
     - SIGNOFF PASS, 30 passed
     - setup +8.6 ps, hold +8.0 ps, 147 cells added, 0 moved
   * - clp_lane_zero_base (ECO 2)
     - SIGNOFF OPEN, 29 passed; open: goals
     - setup +0.3 ps, hold +8.0 ps, 250 cells added against 150, 4 moved
   * - clp_top (revision A)
     - SIGNOFF OPEN, 28 passed; open: slack, electrical
     - setup -70.3 ps, hold +5.5 ps, 53,599 placed cells; drc, lvs, routing, ir, clocks, levels, goals and record (55 of 55 figures equal runs/signoff.csv) pass
   * - clp_top_b (revision B)
     - SIGNOFF OPEN, 28 passed; open: slack, electrical, levels
     - setup -70.3 ps, hold +5.5 ps; drc, lvs, routing, ir, clocks, goals and record (64 of 64) pass; levels open because ECO 2's lane's run says OPEN

Own checks: revision A's and revision B's pass but flat timing, as before: revision A setup -54.8 ps at SS (74 endpoints), hold -35.0 ps at SS in function mode, -28.1 ps at SS in shift mode, -34.1 ps at FF in function mode; revision B setup -67.4 ps, hold -20.4 ps at SS in function mode, -13.9 ps in shift mode, -25.4 ps at FF. Reset-x (RTL and the three netlists of each revision), hit latency (7 cycles, limit 7), SLVT share, scan shift (42, 8 and 6 chains), floorplan and utilization pass, and each own check failed on its bad input. make signoff ended with an error because the own checks' statuses are not 0 (flat timing); every sign-off run's status was 0.

Every verdict and figure equals that of the runs at d193060 above, and both tops' record groups now pass, since runs/signoff.csv holds the figures that those runs wrote. This is the confirmation that the README promised: release 1.0 (a2ea551) gives, from make signoff, SIGNOFF PASS for clp_lane, clp_remap and ECO 1, and SIGNOFF OPEN on listed misses only for ECO 2 and both tops, with flat timing the own check that fails, listed.
