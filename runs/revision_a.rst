Revision A of the partitions
============================

Both partitions were rebuilt by make from the committed flow, with the lane's spare cells, and each had a whole sign-off run (signoff run signoff/LEVEL.toml -j N, build/signoff/LEVEL). These databases are revision A, the start of the ECOs and the views that the top closes on.

Spare cells
-----------

flow/clp_lane/spares.tcl places 16 spare gates with their ties beside each region that the ECOs touch, found after global placement as the mean location of the instances that match the region's names. The first make stopped twice on the new step: dont_touch set before the tie nets were connected (ODB-0369), and the spares' supply pins, which global_connect skips on dont_touch cells (126 unconnected supply pins, caught by the flow's own check). Both are fixed in the script.

.. code-block:: text

   spares: compress_select, 16 spares and 5 ties about (23.4, 89.4) um, from 71 instances
   spares: expand, 16 spares and 5 ties about (172.2, 53.8) um, from 71 instances
   spares: seal, 16 spares and 5 ties about (66.8, 29.2) um, from 50 instances

Runs
----

The lane's first whole run with the spares failed slack by 1.1 ps at TT and 3.0 ps at FF on three hold endpoints. Its fix stage had ended at +2.3 ps at FF with a hold margin of 3 ps, and it does not load TT. The partitions' fix stage now keeps 10 ps of hold margin. The remap's run on that flow then failed grid, lvs and routing on one hold buffer: detailed_placement -incremental had left hold3778 upright on a flipped row, so its M1 rails met the wrong nets. Both fix stages now flip such cells to their row (flow/lib/rows.tcl), and a partition's fix takes another round on a negative slack. The lane's fix stage, run again with that flow, wrote a byte-identical database, so its passing run stands for it.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup / hold (ps)
     - port skew (ps)
     - clock slew (ps)
     - drop (%)
     - power (mW)
     - placed cells
   * - lane, spares, hold margin 3 ps
     - FAIL (slack)
     - +9.1 / -3.0
     -
     -
     -
     -
     -
   * - remap, hold margin 10 ps, before the row fix (stopped once the three groups had failed)
     - FAIL (grid, lvs, routing)
     - +14.5 / +9.8 (fix stage's extraction)
     -
     -
     -
     -
     -
   * - lane, revision A
     - PASS (29 passed)
     - +8.7 / +1.4
     - 60.2
     - 48.1
     - 0.52
     - 23.72
     - 39,258
   * - remap, revision A
     - PASS (29 passed)
     - +14.5 / +9.1
     - 88.9
     - 43.3
     - 0.91
     - 48.86
     - 20,017

Coverage and mutants: lane 99.7% of lines and 99.7% of branches, mutants 100% and 95%; remap 99.6% and 98.3%, mutants 93.3% and 100%. Die areas: lane 19,267 um2 against the goal of 19,300, remap 14,616 um2 against 14,650.

The fix stage repeats a round for slew, capacitance or a negative slack, but not for a positive hold slack under its margin: the lane left it at +1.4 ps at FF, which sign-off confirmed.
