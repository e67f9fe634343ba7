ECOs of revision B
==================

Revision B of the lane is revision A with ECO 1 (seal on residue) and then ECO 2 (zero base). Neither ECO is built from its RTL: each one patches the routed database of the revision before it, so that revision A's placement, clock tree and wiring stay as they were wherever the change does not reach. The lane of revision A is the make build of commit 18c19f8 (SIGNOFF PASS, 39,258 placed cells, hold +1.4 ps at sign-off). The RTL patches are those of eco-rtl (commits 806d1cf and afc38ba), and the figures below come from `make eco` on commit 9f53caa (build/flow/clp_lane_seal_residue and clp_lane_zero_base: eco.log, eco.rpt, fix.log, final.log) unless a row names another run.

The ECO stage
-------------

The stage (flow/clp_lane/eco.tcl, ECO=STEP) reads the database that the step starts from and the netlist that the step's lane RTL synthesizes to with flow/lib/synth.tcl. flow/lib/eco.py simulates both netlists on about 12,000 random and biased patterns, with every register, port and macro output as a variable of its own name, and compares each register and clock gate input, macro input and output port. For the endpoints that differ it looks for a net of the database, or one input pin, whose new function mends them: a net of the new netlist, alone or ANDed or ORed with the old one, built from the database's own nets where they already compute its pieces. What no such step mends is built endpoint by endpoint. The patch is then proved: ABC sweeps and solves a miter of the whole patched netlist against the new one, endpoint by endpoint, and every counterexample joins the patterns for another search. A patch is written only once the proof holds for every endpoint.

A gate of the patch takes a spare of its kind (spare_REGION_N) that lies within 20 um of where the gate belongs, and is otherwise placed there new. New registers get the scan twin of their flop, the clock leaf of the nearest register with the same clock root (a leaf over 50 ps of slew at SS on the start's final parasitics is passed over) and that register's place in its scan chain. Every cell of the start stays LOCKED through detailed placement, so that only the new cells are legalized. The nets whose pins changed lose their wires and are routed again by an incremental global route and a detailed route. The fix stage (flow/lib/fix.tcl), the final stage with fill, netlist, SPEF and GDS, and the views follow in the step's folder.

ECO 1: seal on residue
----------------------

The packer gets a residue register (u_pack.seal_residue_q[5:0]) and a second carry out of the fill pointer, ORed into the seal. Of the lane's endpoints, 172 changed their function: the fill pointer, the line and operation registers behind the seal, and the free-page, flush and update registers that follow a new page. One step mended all of them: the database's seal net (_11419_) took the new netlist's seal, built from 59 of its gates where the database had no net of the same function. The first proof found 6 endpoints that still differed (the residue register's data inputs), and the second search, with those counterexamples among its patterns, was proved for every endpoint.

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
     - 145, 0 (332 after the first iteration, 0 after the fourth)
   * - hold buffers of the fix stage, nets it routed again
     - 71 and 1 buffer (146 endpoints under its 10 ps margin), 144
   * - setup at SS, hold at SS and FF after the fix stage
     - +8.6 ps, +26.4 ps, +10.0 ps
   * - seal loop setup slack at SS (scripts/seal_loop.tcl, final stage's parasitics)
     - +263.2 ps before, +194.4 ps after
   * - run time with 4 threads (ECO stage, fix, final, views)
     - 10.9 min (patch 58 s, detailed route 6.2 min), 11.2 min, 1.5 min, 2.2 min

The hold buffers of the fix stage are not the change's: revision A left the fix stage at +1.4 ps of hold at FF on its own extraction, under the 10 ps margin that the stage keeps since commit 18c19f8, and every run of the stage on a patched revision A repairs those 146 endpoints again. The seal loop now runs from the fill register through five levels of the new carry (two of them spares) into the seal's old AND gate, 69 ps longer than before; the RTL adds no level in series, but the patch takes the new netlist's whole seal function in place of the old carry.

.. list-table:: sign-off of ECO 1 (signoff/clp_lane_seal_residue.toml)
   :header-rows: 1

   * - run
     - result
   * - build/so_seal_residue_3, --only lock,design,frozen,equiv,goals
     - lock, equiv (6 of 6, scan_en held at 0), frozen (clock tree, ports, pins, pin order and outline; the six new flops listed) pass; goals pass with cells_added 144 of 150 and cells_moved 0 of 392, and die_area_um2 has no figure without the layout group; design fails: the bench of ECO 1 has 13 runs, where 12 are allowed
   * - build/signoff/clp_lane_seal_residue, whole run (22 min with 4 cores)
     - SIGNOFF FAIL, 28 passed: design fails as above, and record had no row for the configuration
   * - build/signoff/clp_lane_seal_residue, whole run again with --record in the same folder (20 min)
     - SIGNOFF FAIL, 28 passed, design alone failing. Setup +8.6 ps and hold +8.0 ps at sign-off, 23.73 mW; equivalence, RTL comparison, bench (17 items, the seal_residue run among them), gate simulation, coverage, mutants, crossings, clocks, electrical, routing, DRC and LVS pass. The run wrote the configuration's 52 figures to runs/signoff.csv

The two earlier --only runs (build/so_seal_residue_1 and _2) judged the ECO of commit 33cd89a, whose patch kept six buffers of the new netlist behind the port buffers: cells_added was 152 there, and the first run showed the new flops on the clock tree before they were listed.

ECO 2: zero base
----------------

The compressor gets code 7: a narrow test for each word, a fit bit for the line, a zero-base bit in seven of the eight word slots, code 7 in the encoder's priority and its fields in the emitted line; the expander gets the eighth line mode and a base gated off for the words of the mask. ECO 2 started from the final database of ECO 1. Of its endpoints, 687 changed their function, most of them bits of the emitted line (emit_low, emit_top, out_data), whose multiplexer selects all change together. The search mended the selects in a few steps that each took a function of the new netlist for a select net (one for 274 endpoints with 2 gates), and then the line's field bits one by one, where 5 or 6 gates rebuilt each bit from the new netlist. The proof failed three times (477, 4 and 171 endpoints) and held in the fourth round.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 2
   * - endpoints that changed
     - 687
   * - gates of the patch, registers
     - 337 (323 in u_compress, 11 in u_expand), 12
   * - spares used
     - 8 (spare_compress_select_0, 1, 3, 4, 12 to 14 and spare_expand_14)
   * - cells added, removed, resized, moved by the ECO stage
     - 341, 228, 0, 0
   * - nets routed again by the ECO stage, router violations left
     - 1,023, 0 (2,485 after the first iteration, 0 after the seventh)
   * - fix stage
     - 192 slew and capacitance misses on 4 nets (8 buffers, 4 of the nets split), 28 hold buffers, 130 nets routed again, one DRT-1231 retry
   * - setup at SS, hold at SS and FF, before and after the fix stage
     - -155.9 ps, +18.1 ps, +2.4 ps before; -39.7 ps (TNS -176.7 ps), +26.2 ps, +9.9 ps after
   * - frozen figures against ECO 1's database (build/so_zero_base_1)
     - cells_added 382, cells_removed 228, cells_resized 18, cells_moved 2, nets_rerouted 1,280
   * - run time with 4 threads (ECO stage, fix, final, views)
     - 26.9 min (patch 15.0 min, detailed route 8.0 min), 17.1 min, 1.6 min, 1.8 min

The setup miss that is left lies in the expander: from u_expand.beat[1] through three gates of the patch, which gate the base off for the masked words, into the word adder and on to lr_data[58] (-39.7 ps at SS in the final stage's report). The fix stage runs a second round only for slew and capacitance misses, so it stopped there.

.. list-table:: sign-off of ECO 2 (signoff/clp_lane_zero_base.toml)
   :header-rows: 1

   * - run
     - result
   * - build/so_zero_base_1, --only lock,design,frozen,equiv,goals
     - lock, equiv (6 of 6, scan_en held at 0), frozen (the twelve new flops listed) pass; goals fail with cells_added 382 of 150 (cells_moved 2 of 392 passes); design fails: the bench of revision B has 14 runs, where 12 are allowed
   * - build/signoff/clp_lane_zero_base, whole run with --record (23 min with 4 cores)
     - SIGNOFF FAIL, 26 passed. design fails as above; slack fails at SS in func mode, -39.7 ps on 10 of 15,741 endpoints (-176.7 ps in all), all of them the expander path above; goals fail with cells_added 382. Equivalence, RTL comparison, bench (18 items, the zero_base run among them), gate simulation, coverage, mutants, crossings, clocks, electrical, routing, DRC and LVS pass. The run wrote the configuration's 60 figures to runs/signoff.csv

Open
----

.. list-table::
   :header-rows: 1

   * - item
     - cause and what it needs
   * - ECO 2 adds 382 cells against 150
     - 341 of them are the ECO stage's: the emitted line's field bits take 5 or 6 gates each, since the database holds no net for the new fields and no single net mends the selects and the fields of one bit together. The fix stage adds the other 41. A patch within the budget needs the line's fields mended as a word (the zero-base multiplexer of one word placed once, as the specification asks of the RTL), which the search does not find
   * - ECO 2 misses setup by 39.7 ps at SS
     - the base gating of the patch lies in front of the expander's word adder; the fix stage's one round recovered 116 ps of the 155.9 ps. A second round of repair on the routed database, or gates of the patch sized for the path, is the next step
   * - design fails on both ECO trees
     - the bench patches of branch eco-bench (commits be13484 and fef0517) bring the lane's bench to 13 and 14 runs, where the sign-off allows 12; the bench is theirs
   * - the fix stage repairs revision A's hold again
     - revision A leaves 146 endpoints between +1.4 ps and the fix stage's 10 ps margin at FF, so every ECO on it gets about 71 hold buffers that the change does not need (ECO 1 stays within its budget at 144 cells with them)
   * - scan
     - new registers are stitched after their leaf neighbour, which inverts the rest of the chain once more; the chain lists (scan_chains.txt) are not rewritten, and the scan shift check was not run on the ECO layouts. The proofs and signoff's equivalence compare in functional mode (scan_en at 0)
