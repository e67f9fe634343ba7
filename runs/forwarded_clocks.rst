Forwarded clocks against their ports
====================================

clk_dram is forwarded on clk_dram_ch0 to clk_dram_ch3 and clk_dram_rm from each partition's clk_dram spine, ahead of the delay buffers in front of the partition's pin. The edge at a forwarded port is therefore not the edge at the registers behind the ``pgN_`` or ``rm_`` ports. The top's sign-off times those ports against clk_dram only, and the top's views are not usable on the forwarded outputs, so no earlier run gave the skew between a forwarded clock and its port.

Method
------

scripts/report_forwarded_clocks.sh (make report-forwarded-clocks) reads the routed netlists and SPEF of clp_top, clp_lane and clp_remap flat into OpenSTA, as the flat timing check does, with the top's functional or shift constraints, one session for each corner and mode. The port registers of an interface are the first registers in the fan-in of its output ports and in the fan-out of its input ports. Three clock gates in each lane (u_drain.u_beat_gate and u_read.u_dram.g_beat[0] and [1]) and three in the remap (u_store's answer, hold and request gates) take an enable from the inputs. They are left out, because their output is a clock. The clock that reaches the forwarded port's driver names the registers' clock (clk_dram in functional mode, clk_core in shift mode).

Every arrival is taken midway between the early and the late analysis (5% derates), from the edge of the clock at its source. The skew is the forwarded clock's rise at its port minus the mean of the port registers' clock arrivals. The data window runs from the earliest early to the latest late arrival at the interface's outputs, and its offsets are given against the forwarded rise at the port. The budget reference is the register that the constraints' at_mean_arrival chose in the same session, read from the output delay check.

The run is on the top's final layout of the balance round, commit 59807a3's flow, as in the build at session start. The final.v and final.spef of each level were read from copies of build/flow named by FWD_FLOW, with the scripts of commit a7c1fde. The six sessions ran two at a time, about 3 minutes and 3.6 GB each.

.. code-block:: text

   corner mode   port  clock         registers    fwd_ps reg_mean_ps reg_min_ps reg_max_ps early_off_ps  late_off_ps   skew_ps
   SS     func   ch0   clk_dram_ch0        850     856.4      1056.9     1046.8     1086.1        259.1        918.2    -200.5
   SS     func   rm    clk_dram_rm         141     773.8      1025.7     1019.3     1028.6        338.8        540.3    -251.9
   REPORT PASS: forwarded clocks of clp_top at SS, TT, FF in func, shift, tables in build/forwarded_clocks

Results
-------

Functional mode, in ps. Each lane has 850 port registers (324 launching, 562 capturing), and the remap has 141 (66 launching, 141 capturing).

.. list-table::
   :header-rows: 1

   * - corner
     - port
     - forwarded rise
     - port registers, mean (min to max)
     - skew
     - against the budget reference
     - data window after the forwarded rise
   * - SS
     - ch0
     - 856.4
     - 1,056.9 (1,046.8 to 1,086.1)
     - -200.5
     - -196.3
     - 259.1 to 918.2
   * - SS
     - ch1
     - 816.6
     - 1,068.1 (1,058.0 to 1,097.3)
     - -251.4
     - -236.1
     - 308.6 to 918.6
   * - SS
     - ch2
     - 845.6
     - 1,055.5 (1,045.4 to 1,094.1)
     - -209.9
     - -207.2
     - 266.7 to 891.8
   * - SS
     - ch3
     - 872.6
     - 1,036.5 (1,026.4 to 1,065.7)
     - -163.9
     - -180.1
     - 219.4 to 850.4
   * - SS
     - rm
     - 773.8
     - 1,025.7 (1,019.3 to 1,028.6)
     - -251.9
     - -278.9
     - 338.8 to 540.3
   * - TT
     - ch0
     - 665.1
     - 812.7 (805.0 to 836.0)
     - -147.5
     - -137.3
     - 184.2 to 643.9
   * - TT
     - ch1
     - 630.6
     - 812.1 (804.4 to 835.4)
     - -181.4
     - -171.8
     - 216.8 to 647.4
   * - TT
     - ch2
     - 648.9
     - 800.8 (793.2 to 830.9)
     - -152.0
     - -153.6
     - 187.9 to 626.6
   * - TT
     - ch3
     - 673.9
     - 791.2 (783.6 to 814.5)
     - -117.3
     - -128.5
     - 151.8 to 594.7
   * - TT
     - rm
     - 585.8
     - 771.6 (768.6 to 773.9)
     - -185.8
     - -216.6
     - 244.1 to 386.9
   * - FF
     - ch0
     - 555.3
     - 672.3 (665.8 to 692.7)
     - -117.0
     - -103.7
     - 140.0 to 494.2
   * - FF
     - ch1
     - 523.3
     - 665.1 (658.6 to 685.5)
     - -141.8
     - -135.7
     - 164.2 to 500.7
   * - FF
     - ch2
     - 535.9
     - 655.0 (648.5 to 679.6)
     - -119.1
     - -123.1
     - 142.0 to 483.4
   * - FF
     - ch3
     - 559.8
     - 650.9 (644.4 to 671.4)
     - -91.2
     - -99.2
     - 112.9 to 457.2
   * - FF
     - rm
     - 480.0
     - 627.3 (626.1 to 629.3)
     - -147.3
     - -179.0
     - 187.6 to 298.6

Every forwarded clock leads its port registers, by 163.9 to 251.9 ps at SS and 91.2 to 147.3 ps at FF. Channel 3 leads least, and channel 1 and the backing store most. The port registers of one interface lie within 48.7 ps of each other (channel 2 at SS).

The budget reference was a lane register in every session (u_lane0/u_drain.pg_wr_data[186]_reg at SS, u_lane2/u_read.u_dram.beat_entry[23]_reg at TT, u_lane3/u_drain.pg_wr_data[120]_reg at FF). At SS it lies between 15.4 ps below (channel 1) and 27.0 ps above (backing store) the mean of each interface's port registers.

The latest output of every channel is pgN_rd_ready. On channel 0 its late path starts at the top's reset register for the lane (u_dram_fanout.u_pad_lane0.rst_out_n_reg, 1,152.3 ps late clock at SS) and passes four buffers in the lane's read stage before the AND with read_ready. The lane's RTL gates pg_rd_ready with its clk_dram reset, so the window's late end on the channels is a path that switches only when rst_dram_n is released. The late end without that path was not measured. The earliest outputs are pgN_wr_data bits, and on the backing store rm_req_data[12] and rm_req_data[5] give the two ends.

In shift mode the forwarded clocks and the port registers carry clk_core through the test clock mux. Every skew is the same as in functional mode to 0.1 ps and every offset to 0.3 ps, with all arrivals 2.9 (FF) to 7.1 ps (SS) earlier. The budget reference is then a clk_core register, and the skew against it is -202.9 to -301.8 ps at SS. The shift tables are build/forwarded_clocks/CORNER_shift.csv.

Bad input
---------

scripts/report_forwarded_clocks.sh --bad (make test-bad-forwarded-clocks) names channel 3's ports pg9_*, which no port matches, and runs at SS in functional mode. Channel 0 was reported, and the session stopped at channel 3:

.. code-block:: text

   REPORT FAIL: forwarded clocks of clp_top: SS func: ch3: pg9_* matches 0 outputs and 0 inputs
   report_forwarded_clocks rejected its bad input as expected

A hierarchy without the remap's SPEF stopped before any session (REPORT FAIL: missing build/nospef/clp_remap/final.spef), and FWD_SPEF_clp_remap naming a missing file stopped the session at SS (REPORT FAIL: forwarded clocks of clp_top: SS func: missing build/nospef/clp_remap/final.spef).

Not checked
-----------

The specification gives no limit on the skew between a forwarded clock and its port's data, so the report fails only when it cannot measure, and no figure above is judged. The fall of the forwarded clocks was not reported. The offsets are taken against the forwarded rise midway between early and late, and the early-to-late spread at the port (110.4 ps on clk_dram_ch0 at SS) is shared in part with the data's launch clock, whose common part was not removed. The budget reference above is the one chosen in the flat session. The top's sign-off reads the partitions as views and chooses its own, which was not compared. Revision B's lane, and a top built again by make, were not run.
