ECOs of revision B
==================

Revision B of the lane is revision A with ECO 1 (seal on residue) and then ECO 2 (zero base). Neither ECO is built from its RTL: each one patches the routed database of the revision before it, so that revision A's placement, clock tree and wiring stay as they were wherever the change does not reach. The lane of revision A is the make build of commit 18c19f8 (SIGNOFF PASS, 39,258 placed cells, hold +1.4 ps in its fix stage and +3.5 ps at sign-off). The RTL patches are those of eco-rtl (commits 806d1cf and afc38ba). The figures below come from `make eco` on commit 3770023 (build/flow/clp_lane_seal_residue and clp_lane_zero_base: eco.log, eco_patch.log, eco.rpt, fix.log, final.log) and from the whole sign-off runs in build/signoff/clp_lane_seal_residue and clp_lane_zero_base, unless a row names another run.

The ECO stage
-------------

The stage (flow/clp_lane/eco.tcl, ECO=STEP) reads the database that the step starts from and the netlist that the step's lane RTL synthesizes to with flow/lib/synth.tcl. flow/lib/eco.py simulates both netlists on about 12,000 random and biased patterns, with every register, port and macro output as a variable of its own name, and compares each register and clock gate input, macro input and output port. For the endpoints that differ it looks for a net of the database, or one input pin, whose new function mends them. A candidate is a function of the new netlist, and one that the database already computes costs no gate. The net takes the candidate alone, ANDed or ORed with its old function, or one of three gated forms, each a single gate at the site:

.. list-table::
   :header-rows: 1

   * - form
     - gate
     - use
   * - old & (s | t)
     - OA21
     - a term s of the new netlist under a select t, where the site must only fall
   * - old | (s & t)
     - AO21
     - the same where the site must only rise
   * - t ? s : old
     - AO22, with t and its complement
     - a term that replaces the old one under t, such as a word's own byte in place of its delta

The select t is a function of the new netlist, or the complement of one through an inverter. The search tries the narrowest selects that cover the patterns to mend, and the narrowest that the database already has, so that a select built for one bit serves the bits after it. Gates of the patch stay matches of their function, however rare it is on the patterns. What no step mends is built endpoint by endpoint. The patch is then proved: ABC sweeps and solves a miter of the whole patched netlist against the new one, endpoint by endpoint, and every counterexample joins the patterns for another search. A patch is written only once the proof holds for every endpoint.

A gate of the patch takes a spare of its kind (spare_REGION_N) that lies within 20 um of where the gate belongs, and is otherwise placed there new. New registers get the scan twin of their flop, the clock leaf of the nearest register with the same clock root (a leaf over 50 ps of slew at SS on the start's final parasitics is passed over) and that register's place in its scan chain. The stage writes the layout's chain list (scan_chains_cts.txt) from the start's, with each new register after the flop it follows, so that the scan shift check can judge the layout. Every cell of the start stays LOCKED through detailed placement, so that only the new cells are legalized. The nets whose pins changed lose their wires and are routed again by an incremental global route and a detailed route. The fix stage (flow/lib/fix.tcl), the final stage with fill, netlist, SPEF and GDS, and the views follow in the step's folder.

Revision A's database is hashed into ECO 1's stamp but is not made again by the ECO rules. Its stages' stamps follow flow files that have changed since it was built, and on main's flow a make of an ECO target started the lane's floorplan stage again. That run was stopped before it wrote a database, and the stage's stamp and log were restored from the build it had started from.

Bench runs
----------

The sign-off allows twelve runs of the bench, and the ECO trees had 13 and 14, one more for each ECO's cases. The cases now run as phases of the corners run: ECO 1's tree runs +test=corners,seal_residue +seed=9 and ECO 2's +test=corners,seal_residue,zero_base +seed=9 (eco/*/bench.patch). Each phase starts from a reset with the next seed and the model's self-check, as a run of its own did, so the seal_residue phase runs with seed 10 and the zero_base phase with seed 11, and their lines are those of the former runs. The workload run is as it was (a residue of 16 bytes, and mix-b in ECO 2's tree), and no case was dropped.

.. list-table:: bench runs with the phases (Verilator at -O0 on copies of the trees' sources)
   :header-rows: 1

   * - RTL, bench
     - run
     - result
   * - ECO 1, ECO 1
     - corners,seal_residue (seed 9)
     - BENCH PASS
   * - ECO 2, ECO 2
     - corners,seal_residue,zero_base (seed 9)
     - BENCH PASS
   * - revision A, ECO 1
     - corners,seal_residue (seed 9)
     - BENCH FAIL, first failure in the seal_residue phase at cycle 40,648 (lane 1, case 0: no page written after the line at a residue of 40 bytes); the corners phase, and corners alone, pass
   * - revision A, ECO 2
     - zero_base alone (seed 11)
     - BENCH FAIL (stopped after 41 failures)

A phase carries the page order of the runs before it, since a reset does not restart it, so the list of pushed pages that the seal_residue phase checks mappings against is cut or padded to that order at each phase. The first trial without this failed the phase's 20 mapping checks on ECO 1's RTL.

ECO 1: seal on residue
----------------------

The packer gets a residue register (u_pack.seal_residue_q[5:0]) and a second carry out of the fill pointer, ORed into the seal. Of the lane's endpoints, 172 changed their function: the fill pointer, the line and operation registers behind the seal, and the free-page, flush and update registers that follow a new page. One step mended all of them: the database's seal net (_11419_) took the new netlist's seal, built from 59 of its gates where the database had no net of the same function. The first proof found 6 endpoints that still differed (the residue register's data inputs), and the second search, with those counterexamples among its patterns, was proved for every endpoint. The search of commit 79df88f finds the same patch as the one before it, and the ECO stage and the fix stage wrote databases identical to those of commit 9f53caa, so the final stage and the views did not run again.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1
   * - endpoints that changed
     - 172
   * - gates of the patch, registers
     - 77 (6 of them the port buffers of cfg_seal_residue), 6
   * - spares used
     - 11 of the seal region's 16 (spare_seal_0 to 3, 6, 7, 9, 11 to 14)
   * - cells added, removed, resized, moved by the ECO stage
     - 72, 4, 0, 0
   * - nets routed again by the ECO stage, router violations left
     - 145, 0
   * - hold buffers of the fix stage, nets it routed again
     - 71 and 1 buffer (146 endpoints under its 10 ps margin), 144
   * - setup at SS, hold at SS and FF after the fix stage
     - +8.6 ps, +26.4 ps, +10.0 ps
   * - seal loop setup slack at SS (scripts/seal_loop.tcl on the same layout, commit 9f53caa)
     - +263.2 ps before, +194.4 ps after
   * - run time with 4 threads (ECO stage, fix)
     - 11.3 min (patch 53 s), 16 min

The seal loop now runs from the fill register through five levels of the new carry (two of them spares) into the seal's old AND gate, 69 ps longer than before; the RTL adds no level in series, but the patch takes the new netlist's whole seal function in place of the old carry.

Hold repair of the fix stage
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Half of ECO 1's cells are not the change's. The fix stage read +1.3 ps of hold at FF on the routed patch, the figure at which revision A left the same stage (+1.4 ps), and its 72 buffers bring 146 of revision A's own endpoints to the stage's 10 ps margin. Sign-off does not need them: revision A passed with +3.5 ps on these endpoints, and in ECO 1's whole run they read +10.1 ps while the worst hold at FF, +8.0 ps, lies on the port paths from pg_rd_data into u_read.u_dram.beat_entry, which the buffers do not touch.

The ECO rules keep the fix stage and its 10 ps margin all the same. The margin was raised after the lane with spares left this stage at +2.3 ps at FF and missed sign-off by 3.0 ps there, and revision A's endpoints now read +1.3 ps in the stage. Easing it for the ECOs would gain nothing but those 72 cells, and ECO 1 is within its budget with them. ECO 2 starts from ECO 1's database with the buffers in, so it does not repair those endpoints again.

.. list-table:: sign-off of ECO 1 (signoff/clp_lane_seal_residue.toml)
   :header-rows: 1

   * - run
     - result
   * - build/so_bench_seal_residue, --only lock,design
     - lock and design pass: the bench has 12 runs
   * - build/signoff/clp_lane_seal_residue, whole run with --record (21 min with 4 cores)
     - SIGNOFF PASS, 29 passed (antenna, rebuilt, levels, faults and record not applicable). Setup +8.6 ps at SS, hold +8.0 ps at FF (+15.2 ps TT, +24.4 ps SS), 23.73 mW. Frozen: cells_added 144 of 150, cells_moved 0 of 392, cells_removed 4, nets_rerouted 322, the six new flops listed. Bench 16 items, mutants 100% and 95% in control logic, equivalence, RTL comparison, gate simulation, coverage, crossings, clocks, electrical, routing, DRC and LVS pass. The run's 52 figures equal those of the earlier run in runs/signoff.csv, so --record left the file as it was

ECO 2: zero base
----------------

The compressor gets code 7: a narrow test for each word, a fit bit for the line, a zero-base bit in seven of the eight word slots, code 7 in the encoder's priority and its fields in the emitted line. The expander gets the eighth line mode and a base gated off for the words of the mask. ECO 2 starts from ECO 1's final database, and 683 of its endpoints changed their function, most of them bits of the emitted line (emit_low, emit_top, out_data), whose multiplexer selects all change together.

Why the search built the line bit by bit
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The search of commit 9f53caa mended the selects in a few steps and then rebuilt each field bit of the emitted line from 5 or 6 gates of the new netlist (337 gates in all). It had two causes. A step could only give a net a function of the new netlist, alone or ANDed or ORed with its old function, and the new netlist has no net for a field bit's new term: ABC merged the word's zero-base select (the word's mask bit, code 7 and the emit register's load) into each bit's own OA211 and OA22 gates, so the only candidate was the bit's whole chain of those gates. Second, a function that the database already computed was no candidate, and a gate of the patch whose function is rare on the patterns (a word's select is true on few of them) dropped out of the matches at the next simulation, so a select built for one bit was never found again for the next.

Commit 79df88f takes every function of the new netlist as a candidate, those that the database has at no cost, keeps the patch's gates as matches, and adds the gated forms and the multiplexer of the table above, with the selects tried from the narrowest that cover the patterns to mend. Run offline on ECO 2's start, that search gave 281 gates (4 proof rounds); in the make run below it gave 314 (2 proof rounds). The searches differ from run to run, since the order of Python's sets of names breaks ties.

.. list-table:: steps of the search that was proved (make run, second round)
   :header-rows: 1

   * - form
     - steps
     - gates
   * - a function of the new netlist
     - 52
     - 188
   * - ANDed or ORed with the old function
     - 17
     - 23
   * - multiplexer (AO22 with its selects)
     - 10
     - 38
   * - old & (s | t)
     - 9
     - 9

The gated form took 9 field bits at one gate each and the multiplexer 10 at about 4 gates each, its select built for the bit, and for the others the narrowest select that covered the bit's patterns was a net of that bit alone, or none of the new netlist's functions was a select that works: the one that does is the AND of the mask bit, code 7 and the emit register's load, which the new netlist never forms. A patch with that select built once for each word (an AND and its complement, 2 or 3 gates) and one AO22 for each of the 56 field bits would take about 75 gates for the fields, in place of 2 to 6 gates a bit now. It was not built or proved, so whether the whole change then fits 150 cells is not known. A trial of the search that also took the AND of two candidates as a select, and ranked selects by the number of wrong endpoints they cover, gave 282 gates offline with no multiplexer left in the proved patch, so it is not in the flow. 150 cells was not reached: the figure of the make run is 318 cells added by the ECO stage and 35 by the fix stage's first round, 353 in all at sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 2
   * - endpoints that changed
     - 683
   * - gates of the patch, registers
     - 314 (297 in u_compress, 10 in u_expand, 7 at the lane's top), 12
   * - spares used
     - 8 (spare_compress_select_0, 1, 3, 4, 12 to 14 and spare_expand_14)
   * - cells added, removed, resized, moved by the ECO stage
     - 318, 150, 0, 0
   * - nets routed again by the ECO stage, router violations left
     - 899, 0
   * - fix stage, first round
     - 73 slew and capacitance misses on 2 nets (4 buffers, both nets split), 2 repair buffers, 28 gates resized, 4 cloned and 1 buffer for setup, 24 hold buffers, 126 nets routed again
   * - setup at SS, hold at SS and FF, before and after the fix stage's first round
     - -255.7 ps, +16.5 ps, +1.9 ps before; -30.4 ps, +26.4 ps, +9.6 ps after
   * - run time with 4 threads (ECO stage, fix)
     - 25.3 min (patch about 22 min), 11.5 min for the fix stage's first round

Before the fix, the worst path ran from u_compress.out_last through the emit load's inverter, which the patch had given 57 loads (521 ps of slew), into the new selects and the emitted line (-255.7 ps); the first round's sizing and cloning mended it. What is left is the expander's path of commit 9f53caa: from u_expand.beat[1] through the patch's multiplexer of the mask bits by beat (OAI22, OR4 and AO21), which gates the base off for the masked words, into the word adder and on to lr_data[58] (-30.4 ps). The fix stage's second round stopped with RSZ-0074 (no tree from the global routes for u_expand.beat[1]_reg/QN), and make deleted the first round's database. The stage was run again by hand with make's command, and its first round's database went on to the final stage and the views by make; its second round stopped in the same way. On the database of commit 9f53caa a second round had brought the path to -71.5 ps and a third had stopped with the same error (in a scratch folder). Moving the multiplexer next to the beat registers made the path worse on estimated wires (-27.5 to -37.4 ps), since the mask registers then drive it from as far, and sizing the patch's gates in the ECO stage was tried and stopped with the same RSZ-0074 inside the incremental global route, so neither is in the flow.

.. list-table:: sign-off of ECO 2 (signoff/clp_lane_zero_base.toml)
   :header-rows: 1

   * - run
     - result
   * - build/so_bench_zero_base, --only lock,design
     - lock and design pass: the bench has 12 runs
   * - build/signoff/clp_lane_zero_base, whole run with --record (about 14 min with 4 cores)
     - SIGNOFF FAIL, 27 passed. slack fails at SS in func mode, -30.4 ps on 19 of 15,741 endpoints (-209.5 ps in all), all of them the expander path above; goals fail with cells_added 353 of 150 (cells_moved 1 of 392 passes). Hold +8.0 ps at FF, 23.89 mW. Frozen passes with the twelve new flops listed (cells_removed 150, cells_resized 17, nets_rerouted 1,118). Design, bench (16 items), equivalence, RTL comparison, gate simulation, coverage, mutants (96.7%, 90% in control logic), crossings, clocks, electrical, routing, DRC and LVS pass. The run rewrote the configuration's figures in runs/signoff.csv

Scan
----

Every flop of the lane is an SDFHx1 with QN only, so a chain inverts once for each flop, and a new register stitched after its leaf neighbour adds one inversion to the rest of its chain. The ECO stage lists each new register in its chain (build/flow/clp_lane_STEP/scan_chains_cts.txt) and the scan shift check (scripts/check_scan_shift.sh, make check-scan-shift-eco) takes the ECO layouts as levels of their own. It writes the final database's netlist, shifts a random pattern through every chain of the lane in Icarus with scan_en and test_mode high, and compares each scan_out with the pattern at the chain's length and polarity.

.. list-table::
   :header-rows: 1

   * - layout
     - chains
     - result
   * - ECO 1 (make check-scan-shift-eco, build/checks/scan_shift)
     - 8 (961 to 968 flops; chain 2 holds the six residue flops)
     - CHECK PASS, every chain shifts its pattern through
   * - ECO 1 with two scan inputs of chain 0 swapped (--bad)
     - 8
     - CHECK FAIL on chain 0 (pattern after 959 cycles, 102 bits differ), as it must
   * - ECO 2 (the same run)
     - 8 (the twelve new flops in chains 0, 1, 2 and 6)
     - CHECK PASS, every chain shifts its pattern through (961 to 969 flops)

The top's 42 chains hold each lane as the chains its own level proved. This build has no top layout, so the ECO lanes were not run in the top's check.

Open
----

.. list-table::
   :header-rows: 1

   * - item
     - cause and what it needs
   * - ECO 2 adds 353 cells against 150
     - 318 of them are the ECO stage's: most field bits of the emitted line still take 2 to 6 gates, since the select of a word's byte (mask bit, code 7 and the emit register's load) is no function of the new netlist and the search builds it only where one candidate covers it. The next step is a select built once for each word from the three signals, which would bring the fields to about 75 gates (estimate, not built)
   * - ECO 2 misses setup by 30.4 ps at SS
     - the expander's multiplexer of the mask bits by beat lies in front of the word adder (u_expand.beat[1] to lr_data[58]); the fix stage's first round reads +4.0 ps after its repair and -30.4 ps on the routed layout, and its second round stops with RSZ-0074 on that net. Neither the multiplexer's place nor sizing in the ECO stage mended it (above)
   * - the fix stage on ECO 2
     - its second round stops with RSZ-0074 and make deletes the first round's database; the layout signed off is the first round's, run by hand with make's command
   * - the fix stage repairs revision A's hold again
     - kept on purpose (ECO 1, hold repair): 72 of ECO 1's 144 cells
   * - scan at the top
     - the ECO lanes' chains were not shifted through the top's 42 chains, since this build has no top layout
