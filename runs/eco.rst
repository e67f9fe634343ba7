ECOs of revision B
==================

Revision B of the lane is revision A with ECO 1 (seal on residue) and then ECO 2 (zero base). Neither ECO is built from its RTL: each one patches the routed database of the revision before it, so that revision A's placement, clock tree and wiring stay as they were wherever the change does not reach. The lane of revision A is the make build of commit 18c19f8 (SIGNOFF PASS, 39,258 placed cells, hold +1.4 ps in its fix stage and +3.5 ps at sign-off). The RTL patches are those of eco-rtl (commits 806d1cf and afc38ba). The figures below come from `make eco` on commit 3770023 for ECO 1 and on commit c4a03fd for ECO 2 (build/flow/clp_lane_seal_residue and clp_lane_zero_base: eco.log, eco_patch.log, eco.rpt, fix.log, final.log) and from the whole sign-off runs in build/signoff/clp_lane_seal_residue and clp_lane_zero_base, unless a row names another run.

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

The select t is a function of the new netlist, or the complement of one through an inverter. The search tries the narrowest selects that cover the patterns to mend, and the narrowest that the database already has, so that a select built for one bit serves the bits after it. Gates of the patch stay matches of their function, however rare it is on the patterns. What no step mends is built endpoint by endpoint. The patch is then proved: ABC sweeps and solves a miter of the whole patched netlist against the new one, endpoint by endpoint, and each proof's counterexamples join a forced block of 256 patterns for another search, after those of the proofs before (runs/eco2_search.rst). The search runs with a fixed string-hash seed, so that its patch repeats. A patch is written only once the proof holds for every endpoint.

A gate of the patch takes a spare of its kind (spare_REGION_N) that lies within 20 um of where the gate belongs, and is otherwise placed there new. New registers get the scan twin of their flop, the clock leaf of the nearest register with the same clock root (a leaf over 50 ps of slew at SS on the start's final parasitics is passed over) and that register's place in its scan chain. The stage writes the layout's chain list (scan_chains_cts.txt) from the start's, with each new register after the flop it follows, so that the scan shift check can judge the layout. Every cell of the start stays LOCKED through detailed placement, so that only the new cells are legalized. The nets whose pins changed lose their wires and are routed again by an incremental global route and a detailed route. The fix stage (flow/lib/fix.tcl, run with FROZEN_TREE=1 so that it adds no clock buffer to the frozen tree), the final stage with fill, netlist, SPEF and GDS, and the views follow in the step's folder.

Revision A's database is hashed into ECO 1's stamp but is not made again by the ECO rules. Its stages' stamps follow flow files that have changed since it was built, and on main's flow a make of an ECO target started the lane's floorplan stage again. That run was stopped before it wrote a database, and the stage's stamp and log were restored from the build it had started from.

Bench runs
----------

The sign-off allows twelve runs of the bench, and the ECO trees had 13 and 14, one more for each ECO's cases. The cases now run as phases of the corners run: ECO 1's tree runs +test=corners,seal_residue +seed=9 and ECO 2's +test=corners,seal_residue,zero_base +seed=9 (``eco/*/bench.patch``). Each phase starts from a reset with the next seed and the model's self-check, as a run of its own did, so the seal_residue phase runs with seed 10 and the zero_base phase with seed 11, and their lines are those of the former runs. The workload run is as it was (a residue of 16 bytes, and mix-b in ECO 2's tree), and no case was dropped.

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

The compressor gets code 7: a narrow test for each word, a fit bit for the line, a zero-base bit in seven of the eight word slots, code 7 in the encoder's priority and its fields in the emitted line. The expander gets the eighth line mode and a base gated off for the words of the mask. ECO 2 starts from ECO 1's final database, and about 680 of its endpoints change their function (678 to 685, by the patterns of the run), most of them bits of the emitted line (emit_low, emit_top, out_data), whose multiplexer selects all change together. The figures of this section are those of the earlier machine's build (commit c4a03fd). ECO 2 was rebuilt at commit 35ac847, after the search's forced block was mended, and its figures there are in runs/eco2_search.rst.

First two attempts
^^^^^^^^^^^^^^^^^^

The search of commit 9f53caa mended the selects in a few steps and then rebuilt each field bit of the emitted line from 5 or 6 gates of the new netlist (337 gates). A step could only give a net one function of the new netlist, and ABC had merged the word's zero-base select into each bit's own OA211 and OA22 gates, so the only candidate for a field bit was the bit's whole chain. Commit 79df88f took every function of the new netlist as a candidate, kept the patch's gates as matches and added gated forms with a select of the new netlist (281 gates offline, 314 in its make run, 353 cells at sign-off with the fix stage's 35). Its gated forms reached few field bits, because no single net of the new netlist selects a word's byte.

Third attempt: endpoints translated from the new netlist's terms
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both netlists build a bit of the emitted line as a chain of OA gates, one term for each register that can reach the bit. Bit 77 (field bit 1 of word 1) shows the change:

.. list-table::
   :header-rows: 1

   * - register read by the bit
     - database (ECO 1)
     - new netlist
   * - delta_even[33], the word's delta
     - OA21 with the code 2 select (net1273)
     - OA22 with the word's select, NAND of the word's mask bit and the select of codes 2 and 7 (8 loads)
   * - g_slot[1].slot[1], the word's own byte
     - not read
     - OA211 with a second select of the word, OR3 of the mask bit, the code 7 fit and a term of the encoder's priority (9 loads)
   * - delta_odd[33], slot[13] and the rest
     - OA21 with the code's select
     - the same terms with the new code selects

flow/lib/eco.py now translates such an endpoint term by term (Patch.translate). For every register that the endpoint's own gates read, through buffers and inverters, the register's partner in the gate (the rest of its OR term in an OA gate, of its AND term in an AO gate, or the pair of an AO21 or OA21) takes the new netlist's partner of the same register, built once through the resolver and shared by every endpoint that takes it. A register that only the new netlist reads joins the chain with its partner in one OA21 (or AO21), at the net of the endpoint's own chain where the result then differs on fewest patterns. A partner that makes the endpoint worse is dropped again, and an endpoint is translated only where the result equals the new netlist on every pattern. Each endpoint is priced with its own joins and its share of the new partners it takes, and taken at 3 gates or fewer. The search runs its steps that mend whole endpoints first, so that the selects that many endpoints share have changed before any endpoint is translated, then the translation, then the steps that mend patterns, and the ABC proof accepts the whole patch as before.

Each of the seven words now has two selects built once, and each of its eight field bits takes the word's select as the delta's partner and one OA21 for its own byte: 56 OA21 for the fields. The translation also takes many header and other code bits whose selects changed (263 endpoints in its first pass).

The first make run of this search (commit 6455586) proved 192 gates in 5 rounds, identical to the search run offline, and its ECO stage added 195 cells. It rewired 1,093 pins, 287 of them onto one new select, where the database had a tree of BUFx5 and BUFx6f. The fix stage then met 843 slew and capacitance misses and -1,498.2 ps of setup, and stopped in repair_design with RSZ-3006 (a load of zero_base_net59, a NAND2x1 that drove 100 pins, was one of the stage's own dont_touch slew buffers), so that layout went no further. Since commit c4a03fd, pins that leave one buffer's net for the same new select go back to that buffer, which then takes the select where its other loads (four at most) can move one level up its tree, and a copy of the buffer fed by the select takes them otherwise. The largest fan-out of a new net is then 53, a copied BUFx6f, and the patch takes 25 buffers more.

.. list-table:: offline trials of the translation's limit on ECO 2's start (the same patterns and proof)
   :header-rows: 1

   * - limit (gates an endpoint)
     - result
   * - 3, commit 6455586
     - 192 gates, proved in 5 rounds (the make run found the same patch)
   * - 2 (without the buffers kept)
     - 179 gates, proved in 3 rounds
   * - 6 (without the buffers kept)
     - 40 endpoints differed at the fourth proof, and the run was stopped there
   * - 3 with the buffers kept, commit c4a03fd
     - 213 gates (25 of them buffers), proved in 3 rounds in the make run below

.. list-table:: ECO 2 before and after (make runs; the second attempt's figures are those of commit 3770023)
   :header-rows: 1

   * - figure
     - second attempt (commit 79df88f)
     - third attempt (commit c4a03fd)
   * - gates of the patch, registers
     - 314 (297 in u_compress, 10 in u_expand, 7 at the lane's top), 12
     - 213 (170 in u_compress, 9 in u_expand, 34 at the lane's top, 25 of all of them copied buffers), 12
   * - proof rounds, search time
     - 2, about 22 min
     - 3, 588 s
   * - spares used
     - 8
     - 7 (spare_compress_select_0, 3, 4, 12 to 14 and spare_expand_14)
   * - cells added, removed, resized, moved by the ECO stage
     - 318, 150, 0, 0
     - 218, 27, 0, 0
   * - pins rewired, nets routed again by the ECO stage, router violations left
     - 216, 899, 0
     - 1,075, 580, 0
   * - setup at SS before the fix stage
     - -255.7 ps
     - -531.0 ps
   * - fix stage
     - first round by hand: 4 slew buffers, 2 repair buffers, 4 cloned and 1 buffer for setup, 24 hold buffers; its second round stopped with RSZ-0074
     - three rounds by make: 12 slew buffers (6 nets split), 3 repair buffers, 9 buffers and 10 clones for setup, 8 hold buffers, 99 gates resized, 6 pins swapped
   * - setup at SS after each round of the fix stage
     - -30.4 ps
     - -42.3 ps, -10.2 ps, -13.8 ps
   * - hold at FF after the fix stage
     - +9.6 ps
     - +10.1 ps (+26.4 ps at SS)
   * - cells added in all (ECO and fix stages)
     - 353
     - 260
   * - run time with 4 threads (ECO stage, fix stage)
     - 25.3 min, 11.5 min
     - 20.0 min (patch 588 s), 33 min for three rounds

The patch's gates keep the sizes of the new netlist's, and the routed patch read -531.0 ps of setup at SS before the fix stage, on 387 endpoints. The first round's sizing and cloning brought it to +3.3 ps on its estimates and -42.3 ps once routed, the second round to -10.2 ps (u_expand.lr_data[58] the worst endpoint of its repair), and the third, which only swapped 6 pins, left -13.8 ps.

Setup on the expander's beat path
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The second attempt's patch put the multiplexer of the mask bits by beat (eco_zero_base_22, an OAI22) on the QN pin of u_expand.beat[1]_reg, an SDFHx1 that already drove a BUFx24 (place1674) and a BUFx2 (rebuffer1937). The search had ranked nets of the same function by their driver (buffers last) and their loads, so the flop's own net came first. In that layout's sign-off report the flop's QN had 9.81 fF, 129.6 ps of slew and 113.9 ps from clock to output at SS, and the path through the OAI22, OR4 and AO21 into the base gate (cell388, 38 loads) and the word adder missed by 30.4 ps. The search now ranks a register's own output after the buffers that carry it, and the same OAI22 takes net1937, the output of rebuffer1937, so the flop keeps its two loads. On the new layout the worst path at SS (final stage report) starts at u_expand.beat_final_reg instead, through its buffers (place1636, place1634) into the multiplexer's other OAI22 (eco_zero_base_20), the OR4 and AO21, a BUFx5 with 33 loads (place1131) and the word adder, to lr_data[58]: -13.8 ps in place of -30.4 ps. The QN of u_expand.beat_final_reg takes 81.8 ps at 61.5 ps of slew, and the multiplexer's three levels take 112.1 ps from the BUFx2's output to the AO21's.

RSZ-0074 was not met in this run: all three rounds of the fix stage completed. In the second attempt the error came from repair_timing in the second round, on the net of u_expand.beat[1]_reg/QN (_06958_), where the global routes reached 1 of the net's 4 pins. That net is no longer changed by the patch. The error is recorded as a tool fault. Its cause in the tool was not found, and it was not reduced to a smaller case, because the layout that showed it is no longer made by the flow. Its databases are kept in build/scratch/eco2_353 (route.odb, fix.odb and fix_after.spef of that run) for that purpose.

Why 150 cells is still out of reach
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The fields of the emitted line now take 56 OA21 and two selects for each word, about the 75 gates estimated after the second attempt. Outside the fields the patch builds, from the new netlist's own gates, the narrow test of a word (bits [63:7] all equal), the code 7 fit, the encoder's priority, the header code, the mask bits and the size, chunk and remaining counts (the 47 AND4, AND5, OR3, OR4 and OR5 gates are among them), and the expander's 9 gates. These were not attributed gate by gate. The 25 copied buffers keep the start's trees under the new selects, and the fix stage adds 42 cells to repair the patch's slew, setup and hold. With 12 new registers, the figure of this run is 218 cells from the ECO stage and 260 in all. The best figure from the search alone is the offline trial at a limit of 2 gates an endpoint (179 gates, 191 cells with the registers and before any buffers or repair), still above 150. The target of 150 cells is therefore missed after three attempts.

.. list-table:: sign-off of ECO 2 (signoff/clp_lane_zero_base.toml)
   :header-rows: 1

   * - run
     - result
   * - build/signoff/clp_lane_zero_base, whole run with --record on the layout of commit c4a03fd
     - SIGNOFF FAIL, 27 passed (14.3 min with 4 cores). slack fails at SS in func mode, -13.8 ps from u_expand.beat_final_reg to lr_data[58] on 4 of 15,741 endpoints (-36.0 ps in all); goals fail with cells_added 260 of 150. Hold +8.0 ps at FF, 23.89 mW. Frozen (with the twelve new flops), design, bench (16 items), equivalence, RTL comparison, gate simulation, coverage, mutants, crossings, clocks, electrical, routing, DRC and LVS pass. The run rewrote the configuration's figures in runs/signoff.csv
   * - the same on the second attempt's layout (commit 3770023)
     - SIGNOFF FAIL, 27 passed: slack (-30.4 ps at SS on the expander path) and goals (cells_added 353 of 150) failed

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
   * - ECO 2, second attempt's layout (the same run)
     - 8 (the twelve new flops in chains 0, 1, 2 and 6)
     - CHECK PASS, every chain shifts its pattern through (961 to 969 flops)
   * - ECO 2, third attempt's layout (scripts/check_scan_shift.sh clp_lane_zero_base, build/scan_zero_base_c.log)
     - 8
     - CHECK PASS, every chain shifts its pattern through (961 to 969 flops)

The top's 42 chains hold each lane as the chains its own level proved. This build has no top layout, so the ECO lanes were not run in the top's check.

Open
----

.. list-table::
   :header-rows: 1

   * - item
     - cause and what it needs
   * - ECO 2 adds 260 cells against 150
     - missed after three attempts. The fields now take a gate a bit with selects built once for each word; the rest of the patch is the narrow test, the fit, priority, header, mask and count logic of the new netlist, 25 buffers that keep the start's trees under the new selects, and 42 cells of the fix stage's repair (ECO 2, why 150 cells is still out of reach)
   * - ECO 2's setup at SS
     - -13.8 ps after the fix stage's third round, the last it runs (TNS -36.0 ps in the final stage): the worst three paths from u_expand.beat_final_reg through the multiplexer of the mask bits by beat into the word adder (lr_data[58], [62], [54]) and one from u_compress.u_encode.fit_b8d1_reg to out_data[11] (-7.1 ps). The multiplexer's three levels in front of the adder are the new netlist's, and the fix stage does not find the last 14 ps
   * - RSZ-0074 in the fix stage
     - not met on this layout; recorded as a tool fault, not reduced to a smaller case. The second attempt's databases are in build/scratch/eco2_353
   * - the fix stage swaps pins without routing them again
     - its third round on ECO 2 swapped 6 pins and routed no net again, since it judges a changed cell by its master and place only. Routing and LVS pass at sign-off on this layout, but the rule was not examined further. fix.tcl is read by the partitions' rules and was not changed here
   * - the fix stage repairs revision A's hold again
     - kept on purpose (ECO 1, hold repair): 72 of ECO 1's 144 cells
   * - scan at the top
     - the ECO lanes' chains were not shifted through the top's 42 chains, since this build has no top layout

Rebuild on the current flow
---------------------------

The ECO stages' inputs (flow/clp_lane/eco.tcl and setup.tcl, flow/lib/eco.py and fix.tcl among them) had changed since the builds above, so `make eco` on commit be1caf6 made both steps again from revision A's lane (whose stamps match that commit), at 4 threads, and each had a whole sign-off run with --record (build/signoff/clp_lane_seal_residue and clp_lane_zero_base, -j 3).

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - setup / hold (ps)
     - cells added (ECO stage + fix stage)
   * - ECO 1 (seal on residue)
     - SIGNOFF PASS, 29 passed
     - +8.6 / +8.0
     - 147 (72 + 75), against 150
   * - ECO 2 (zero base)
     - SIGNOFF FAIL: goals open (cells_added 250 against 150), and slack fails only because its pending row is now unused
     - +0.3 / +8.0
     - 250 (220 + 30)

ECO 2 now meets setup, where the build above missed it by 13.8 ps, and its pending slack row is removed; its cell count stays over the goal. The ECO stage took 7 spares for ECO 2.
