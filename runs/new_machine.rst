Rebuild on a new machine
========================

This checkout's build folder started empty on a new machine of the same kind (15 cores, 47 GiB, AMD EPYC with AVX2 and without AVX-512), so make rebuilt every level from the committed files. This record gives what repeated, what did not and why, the two changes that followed (a stable sort in the ECO patch search, and fix and closing stages of the top that go on from their last ended round), and how far the top got.

Partitions
----------

``taskset -c 0-14 make -j3 handoff`` at commit aae3dd9, with the pinned thread counts. The top's fix and closing stage scripts of commit 53fda2c were in the tree before make stamped those stages. Stage ends (log times): the lane's synthesis at 23:04, placement 23:09, routing 23:33, fix stage 23:43; the remap's routing 23:18, fix stage 23:26. The stage figures are those recorded before:

.. code-block:: text

   clp_lane  fix: after, setup 8.7 ps, hold 18.1 ps (slow) 1.4 ps (fast)      cells 39258
   clp_remap fix: after, setup 56.3 ps, hold 13.3 ps (slow) 4.9 ps (fast)     cells 20241

Whole sign-off runs, each ``signoff run -j 4 --record signoff/NAME.toml --out build/signoff/NAME`` on cores 11 to 14 beside make:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup / hold (ps)
     - figures
   * - clp_remap
     - SIGNOFF PASS, 28 passed
     - +56.3 / +4.9
     - 16,479 synthesized cells, 48.88 mW; runs/signoff.csv unchanged by --record
   * - clp_lane
     - SIGNOFF PASS, 28 passed
     - +8.7 / +1.4
     - 35,567 synthesized cells, 23.723 mW; runs/signoff.csv unchanged by --record

ECO 1's stage (clp_lane_seal_residue) proved its patch after two proofs (6, then 0 endpoints differing), added 72 cells with 11 spares, and its fix stage ended at setup +8.6 ps at SS, as in its record (runs/eco.rst).

The ECO patch search's sort
---------------------------

ECO 2's stage (make at aae3dd9) proved a patch that no earlier build had found: 201 gates after six proofs (13, 5, 104, 6, 1 and 0 endpoints differing), against 205 gates in three proofs on the earlier machine and 213 on the one before. Its fix stage then failed (next section).

Cause: flow/lib/eco.py ranked candidate rows with ``np.argsort(-counts)``, NumPy's default sort, which leaves equal counts in an order that depends on the sort kernel that NumPy dispatches for the CPU (the baseline, AVX2 or AVX-512). Equal counts are common there, so machines with different vector units made different choices from the same inputs. Offline runs of the search on the stage's own netlist dumps (eco_start.txt and eco_target.txt of the failing stage), each with PYTHONHASHSEED=0 as the stage sets it:

.. list-table::
   :header-rows: 1

   * - search
     - NumPy kernel
     - proofs (endpoints differing)
     - result
   * - default sort (commit aae3dd9), make's run
     - AVX2 (this machine's)
     - 13, 5, 104, 6, 1, 0
     - 201 gates
   * - default sort
     - baseline (NPY_DISABLE_CPU_FEATURES=X86_V3)
     - 7, 5, 401, 10
     - stopped: the forced block is full after proof 4
   * - stable sort (commit 5fa4c02)
     - AVX2
     - 13, 5, 32, 0
     - 212 gates, 12 new registers, 915 pins rewired, 25 removed
   * - stable sort
     - baseline
     - 13, 5, 32, 0
     - the same patch file, byte for byte

Mend (commit 5fa4c02): ``np.argsort(-counts, kind="stable")``; the search's other sorts were already stable. ECO 1's stage ran again by make on it and gave its route.odb byte for byte (the fix and final stages did not rerun), so ECO 1's patch never met such a tie. This machine has no AVX-512, so that kernel was not tried.

ECO 2's fix stage on the default sort's patch
---------------------------------------------

On the 201-gate patch (205 cells added, 8 spares) ECO 2's fix stage (flow/lib/fix.tcl, 4 threads, FROZEN_TREE=1) took setup from -559.5 to -72.2 ps at SS in round 1. That round's detailed route stopped with DRT-1231 (``Pin u_compress.emit_low\[276\]_reg/SE does not have access point``) at 30% of its first pass with 327 violations. The stage destroyed that net's wire and called detailed_route again in the same session; that route kept the 327 violations (162 shorts, 132 end-of-line keep-outs, spread over the block) through all 64 passes. Round 2 then stopped in repair_timing with RSZ-0074 (``Failed to build tree from global routes for pin 'place1643/Y' and net 'net1643' ... found route to 1 pins, expected 7``), and make stopped. That layout is gone with the patch; the weakness stays: after DRT-1231 the library fix stage's retry in the same session can carry the broken pass's violations on. It is listed in the README. The top's fix rounds route again from placement in a session of their own and do not share it.

ECO 2 on the stable sort's patch
--------------------------------

``taskset -c 8-14 make -j2 eco`` at commit 5fa4c02: ECO 2's stage proved the offline trial's patch (212 gates after four proofs), added 214 cells with 10 spares and 25 cells removed, and routed with 0 violations. Its fix stage's round 1 took setup from -427.2 to -52.0 ps at SS, and round 2 stopped in repair_timing with RSZ-0074 on net1643 again (``found route to 1 pins, expected 7``), without any DRT-1231 this time; the same net stopped both patches' layouts, so the cause lies in that net's global route on ECO 2's start, which was not found.

Mend (commit b444151, flow/lib/fix.tcl): a repair_timing that stops with RSZ-0074 reads the net's name from the stage's log, keeps that net from the repair (dont_touch, at most eight nets) and runs the repair again; any other stop still fails the stage. ``taskset -c 7-14 make -j2 eco`` then ran the lane's and ECO 1's fix stages again under the changed script; their final stages did not rerun, since their fix.odb came out the same (the stamps are content hashes), so their sign-off runs above stand. ECO 2's fix stage:

.. code-block:: text

   fix: round 2 on build/flow/clp_lane_zero_base/fix.odb
   fix: repair_timing stopped on net net1643 (RSZ-0074): the net is kept from the repair, which runs again
   fix: 75 nets routed again
   fix: after, setup -4.2 ps, hold 26.4 ps (slow) 10.0 ps (fast)

Round 3 of that run swapped the pins of one cell and routed 0 nets again, which would have left the swapped nets' wires on the old pins (the weakness listed before). Commit 784aa04 (after cda04cf, which also caught loads moved onto new buffers and so would have changed the partitions' routes) routes again the nets of a cell whose pins swapped their nets. That run was stopped before its final stage. make ran the lane's and ECO 1's fix stages again under 784aa04, and again their final stages did not rerun; ECO 2's fix stage under it routed 167 nets again in round 1 (159 before) and was running when this record was landed, so its figures, final stage, views and whole run are not in this record. The remap's fix stage also reads this script; it has not run again under it.

The top's fix and closing stages go on from their last round
------------------------------------------------------------

The top's fix stage runs seven rounds and its closing stage five rounds and four threshold-voltage steps, each round an openroad session of its own on its input database. A session that ended inside either stage made make run the whole stage again (on the earlier machines 60 to 100 minutes a round). Since commit 53fda2c each round that ends writes a note (``fix_ROUND.resume``, ``close_ROUND.resume``) with the stage's stamp (the hash that make writes from the content of the stage's inputs), the thread count, and the sha256 of the round's input and output databases and of the files that it hands to later rounds (close_setup_critical.txt, close_vt_swaps.txt), with copies of those files. A later run of the stage with the same stamp and thread count takes each round whose note still matches in every field and runs the first round without one, and every round after it. A fix round that ended its repair part but not its reroute keeps a note for its placement, and only the reroute runs again.

tests/flow_resume/trial.sh runs both stages' round loops with openroad stood in by a script that copies each round's input to its output with its name appended. It passes 19 cases: a whole run; a run cut off in round fast_shift and in step vt_fast_shift goes on from that round and ends with the whole run's database and handed files; a new stamp, another thread count, a changed database, a changed copy of a handed file or a missing stamp each run the stage from the first round that no longer matches; a fix round cut off in its reroute runs the reroute alone. On the scripts of aae3dd9 it fails 5 of them (every resume case), which shows it tells the two apart. The trial does not run openroad itself; that every round repeats its database byte for byte at a fixed thread count rests on the partitions' and ECOs' fix stages, which did so on earlier machines (runs/eco2_search.rst).

The top
-------

The top over the mended remap, by the same make run: synthesis 23:04, floorplan 23:51, placement 23:55, the tree stage to about 00:27, routing to 01:00 with 0 violations and setup -118.4 ps at SS (the figure of the earlier machine's build at 3cec8e9), 51,194 cells. The fix stage's rounds, each routed again from its placement with 0 violations, about 32 minutes a round at 8 threads; the figures at each round's start are those of the earlier machine's rounds (runs/remap_owed.rst):

.. list-table::
   :header-rows: 1

   * - round
     - at its start (fix_ROUND.log)
     - slew and capacitance misses
     - routed again, 0 violations, at
   * - balance
     - setup -105.3 ps, hold -23.0 ps at SS
     - 139
     - 01:33
   * - fast
     - hold -28.5 ps at FF
     - 105
     - 02:08
   * - fast_shift
     - hold -24.4 ps at FF in shift mode
     - 55
     - 02:43
   * - slow
     - setup -23.8 ps at SS
     - 121
     - 03:28
   * - slow_end
     - setup -42.8 ps at SS
     - 61
     - 04:14

.. image:: img/clp_top_new_machine_fix_slow_end.png
   :width: 900

The top after round slow_end (fix_slow_end.odb), with the four lanes and the remap as blocks and the top's logic in the bands north and south of them (make flow/lib/image.tcl, resized).

Each ended round left its note (fix_ROUND.resume, and fix_ROUND_placed.resume for its placement). The rounds fast_end and fast_shift_end, the closing stage, the final and view stages, the top's whole sign-off run, revision B's top and the own checks had not run when this record was landed, since the session that ran them ended. The round fast_end was running when this record was landed. make handoff goes on from the last ended round if the build folder survives; otherwise the top is rebuilt whole (about 2 h from an empty build folder to the top's routing and 4 h for its fix stage on this machine).

A second rebuild from an empty build folder
-------------------------------------------

A later session found its build folder gone again (a new machine of the same kind), so ``taskset -c 0-14 make -k -j3 handoff`` at commit 338f296 rebuilt every level from the committed files. Stage ends (log and file times of that session): the remap's fix stage at 01:59, the lane's at 02:11, the top's floorplan at 02:23, placement 02:29, the tree stage 03:20, routing 04:36, and the fix stage's round balance at 05:50 (72 minutes, beside the ECO stages and sign-off runs). Every figure below equals the first rebuild's:

.. code-block:: text

   clp_remap fix: after, setup 56.3 ps, hold 13.3 ps (slow) 4.9 ps (fast)     cells 20241
   clp_lane  fix: after, setup 8.7 ps, hold 18.1 ps (slow) 1.4 ps (fast)      cells 39258
   clp_lane_seal_residue fix: after, setup 8.6 ps, hold 26.4 ps (slow) 10.1 ps (fast)
   clp_top   route: 0 violations, wns_ps -118.4, tns_ps -785.8, cells 51194, utilization_pct 65.3
   clp_top   fix_balance: before, slow func setup -105.3 ps, hold -23.0 ps; 139 slew and capacitance violations; routed again, 0 violations
   clp_top   fix_fast: before, fast func setup 225.3 ps, hold -28.5 ps; 105 slew and capacitance violations

.. image:: img/clp_top_rebuild2_fix_balance.png
   :width: 900

The top after round balance of this rebuild (fix_balance.odb): the four lanes and the remap as blocks, the top's logic in the bands north and south of them (flow/lib/image.tcl, resized).

Whole sign-off runs, each ``signoff run -j 4 --record signoff/NAME.toml --out build/signoff/NAME`` on cores 11 to 14 beside make, one after another:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup / hold (ps)
   * - clp_remap
     - SIGNOFF PASS, 28 passed
     - +56.3 / +4.9
   * - clp_lane
     - SIGNOFF PASS, 28 passed
     - +8.7 / +1.4
   * - clp_lane_seal_residue (ECO 1)
     - SIGNOFF PASS, 29 passed
     - +8.6 / +8.0

runs/signoff.csv did not change under --record. ECO 2's ECO stage proved the stable sort's patch again (proofs with 13, 5, 32 and 0 endpoints differing; 212 gates, 214 cells added, 10 spares used, 25 removed). Its fix stage at the 20 ps margin of commit 0e83d82 and the RSZ-0074 mend of 338f296 took setup from -427.2 to -38.6 ps at SS in round 1 (182 nets routed again), as on the earlier machine, and round 2 stopped on net1643 again with the net and its 8 cells kept; a trial of a further mend and the stage's end are in runs/eco2_margin.rst.

A third rebuild from an empty build folder
------------------------------------------

A later session found its build folder gone again (a new machine of the same kind) and ran ``taskset -c 0-14 make -k -j3 handoff`` at commit ae3da44 from 14:56, with no sign-off run beside it. Stage ends (file times of that session): the remap's fix stage 15:36 and final stage 15:38, the lane's final stage 16:02, the top's floorplan 16:09, placement 16:13, the tree stage 16:56, routing 17:57, ECO 1's ECO stage 16:22 and final stage 16:48, ECO 2's ECO stage 17:44, and the top's round balance 19:06 (69 minutes, mostly its routing again from placement). Every figure equals both earlier rebuilds':

.. code-block:: text

   clp_remap fix: after, setup 56.3 ps, hold 13.3 ps (slow) 4.9 ps (fast)
   clp_lane  fix: after, setup 8.7 ps, hold 18.1 ps (slow) 1.4 ps (fast)
   clp_lane_seal_residue fix: after, setup 8.6 ps, hold 26.4 ps (slow) 10.1 ps (fast)
   clp_lane_zero_base eco: 214 cells added, 10 spares used, 25 removed, 0 moved, 0 resized
   clp_lane_zero_base fix round 1: before, setup -427.2 ps; after, setup -38.6 ps, hold 26.4 ps (slow) 10.0 ps (fast)
   clp_top   route: 0 violations after detailed routing, wns_ps -118.4, cells 51194, utilization_pct 65.3
   clp_top   fix_balance: before, slow func setup -105.3 ps, hold -23.0 ps; 139 slew and capacitance violations
   clp_top   fix_fast: before, fast func setup 225.3 ps, hold -28.5 ps; 105 slew and capacitance violations;
             2519 nets touched, more than 400: the layout is routed again from its placement

ECO 2's fix stage stopped in round 2 on net1643 as before. Its round 1 database, copied aside while round 2 ran, served the trials of runs/eco2_margin.rst ("Buffer removal after a stop"), whose change is commit 6fbe03d. make eco at 6fbe03d then ran the lane's and ECO 1's fix stages again for the changed script; the lane's final database kept its time (16:02), so its fix database came out unchanged. The top's round fast was routing again from its placement when this record was landed, and the top's later rounds, closing, final and view stages and whole sign-off run did not run in this session. No whole sign-off run was made in this build.

A fourth rebuild from an empty build folder
-------------------------------------------

The next session found the build folder empty once more. It ran ``taskset -c 0-14 make -k -j3 handoff-clp_top eco`` from 19:39 (session clock) on the working tree that became commits e4ee468 (revision B's patches made again) and cafd367 (the fix stage's routing in a session of its own); stamps follow content, so this is make at cafd367. A first start at 19:31 was stopped after 8 minutes, before any stage that reads the changed files had run, so that every stage's stamp would include flow/lib/fix_route.tcl. The system benches and the CI trial of runs/revision_b_bench.rst ran beside it, and the sign-off run of ECO 2's lane after its views. Stage ends (file times): the remap's fix stage 20:24, final 20:26 and views 20:30; the lane's fix stage 20:49, final 20:52 and views 20:56; ECO 1's ECO stage 21:20, fix 21:45, final 21:48 and views 21:55; ECO 2's ECO stage 22:51, fix 00:15, final 00:18 and views 00:23; the top's floorplan 21:00, placement 21:06, tree 21:57, routing 23:05 and round balance 00:23.

.. code-block:: text

   clp_remap fix: after, setup 56.3 ps, hold 13.3 ps (slow) 4.9 ps (fast)
   clp_lane  fix: after, setup 8.7 ps, hold 18.1 ps (slow) 1.4 ps (fast)
   clp_lane_seal_residue eco: 72 cells added, 11 spares used, 4 removed, 0 moved, 0 resized
   clp_lane_seal_residue fix: after, setup 8.6 ps, hold 26.4 ps (slow) 10.1 ps (fast)
   clp_lane_zero_base eco: 214 cells added, 10 spares used, 25 removed, 0 moved, 0 resized
   clp_lane_zero_base fix round 1: before, setup -427.2 ps; after, setup -38.6 ps, hold 26.4 ps (slow) 10.0 ps (fast)
   clp_lane_zero_base fix round 2: DRT-1231, routed in a session of its own to 0 violations;
                                   after, setup 9.8 ps, hold 26.4 ps (slow) 10.0 ps (fast)
   clp_top   route: 0 violations after detailed routing, wns_ps -118.4, cells 51194
   clp_top   fix_balance: before, slow func setup -105.3 ps, hold -23.0 ps; 139 slew and capacitance violations;
             the clock's groups were balanced: the layout is routed again from its placement

Every figure of the partitions, ECO 1, ECO 2's round 1 and the top through round balance equals the earlier rebuilds'. In the lane's, the remap's and ECO 1's fix stages the first detailed route left no violation, so the new code path was not taken there. ECO 2's round 2 is in runs/eco2_margin.rst ("Round 2 routed in a session of its own"). The top's round fast was running when this record was landed; its later rounds, closing, final and view stages and whole sign-off run, revision B's top, the own checks and the hand-off views did not run in this session.
