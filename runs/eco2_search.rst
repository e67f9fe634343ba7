ECO 2's patch search in this build
==================================

In this checkout's build (an empty build folder at commit 3cec8e9, runs/remap_owed.rst) make eco found no proven patch for ECO 2: every run ended after six proof rounds with 13, 6, 1, 1, 480 and 5 endpoints differing. This record gives the cause, the change to the search (commits 9c32507 and 35ac847), and the rebuild and whole sign-off run of ECO 2's lane on it. The netlist dumps of the failing runs (eco_start.txt and eco_target.txt) are byte for byte those of the make run below, so the offline trials ran on the stage's own inputs.

Cause
-----

Each proof's counterexamples are forced into one block of 256 patterns for the next search, which starts again from the start's netlist. ABC gives one counterexample for each endpoint that differs (five for the five of the sixth proof, read again from its miter). The search put the newest counterexamples first and cut the list at 256. The fifth round chose a wrong function for one select, which the patterns did not tell from the right one, and its proof failed on 480 endpoints. Those 480 counterexamples pushed the 21 of the four earlier proofs out of the block. The sixth round then failed again on endpoints that earlier proofs had shown: u_compress.out_last (the third and fourth proofs) and u_compress.out_bits[3] (the first).

Change
------

- Commit 9c32507: each proof's counterexamples join the block after those of the earlier proofs, which keep their places. A round whose counterexamples find no room stops the search with its reason, since it would repeat the round before.
- Commit 35ac847: the ECO stage runs the search with PYTHONHASHSEED=0. The search iterates over sets of names, whose order follows Python's salted string hashing. Two runs with salted hashes proved patches that differ in one rewired pin, u_expand.cell2229/B, which goes on _07625_ in one and on ex_stream[3] in the other (two equal nets).

ECO 1's search proves in its second round with 6 counterexamples, so neither change reaches it. make eco ran ECO 1's stage again on the changed scripts. Its routed database was byte for byte the one before, so make ran none of ECO 1's later stages, and its final database, netlist, GDS, SPEF and views are unchanged (sha256 compared). ECO 1's sign-off run of runs/remap_owed.rst therefore stands.

Offline trials
--------------

flow/lib/eco.py with the stage's arguments, on the dumps of the failing probe, one Python process each (scripts in /var/cache, not committed):

.. list-table::
   :header-rows: 1

   * - search
     - endpoints differing after each proof
     - result
   * - newest counterexamples first (as before), 12 rounds allowed, salted hash
     - 13, 6, 1, 1, 403, 12, 1
     - stopped after the seventh proof; the fifth round differs from the make runs' 480 with another hash salt
   * - newest first, at most 32 counterexamples of a proof kept, 10 rounds, salted hash
     - 13, 6, 1, 1, 403, 3, 0
     - 207 gates, 12 new registers, 917 pins rewired, 24 cells removed; not taken
   * - earlier counterexamples first (commit 9c32507), 10 rounds, salted hash
     - 13, 6, 0
     - 205 gates, 12 new registers, 1,000 pins rewired, 21 cells removed
   * - the same with PYTHONHASHSEED=0, two runs
     - 13, 6, 0
     - the same two logs, and the patch of the row above, byte for byte

Why the earlier machine's build proved its patch (213 gates) in three rounds with the old order was not found. Its netlist dumps were not kept, so they could not be compared with this build's.

Weakness, by reasoning: the forced block holds 256 counterexamples. A search whose proofs give more than that in all stops with "the forced block is full". It does not go on with a search that would repeat. No run here came near that bound: before the proof that held, the two failing proofs showed 13 and 6 endpoints.

ECO 2 rebuilt by make
---------------------

make eco at commit 35ac847, with 4 threads as pinned. The search proved the patch of the offline trials, byte for byte (eco_patch.tcl), in 1,386 s:

.. code-block:: text

   eco: 685 endpoints changed, 12 new registers, 0 registers gone
   eco: proof 1, 13 endpoints differ, 0 undecided
   eco: proof 2, 6 endpoints differ, 0 undecided
   eco: proof 3, 0 endpoints differ, 0 undecided
   eco: 205 gates added (AND2 22, AND3 6, AND4 15, AND5 3, AO21 5, AO221 1, AOI21 3, BUF 22, INV 8, NAND2 12, NOR2 3, OA21 61, OA211 1, OAI21 1, OAI22 4, OR2 10, OR3 12, OR4 12, OR5 4), 12 new registers, 1000 pins rewired, 21 gates and registers removed

.. list-table:: ECO 2's stages in this build (eco.rpt, fix.log, final.rpt)
   :header-rows: 1

   * - figure
     - this build (commit 35ac847)
     - earlier machine's build (commit c4a03fd, runs/eco.rst)
   * - gates of the patch, registers, proof rounds
     - 205, 12, 3
     - 213, 12, 3
   * - cells added, removed, moved, resized by the ECO stage; spares used
     - 210, 21, 0, 0; 7
     - 218, 27, 0, 0; 7
   * - nets routed again by the ECO stage, router violations left
     - 565, 0
     - 580, 0
   * - setup at SS before the fix stage
     - -266.0 ps
     - -531.0 ps
   * - fix stage
     - round 1: 8 buffers on 4 overloaded nets split in two, 1 clock buffer beside slow flops, 168 nets routed again; round 2: 71 nets routed again
     - three rounds (runs/eco.rst)
   * - setup at SS after each round of the fix stage
     - -34.9 ps, +3.4 ps
     - -42.3 ps, -10.2 ps, -13.8 ps
   * - hold after the fix stage, FF / SS
     - +10.1 / +26.4 ps
     - +10.1 / +26.4 ps
   * - placed cells (final stage), utilization
     - 39,616, 46.5%
     - 39,631, 46.5%

.. image:: img/clp_lane_zero_base_final.png
   :width: 900

ECO 2's routed lane in this build at commit c1de7a6 (flow/lib/image.tcl on build/flow/clp_lane_zero_base, resized to 900 pixels).

Sign-off
--------

The whole run on commit 35ac847's layout (signoff run -j 7 signoff/clp_lane_zero_base.toml --record) said SIGNOFF FAIL with 27 passed. Frozen fails and goals is open:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 335 s
           fail clock_tree: 5 changes: clock_slew_buffer5123 (added), u_compress.delta_even[161]_reg (was on clkbuf_3_4_0_u_compress.g_slot[5].u_slot_gate.gated_clk.Y, is on clock_slew_buffer5123.Y), ...
   OPEN  goals        2 of 3 items passed, 0 s
           fail cells_added: 236 (at most 150)
   SIGNOFF FAIL clp_lane-zero_base (not signed off): 27 passed; failed: frozen; open: goals

Slack passes at setup +3.4 ps and hold +8.0 ps, and clock slew at TT reads 48.1 ps against 60. Equivalence, the bench, coverage, mutants, LVS, routing and the deck pass. The frozen figures are 236 cells added, 21 removed, 59 resized, 4 moved and 820 nets routed again. runs/signoff.csv was restored after the run, since a failed run's figures are not recorded.

The clock tree change comes from the fix stage (flow/lib/fix.tcl), not from the patch. The ECO stage put u_compress.g_slot[5].slot_zero_base_reg on the leaf of clkbuf_3_4_0 of slot 5's clock gate, which had 38.8 ps of slew at SS on the start's parasitics. After that leaf's wire was routed again, four of its registers read over 60 ps at SS. The fix stage gives such registers a clock buffer of their own (BUFx8, clock_slew_buffer5123), and that breaks the frozen tree. The fix stage judges clock slew at SS, while the sign-off judges it at TT. On the earlier machine's build of ECO 2 the frozen check passed (release 1.0, runs/release.rst). To mend this, the fix stage must not change the clock tree of an ECO layout, and a new register's leaf must stay within the limit after its wire is routed again. The mend follows.

Figures: build/flow/clp_lane_zero_base (eco.log and eco_patch.log of commit 35ac847; its fix.log, final.log and views' logs were written again at commit c1de7a6, below), the whole run of commit 35ac847 in build/signoff/clp_lane_zero_base, since replaced by the run below, and the offline trials' logs under /var/cache/tonguefish/s15.

Frozen clock tree
-----------------

Commit c1de7a6 gives the fix stage a setting for ECO layouts. mk/eco.mk runs the ECO steps' fix stages with FROZEN_TREE=1, and flow/lib/fix.tcl then adds no clock buffer. Register clock pins over 60 ps at SS are still reported, but they no longer call for another round, since no repair in this stage may change the tree. The partitions' own fix stages run as before.

Before the change went in, a probe ran ECO 2's fix and final stages with the buffer left out, outside make, on make's routed database with 4 threads, and then the sign-off's frozen, clocks and slack checks on its layout. Frozen passed on clock_tree, clocks passed with 58.3 ps of clock slew at TT, and slack passed at setup +4.8 ps and hold +8.0 ps.

Every fix stage whose script changed was then run again by make (commit c1de7a6, pinned thread counts):

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - lane's fix stage (revision A, 8 threads)
     - fix.odb byte for byte as before (sha256), so its final stage and views did not run
   * - remap's fix stage (4 threads)
     - fix.odb byte for byte as before; its synthesis ran again for commit d9ce714's comment and gave synth.v byte for byte
   * - ECO 1's fix stage (4 threads)
     - fix.odb byte for byte as before: no clock pin was over the limit, so the setting changes nothing there, and ECO 1's SIGNOFF PASS stands
   * - ECO 2's fix stage (4 threads)
     - round 1: 8 buffers on 4 overloaded nets split in two, no clock buffer, 166 nets routed again, setup -35.8 ps; round 2: 73 nets routed again, setup +4.8 ps at SS, hold +10.1 ps at FF; fix.odb byte for byte the probe's

.. code-block:: text

   fix: 4 register clock pins over 60.0 ps of slew on 1 leaves
   fix: 0 clock buffers beside slow flops
   fix: after, setup 4.8 ps, hold 26.4 ps (slow) 10.1 ps (fast)
   fix: after, 0 slew and capacitance violations; 4 register clock pins over 60.0 ps, left to the frozen tree

ECO 2's whole run on this layout (signoff run -j 7 --record signoff/clp_lane_zero_base.toml, build/signoff/clp_lane_zero_base, commit c1de7a6):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 275 s
   PASS  clocks       16 of 16 items passed, 874 s
   PASS  slack        36 of 36 items passed, 196 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail cells_added: 233 (at most 150)
   SIGNOFF OPEN clp_lane-zero_base (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: ECO 2's sign-off figures
   :header-rows: 1

   * - figure
     - commit 35ac847 (fix stage's clock buffer)
     - commit c1de7a6 (frozen tree)
   * - verdict
     - FAIL (frozen), goals open
     - OPEN (goals)
   * - setup at SS / hold at FF
     - +3.4 / +8.0 ps
     - +4.8 / +8.0 ps
   * - clock slew at TT (limit 60 ps)
     - 48.1 ps
     - 58.3 ps
   * - cells added, removed, resized, moved; nets routed again
     - 236, 21, 59, 4; 820
     - 233, 21, 61, 4; 818
   * - placed cells, power
     - 39,616, 23.885 mW
     - 39,613, 23.885 mW

The run rewrote ECO 2's rows of runs/signoff.csv. Goals stays open on 233 cells added against 150 (signoff/pending, clp_lane-zero_base:goals:cells_added). Weakness: the leaf of slot 5's clock gate keeps 1.7 ps to the clock slew limit at TT, and four of its registers stay over 60 ps at SS, where the sign-off does not judge clock slew. A register placed nearer its leaf's driver by the ECO stage would leave more, but that stage was not changed.
