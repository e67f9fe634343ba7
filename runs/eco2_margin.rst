ECO 2's fix stage: a setup margin of its own
============================================

ECO 2's lane (clp_lane_zero_base) on the stable sort's patch (212 gates, 214 cells added by the ECO stage, runs/new_machine.rst) is repaired by the library's fix stage (flow/lib/fix.tcl, 4 threads, the tree frozen), as ECO 1's lane and the partitions are. That stage repairs on the extracted parasitics of the routed database, estimates the nets that it changes from their global routes, routes only those nets again and reads its result from a new extraction, for up to three rounds. This record gives why ECO 2 takes a setup margin of 20 ps there, where ECO 1 and the partitions keep 3 ps, the second mend for a repair that stops on one net's global route (RSZ-0074), and the stage's result.

At the margin of 3 ps (earlier machine's build, commit 784aa04)
----------------------------------------------------------------

The stage's log and report of that run (fix.log, fix.rpt of clp_lane_zero_base), setup at SS in function mode:

.. list-table::
   :header-rows: 1

   * - round
     - before
     - nets routed again
     - repair's own estimate at its end
     - after extraction
   * - 1
     - -427.2 ps
     - 167
     - (not met)
     - -51.9 ps
   * - 2
     - -51.9 ps
     - 52
     - +3.25 ps
     - -7.6 ps
   * - 3
     - -7.6 ps
     - 64
     - +3.8 ps
     - -6.1 ps

Hold after round 3: +26.4 ps at SS and +10.0 ps at FF; 39,609 cells. Rounds 2 and 3 each met the margin on the estimate and missed it by 10 to 11 ps once routed: the repaired nets came out slower routed than their global routes gave. The worst path after round 3 (report_checks on fix.odb with its extraction) starts at fit_zero_base_reg, a register that the ECO added on the delayed registers' branch of the tree (clock arrival 364 ps), and ends at emit_low[338]_reg, on the gated emit_shift_clk branch (303 ps): 61 ps of the period go to the skew between the two branches, which the frozen tree keeps, and the path runs through two pairs of buffers that the repair added (place1143 and place1142, place1137 and place1136) and a hold buffer (hold4366).

A further round at 20 ps, run by hand from that layout with the same script (the margin alone changed), repaired 32 nets (5 cells resized, 2 buffers inserted, 2 cells cloned) to +20.4 ps on its estimate and read +0.9 ps after extraction. So the margin that the stage needs on ECO 2's layout is about the gap between estimate and extraction seen in rounds 2 and 3 (10 to 20 ps), and a 3 ps margin leaves the miss. The partitions and ECO 1, whose fix stages end well above 3 ps on their extraction (+8.7, +56.3 and +8.6 ps), keep 3 ps, which leaves their layouts and sign-off runs as they are.

Change (commit 0e83d82): flow/clp_lane/fix_eco.tcl gives each ECO's margin (ECO 1 3 ps, ECO 2 20 ps); make passes it to ECO lanes' fix stages (FIX_SETTINGS), and the stage prints the margins it uses.

RSZ-0074 at 20 ps
-----------------

make eco under 0e83d82 (earlier machine): round 1 ended at -38.6 ps after extraction (182 nets routed again). Round 2's repair stopped with RSZ-0074 on net1643 (``found route to 1 pins, expected 7``), the net that stopped both patches' layouts before (runs/new_machine.rst). Its driver is a repair buffer (place1643, BUFx2 at 175.77, 30.78 um) with six OA22 loads beside it and one ECO cell (u_expand.eco_zero_base_24 at 173.34, 38.07 um). The mend of b444151 kept the net from the repair and ran it again; the repair then resized or moved cells on the net, which estimated the net again from its global route, and stopped on net1643 a second time, so the stage failed.

Mend (commit 338f296): a repair stopped by RSZ-0074 keeps the net and every cell on it from the repair (dont_touch), takes the net's name from the log's last RSZ-0074 message only, fails the stage on any other stop, on a net already kept, or at eight kept nets, and frees the nets and cells after the repair.

Result in the second rebuild
----------------------------

make at 338f296 on a new machine (runs/new_machine.rst, "A second rebuild from an empty build folder"): the ECO stage proved the same patch (212 gates, 214 cells added), and the fix stage repeated the earlier machine's round 1 (setup -427.2 to -38.6 ps at SS, 182 nets routed again, hold +26.4 ps at SS and +10.0 ps at FF). Round 2 stopped on net1643 (RSZ-0074), kept the net and its 8 cells, ran the repair again, and stopped on the same net at its first repair (22 endpoints below the margin, 0 below zero on the estimate), so the stage failed and make did not go on to ECO 2's final stage.

A trial in the same build, not committed: a second stop on a kept net ran the repair once more with ``-skip_buffering``, so that its moves were only buffer removal, Vt swap, sizing, pin swap and cloning (RSZ-0100 lists that sequence). It stopped on net1643 again after iteration 0. So the tree of net1643 is not built only by rebuffering: another move, or the estimate of the net's parasitics after a change next to it, builds it from the same global route, and dont_touch on the net and its cells does not keep the repair from it. The trial's change was taken out, and the stage stays as at 338f296.

Buffer removal after a stop (commit 6fbe03d)
---------------------------------------------

A third build from an empty build folder (make -k -j3 handoff at ae3da44 on a new machine, runs/new_machine.rst, "A third rebuild from an empty build folder") gave ECO 2's round 1 again (-427.2 to -38.6 ps at SS, 182 nets routed again) and its stop in round 2 on net1643, with the net and its 8 cells kept. Round 1's database was copied aside while round 2 ran, and round 2 was run again by hand from it (FIX_ROUND=2, the stage's environment, 4 threads, a scratch copy of the script with prints added).

What the database holds for net1643 at round 2's start: a detailed-routed wire and 18 guide boxes on M1 to M3 that join the driver (place1643, now a BUFx4f at 176.11, 30.92 um) to all seven loads, the ECO cell u_expand.eco_zero_base_24 included. The guides are not broken, yet the repair's tree from the global route reaches one load.

Trials from that database:

.. list-table::
   :header-rows: 1

   * - change to round 2 (scratch copy)
     - result
   * - a load pin of net1643 disconnected and connected again after the stop, so that the incremental global router routes the net anew
     - stopped on net1643 again; ended by hand
   * - after the first stop, the repair runs again with -skip_buffer_removal, each stopped net and its cells kept
     - stopped on _06960_ (driver u_expand.beat[3]_reg/QN, route to 1 of 3 pins) and then on net1665 (driver place1665, 1 of 19), kept each, and ended its repair at +21.2 ps on its estimate; 142 nets routed again

So the net that stopped the earlier runs twice was built by buffer removal, which the kept net and cells do not hold off, and the same flaw of the tree from the global route stands on other nets, which the other moves then meet one at a time. Commit 6fbe03d puts the second trial's change into flow/lib/fix.tcl: after the first RSZ-0074 stop the repair runs without buffer removal, with the limit of eight kept nets as before. The partitions' and ECO 1's stages do not stop on RSZ-0074; make eco at 6fbe03d ran the lane's and ECO 1's fix stages again and gave their fix databases unchanged, since their final stages, whose stamps follow those databases' content, did not run again (the remap's stage has not run under 6fbe03d).

The trial's round 2 then met another known weakness of the stage: its detailed route stopped with DRT-1231 (``Pin u_expand.line_stream\[498\]_reg/SE does not have access point``) after its passes had come down to 24 violations; the stage destroyed that net's wire and routed again in the same session, which came down from 636 to 24 violations and kept those 24 through its passes. The stage read setup +9.8 ps and hold +26.4 ps at SS, +10.0 ps at FF, 0 slew and capacitance violations, and wrote its database with the 24 router violations, since it neither counts them nor runs a further round for them. That layout would fail the sign-off's routing check.

.. image:: img/clp_lane_zero_base_fix_trial.png
   :width: 900

ECO 2's lane after the trial's round 2 (scratch fix.odb, with the 24 router violations; flow/lib/image.tcl, resized).

make eco at 6fbe03d, started in the same build after the commit, began ECO 2's fix stage at 19:47 (session clock). Its round 1 read -38.6 ps again, and its round 2 repeated the trial's repair: it stopped on net1643, _06960_ and net1665 in turn, kept each, and routed the same 142 nets again. Its detailed route was running when this record was landed, so the stage's end is not in this record.

Open: ECO 2's fix stage under 6fbe03d has been run through round 2 only by hand, where it ended with 24 router violations after DRT-1231; make's own run of it, the final stage, views and whole sign-off run on this patch, and revision B's top over it, have not been made. The stage's retry after DRT-1231 in the same session, and its writing a database with router violations, are the next things to mend.

Round 2 routed in a session of its own (cafd367)
------------------------------------------------

Commit cafd367 changes the library's fix stage (flow/lib/fix.tcl): the first detailed route's log is read, and after a DRT-1231 stop (the named nets lose their wires) or a route that leaves a violation, the layout is written and routed by flow/lib/fix_route.tcl in a new openroad session; a violation left after two such sessions, or a log without a violation count, stops the stage.

make -k -j3 handoff-clp_top eco, in a fourth build from an empty build folder (runs/new_machine.rst, "A fourth rebuild from an empty build folder"), ran ECO 2's fix stage under it at 4 threads. Its stage log:

.. code-block:: text

   fix: round 1 on build/flow/clp_lane_zero_base/route.odb
   fix: before, setup -427.2 ps, hold 26.4 ps (slow) 9.7 ps (fast)
   fix: 182 nets routed again
   fix: after, setup -38.6 ps, hold 26.4 ps (slow) 10.0 ps (fast)
   fix: round 2 on build/flow/clp_lane_zero_base/fix.odb
   fix: repair_timing stopped on net net1643 (RSZ-0074): the net and its 8 cells are kept from the repair, which runs again without buffer removal
   fix: repair_timing stopped on net _06960_ (RSZ-0074): the net and its 4 cells are kept from the repair, which runs again without buffer removal
   fix: repair_timing stopped on net net1665 (RSZ-0074): the net and its 20 cells are kept from the repair, which runs again without buffer removal
   fix: 142 nets routed again
   fix: detailed routing stopped (DRT-1231): 1 nets lose their wires, and the layout is routed in a session of its own
   fix: detailed routing in a session of its own (build/flow/clp_lane_zero_base/fix_2_route_1.log): 0 violations
   fix: after, setup 9.8 ps, hold 26.4 ps (slow) 10.0 ps (fast)
   fix: after, 0 slew and capacitance violations; 3 register clock pins over 60.0 ps, left to the frozen tree

The same-session route of round 2 came down to 560 and then 24 violations and stopped on the same pin as the trial (``u_expand.line_stream\[498\]_reg/SE``). The new session's router found access to every pin and went from 612 violations after its first pass to 34, 27 and 0 (fix_2_route_1.log). No third round followed, since nothing was left below zero or over a limit. ECO 2's final stage and its three views then ran in the same make.


.. image:: img/clp_lane_zero_base_fix2_apart.png
   :width: 900

ECO 2's lane after its final stage on this fix stage's database (flow/lib/image.tcl, resized).

Whole sign-off run of this layout: ``signoff run -j 6 signoff/clp_lane_zero_base.toml --out build/signoff/clp_lane_zero_base --record``, started after the views (00:25 to 01:03, session clock, beside the top's fix stage):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  routing       6 of 6 items passed
   PASS  drc           3 of 3 items passed
   PASS  lvs           7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants       2 of 2 items passed
   OPEN  goals         2 of 3 items passed
           fail cells_added: 243 (at most 150)
   SIGNOFF OPEN clp_lane-zero_base (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

runs/signoff.csv now holds this run's figures for ECO 2's lane (setup +9.8 ps, hold +8.0 ps, cell area 5,857.3 um2). The cell goal stays a listed miss (signoff/pending, clp_lane-zero_base:goals:cells_added): 243 cells added, 214 of them by the ECO stage and the rest by the fix stage's repair.

