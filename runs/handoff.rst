Revision B's top and the hand-off
=================================

Revision B's top is revision A's routed top with revision B's lane views beneath it. Its stage (flow/clp_top_b/final.tcl, make top-b) reads the cell LEFs and the partitions' abstracts of revision B, then revision A's final DEF, and writes the database, netlist, SDC, GDS (flow/lib/gds.py with revision B's lane GDS) and SPEF into build/flow/clp_top_b. A database read with read_db keeps the abstracts that it was written with, so the DEF is the start. The views follow (flow/clp_top_b/views.tcl, as flow/lib/views.tcl with the partitions' Liberty of revision B). The top here is the second routed layout (build/flow/clp_top, flow of a5dafff), and the lanes are revision A's of make (flow of c10f3c0) and revision B's of make eco (commit 9f53caa).

Via resistance
--------------

The first build of the stage extracted the top with 419,595 RC segments against 651,733 for revision A's database, with the same total capacitance (204.09 pF) and a third less resistance (23.4 against 35.8 Mohm summed over the nets). A two-pin net with one VIA12 read 22.2 ohm in place of 38.9. The flow's stages before final source the platform's setRC.tcl, whose via resistances stay in the database and are read by extraction; a database read from DEF has none. The stage now sources setRC.tcl after reading the constraints, and its SPEF then equals the one extracted from revision A's database net by net in resistance and capacitance.

.. list-table:: the top timed on the second layout, SS, final stage's parasitics
   :header-rows: 1

   * - run
     - lane views
     - setup WNS (ps)
     - setup TNS (ps)
     - hold SS / FF (ps)
   * - without the via resistances
     - revision A
     - -196.3
     - -13,016.1
     - -169.9 / -171.2
   * - without the via resistances
     - revision B
     - -208.4
     - -13,540.2
     - -169.9 / -171.2
   * - with them (build/scratch/top_a2)
     - revision A
     - -254.4
     - -51,808.0
     - -204.6 / -204.6
   * - with them (build/flow/clp_top_b, make top-b)
     - revision B
     - -282.9
     - -52,379.1
     - -204.6 / -204.6

With revision A's views the stage reads -254.4 ps where the top's own final stage read -250.4 ps on the lane views of its day. The revision-A rows are the same script run by hand with BLOCK_VIEWS set to revision A's lane; they are not a make target.

Revision B at the top
---------------------

The worst path moves from lw_data[62] to lw_data[59] of lane 3 (g_lane[3].u_links.lw_data[59]_reg into u_lane3: -249.4 ps with revision A's views, -282.9 ps with revision B's), and the worst clk_dram reset path into a lane from -118.8 to -145.8 ps (u_core_fanout.rst_lane_n[3]_reg into u_lane3). Both follow the lane's views: scripts/view_diff.py (build/handoff/B/view_diff_clp_lane.txt) gives 79 lane inputs a setup requirement higher by 10 to 40.2 ps at SS, lw_data among them by up to 31.9 ps, each with a hold requirement lower by 5 ps or more. The lane's LEF is unchanged, and cfg_seal_residue[5:0] gains setup and hold checks.

The stage compares the netlist it writes with revision A's, line for line after sorting, since the DEF round trip reorders the wire declarations, and stops if they differ. Run on a copy of revision A's netlist with one wire renamed (build/scratch/bad_start), it stopped with "FLOW ERROR: build/scratch/bad_out/final.v is not the netlist of build/scratch/bad_start/final.v" and exit code 1.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - build/so_top_b_1, --only lock,design,frozen, on the first build (without the via resistances)
     - lock passes; design fails on bench/runs (14 runs, at most 12); frozen passes 21 of 21 items: netlist, placement, base layers, clock tree, ports, pins, pin order, outline and the wires of M1 to M7 with their vias, all with 0 changes (cells added, removed, resized and moved 0, nets rerouted 0)
   * - build/so_top_b_2, the same on the database of make top-b (with the via resistances)
     - the same: lock passes, design fails on bench/runs alone, frozen passes 21 of 21 items with every figure 0 (196 s). SIGNOFF FAIL, 2 passed

The bench of revision B is the whole block's bench of the ECO tree, with the seal_residue and zero_base runs added to the twelve of revision A, and the sign-off allows twelve, as on the ECO configurations. No [frozen] exception was needed: the lane instances keep their master, and the lane's LEF is the same in both revisions.

make handoff
------------

make handoff was run with the top's final GDS and ECO 1's and ECO 2's final GDS and LEF held as built (make -o), because the fix stage's inputs have changed since the ECOs were built on their branch, and make would have run both ECOs again, and the top has no stages before final in this build folder. It wrote the top's views of revision A (three sessions of 1.5 to 2 minutes with 4 threads), the stage and views of revision B, and both folders with their manifests. Nothing else of revision A ran again: every stamp of the partitions matched.

The top's views
---------------

Compared by scripts/view_diff.py, the top's views of the two revisions differ on the scan ports and the forwarded clocks only. scan_out is 2.1 to 14.3 ps later at SS (1.1 to 7.3 ps at FF) on 20 ports, and the hold requirement of scan_in moves by -33.7 to +3.5 ps on 24; every functional arc is within 1 ps, and no setup requirement moves. The forwarded clock outputs are a fault of the views themselves: their falling_edge arcs read 1,056 to 1,094 ps at SS in revision A's view and 2,782.6 ps in revision B's for clk_dram_ch0 to ch2, where the top's layout is the same, and some rising_edge arcs hold a cell_fall of about 1.7e31 ps (clk_dram_ch0 in revision A's TT view, clk_dram_ch0 to ch2 in revision B's FF view). Both come from write_timing_model in flow/lib/views.tcl, which flow/clp_top_b/views.tcl follows; the cause was not looked into.

Revision B's hierarchy
----------------------

make hierarchy-b links build/flow_b (revision B's lane, revision A's remap, revision B's top over revision A's top folder). Of the own checks on it, check-slvt passes (lane 0.23%, remap 0.11%, top 0.23%), check-scan-shift stops at the lane with "no chain list build/flow_b/clp_lane/scan_chains_cts.txt", since the ECOs write none, and check-utilization stops at the top with "no report build/flow_b/clp_top/place.rpt", since this build folder holds only the older top's final stage. check-reset-x and check-flat-timing were not run on it.

make -n signoff, run to read the rule, executed its recipe, because the line that ran the sign-off also held $(MAKE) for the own checks (as the rule before it did): whole runs of revision A's clp_lane (SIGNOFF PASS, 10 minutes) and clp_remap (SIGNOFF PASS, 9 minutes) went into build/signoff, and clp_top's run was stopped by hand in its mutants check after 11 minutes. The rule now runs the sign-off on a line of its own and the own checks on others, and make -n signoff then printed the sign-off runs and ran none.

Not run: the whole sign-off of clp_top_b (its levels check reads build/signoff/clp_lane_zero_base, whose run failed) and make signoff.
