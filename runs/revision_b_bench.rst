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
