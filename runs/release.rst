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

State at this writing
---------------------

The release build had made both partitions and the top to its final stage and views. In the tenth session its clone was moved to 1cc4e06 and c563f27 (records, documents, pending rows, and the top's closing stage as a target of its own, which no stage of make signoff reads; the top's final stage keeps its inputs and stamp), make eco made both ECOs (above), and make handoff top-b made revision B's top (above) and the hand-off of both revisions on the balanced top (build/handoff/A and B with their manifests, written at commit c563f27), the first hand-off of the balanced top. The sign-off runs of the six configurations and the own checks of both hierarchies had not run. Release 1.0 is not made.

The order of the timing groups in ECO 2's slow view comes from the timing-model writer. Revision B's top reads that view, so its stage reruns when the order changes, with the same timing.
