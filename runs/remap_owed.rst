Owed fetch answers across core resets
=====================================

The remap's DRAM side must discard every fetch response owed from before a core reset. clp_remap_store counted owed and discarded responses in 2 bits and loaded a new fetch while older responses were still being discarded. With a backing store that answers 1,500 clk_dram cycles after a fetch, four core resets that each found a fetch unanswered wrapped the discard count to 0. The next stale response was taken for a new fetch, and a host read returned another line's data with status OK. This is a change of the remap's RTL after the RTL freeze and the partitions' netlist freeze, made for this failing case.

Cause and mend
--------------

The discard count grew by one for each core reset that found a fetch owed, and nothing bounded the number of resets or the backing store's answer time. Since commit c8b326e the store offers no fetch while its discard count is not zero. A response that the store takes is then always that of the fetch in flight, and however many core resets follow, the discard count never exceeds two and the owed count one: a fetch held at a reset is counted as owed only when it is taken, and the next fetch can be loaded at that edge. A wider count alone would only have moved the limit.

The other counts of owed replies were read for the same wrap. The lane's page-read port counts owed beats in $clog2(3 * TAGS + 1) bits and sends no request while it discards. The lane's free-page request and the top's mapping credits are answered within the core domain and are reset with it.

Bench
-----

The case runs at the end of the reset_alone run (+test=reset_alone +seed=6), from a joint reset, and +test=reset_owed runs it alone. A thirteenth run of its own failed the sign-off's design check, which allows twelve (the remap's first sign-off run on c8b326e, design 13 of 14 items). 100 raw lines are written and flushed. Then rst_core_n is pulsed alone for 12 cycles as soon as each missing read's fetch has been taken on ``rm_req_``, with the backing store answering after 1,500 clk_dram cycles, to 4 and then 8 owed answers, and 8 missing reads follow with a 1-cycle store. Every read is checked against the reference model.

.. code-block:: text

   RTL before c8b326e (tb/run_bench.sh reset_alone):
   FIGURE owed_answers_4 4
   BENCH FAIL at cycle 28566: read 0e000004: word 0 is 8a3e6cc465eb4cb0, expected 9e5ea52164ace0ed
   BENCH FAIL at cycle 29458: read 0e000008: word 0 is 9e5ea52164ace0ed, expected 8430c8f92d218648
   test=reset_alone,seed=6       4.8 s  BENCH FAIL: 9 failures in run reset_alone

   RTL of c8b326e:
   FIGURE owed_answers_4 1
   FIGURE owed_answers_8 1
   test=reset_alone,seed=6       8.6 s  BENCH PASS

On the old RTL the run stops after the 4-owed phase, since the store's stale answers are never taken. A copy of the run without that phase reached 8 owed answers and failed all 8 reads in the same way. With the mend all twelve runs pass. Both revision B trees passed the case run alone (+test=reset_owed, in each tree's bench with the mended store); the reset_alone run of those trees runs in the ECO sign-off runs.

Layout and sign-off
-------------------

The build folder of this machine started empty, so make built every level from the committed flow in one build (commit c8b326e's RTL and flow, thread counts as pinned). The lane is revision A: its stages gave the figures of the frozen lane again (39,258 placed cells, setup +8.7 ps at SS, hold +1.4 ps at FF in the final stage's report). The remap is a new run of its whole flow on the mended RTL, since no routed database of the old remap was at hand for an ECO, and the sign-off's equivalence group proves its netlist against the changed RTL.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup / hold (ps)
     - port skew (ps)
     - clock slew (ps)
     - drop (%)
     - power (mW)
     - cells, synthesized / placed
   * - remap before the mend, revision A (runs/revision_a.rst)
     - PASS
     - +14.5 / +9.1
     - 88.9
     - 43.3
     - 0.91
     - 48.86
     - 16,669 / 20,017
   * - remap of c8b326e, bench in 13 runs (build/signoff/clp_remap, first run)
     - FAIL (design: 13 runs, at most 12)
     - +56.3 / +4.9
     -
     -
     -
     -
     -
   * - lane, revision A rebuilt (signoff run -j 3 signoff/clp_lane.toml --record, 3cec8e9's bench)
     - PASS (28 passed)
     - +8.7 / +1.4
     - 60.2
     - 48.1
     - 0.52
     - 23.72
     - 35,567 / 39,258
   * - remap of 3cec8e9's bench (signoff run -j 3 signoff/clp_remap.toml --record)
     - PASS (28 passed)
     - +56.3 / +4.9
     - 97.1
     - 48.0
     - 0.76
     - 48.88
     - 16,479 / 20,241
   * - remap again, RTL of d9ce714 (comment above offer_fetch), same layout (signoff run -j 7 --record at c1de7a6)
     - PASS (28 passed)
     - +56.3 / +4.9
     - 97.1
     - 48.0
     - 0.76
     - 48.88
     - 16,479 / 20,241

.. image:: img/clp_remap_final.png
   :width: 900

The remap's routed layout at 3cec8e9 (make runs/img/clp_remap_final.png).

The lane's figures equal those of its revision A run, so the rebuild on this machine repeated the frozen lane. The remap's coverage is 99.6% of lines and 98.3% of branches, and its mutants 93.3% and 100% (control). In both runs equivalence, the deck (0 violations), LVS and routing pass. Both runs rewrote their rows of runs/signoff.csv, which until now held the lane's figures from before the netlist freeze (setup +15.5 ps, hold +3.5 ps) and the remap's from the run before its mend.

Not yet run on the new remap: the top's stages after its fix stage (routing ended with 0 violations and setup -118.4 ps at SS before the fix stage; the fix stage has ended, and make handoff was running the closing stage when this record was written), the top's sign-off run, revision B's top and the own checks of both hierarchies. The fix stage's session stopped after its balance round (fix_balance.odb) when the session that ran it ended. Its later rounds were run from that database with the stage's own commands, thread count (8) and file names, as in flow/clp_top/fix.tcl's loop, so that the stage's fix.odb is the one that make would write and make goes on from the closing stage. At the slow rounds' start, setup read -23.8 ps (slow) and -42.8 ps (slow_end) at SS, and hold read -28.5 ps and -24.4 ps at FF at the start of the two fast rounds. The session that ran them ended during the reroute of round slow_end, whose repair part had ended and written its placement, so the next session routed that placement with the same command and ran the rounds fast_end and fast_shift_end. At their start hold read -2.6 ps and -6.7 ps at FF. Every round touched more than 400 nets, or stopped in detailed routing (DRT-1231), and routed the whole layout again (60 to 100 minutes a round beside the ECO runs).

ECO 2
-----

Revision B's lanes were rebuilt in the same build. ECO 1's stage found the patch of its record again (the seal net _11419_ from 59 gates, proved in the second round) and its fix stage ended at setup +8.6 ps. Its whole run (signoff run -j 3 signoff/clp_lane_seal_residue.toml --record) says SIGNOFF PASS with 29 passed, every figure as in its record: setup +8.6 ps, hold +8.0 ps, 147 cells added, 39,401 placed, frozen and the bench with the new case pass. ECO 2's stage found no proven patch in two runs of make eco on the same inputs:

.. code-block:: text

   eco: 685 endpoints changed, 12 new registers, 0 registers gone
   eco: proof 1, 13 endpoints differ, 0 undecided
   eco: proof 2, 6 endpoints differ, 0 undecided
   eco: proof 3, 1 endpoints differ, 0 undecided
   eco: proof 4, 1 endpoints differ, 0 undecided
   eco: proof 5, 480 endpoints differ, 0 undecided
   eco: proof 6, 5 endpoints differ, 0 undecided
   eco: no proven patch after 6 rounds

The five endpoints left are u_compress.emit_low[175], [177] and [179], out_bits[3] and out_last. The earlier machine's build proved a patch of 213 gates in three rounds (runs/eco.rst). The two runs here agree in every proof round but differ in the pattern counts of some steps after the second proof, so the search does not repeat exactly from the same inputs. Two further runs of the stage by hand, with PYTHONHASHSEED set to 0 and to 1 (probes in /var/cache, not committed), ended in the same six proof rounds, so Python's string hashing does not decide the outcome. The cause was not found in this session. The cause, in the search's forced block, and its mend are in runs/eco2_search.rst.
