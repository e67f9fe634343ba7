Revision B benches
==================

The ECOs' RTL, bench, model and document changes are patches in eco/seal_residue and eco/zero_base, applied in that order to a copy of the sources by make eco-sources (build/eco/seal_residue holds revision A with ECO 1, build/eco/zero_base revision B). The system testbench and the unit benches ran in both trees with Verilator.

ECO 1 seals a page whose line leaves fewer than 8 x residue bits, by a carry from the registered fill plus 8 x residue ORed with the overflow carry. That carry is read at the next line's seal decision, so such a page is sealed when the next line arrives or at a flush, as revision A seals an exactly full page. The first version of the seal_residue run expected the page in DRAM right after the line and failed six steps on the RTL patch; the tests were changed to this timing, which the revision-B interface states, with every placement and mapping check kept. Two cases that change the residue between two lines pin which residue applies; a hand-made variant of the packer that reads the live residue fails them (26 failures, first in case 6).

.. list-table::
   :header-rows: 1

   * - run
     - revision A with ECO 1
     - revision B
     - revision A (RTL of rtl/, revision B's bench)
   * - workload
     - pass, 512 lines per 1,000 cycles at a residue of 16 bytes
     - pass, 527
     -
   * - basic, stress (2 seeds), rates, remap, poison, persist, reset_alone, reset_min, directed, corners
     - pass
     - pass
     -
   * - seal_residue +seed=10
     - pass
     - pass
     - fail (0 page beats on ``pg1_wr_`` where 128 were due; 42 failures)
   * - zero_base +seed=11
     -
     - pass
     - fail (page written before sealing; 41 failures)
   * - make unit (lane, datapath, read side, remap, top units)
     - pass
     - pass
     -

Weaknesses: the interface does not say which residue a line in flight takes, and the benches avoid that case (the stress runs flush before a residue write); ECO 1's second directed case (residue 1 on an exactly full page) behaves as revision A and does not tell the two apart; a page left open for the residue is watched for 1,500 cycles in the system bench and 600 in the packer's bench; no signoff mutant run has been made on revision B.

Patches made again at e4ee468
-----------------------------

At 73e4392 make eco-sources stopped: eco/seal_residue/verification.patch and eco/zero_base/verification.patch held the corners row and the unit-bench sentence of doc/verification.rst as they were before that commit, and eco/zero_base/bench.patch declared a 64-bit NARROW_BASE in tb/clp_tb.sv beside the 32-bit NARROW_BASE that commit 21f768d gave the narrow-delta lines, so that the zero_base tree's system bench no longer built under Verilator (duplicate declaration). Three hunks of each bench patch applied at an offset of 54 lines and one hunk of eco/zero_base/bench.patch in tb/unit/clp_lane_compress_tb.sv with fuzz 2, which patch -s accepted silently.

Commit e4ee468 makes the bench and verification patches again from the trees of revision A with ECO 1 and of revision B, built from the sources of 73e4392 with the rejected hunks merged by hand (the corners row gains its phases, the unit-bench sentence its residues and code 7), and renames the zero_base bench's constant to NARROW_WORD_BASE. The rtl.patch and doc.patch files are unchanged, so both trees' RTL is byte for byte what it was. Every patch now applies with no offset and no fuzz, and make eco-sources stops on any output of patch other than 'patching file'.

make check gains the step "revision B sources and benches" (tests/eco_sources/check.sh): make eco-sources, then in each tree the system testbench and every unit bench elaborated with Verilator with each bench's own flags (lint only: nothing is compiled to C++ or run), then a copy of revision B's tree with one bench constant declared twice, which must fail. It takes 52 s.

.. list-table::
   :header-rows: 1

   * - run (session scratch folder)
     - result
   * - the new step, with the new rule and run scripts, on a clean clone of 73e4392
     - FAIL: "eco: eco/seal_residue/bench.patch does not apply exactly" (hunks 5 to 7 at offset 54)
   * - the new step at e4ee468's sources
     - pass: both trees made, the system bench and 14 unit-bench builds elaborate in each tree, the bad tree fails on "Duplicate declaration of signal"
   * - .ci/run with an empty HOME in a clean clone of 1b2c1aa (pinned to 3 cores beside the layout runs, 55 minutes)
     - make check: 14 passed, 0 failed; the new step as above; the top's mutant check 93.3% (28 of 30), 100% in control logic
   * - system testbench, all 12 runs (tb/run_bench.sh, Verilator), revision A with ECO 1
     - pass; the corners run with its seal_residue phase 13.1 s
   * - system testbench, all 12 runs, revision B
     - pass; the corners run with its seal_residue and zero_base phases 17.6 s
   * - unit benches (every tb/unit/run_*.sh, as make unit), revision A with ECO 1
     - pass: lane write side and whole lane at W = 2 and 1, the six datapath benches, the read side (9 Verilator and 3 Icarus runs), the remap (3 seeds), the top's units
   * - unit benches, revision B
     - pass, the same list

The system bench's build under Verilator took 51 minutes in each tree here, beside the layout runs; the step in make check therefore elaborates and does not build. A tree whose bench elaborates but fails in the C++ compiler would pass the step (a weakness of the step); the whole sign-off runs of the ECO lanes build and run the bench of their trees.
